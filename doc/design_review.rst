Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and again later from the plan and the requirements alone. Each finding below
was worked through a concrete case, and the specification was changed where the case
held. The last column names the testbench run (``+test=NAME`` of ``tb/malva_attn_tb.sv``)
or the flow run that covers it. Results of those runs are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 64x256 word serves two chunks, but one output register took every read in the
       cycle after it. A stall that lands between the two halves of a query or gain word
       overwrites the waiting half, so a query row or a key's gains are wrong.
     - high
     - Two output registers behind each 64x256 macro, used in turn. A macro is read only
       in an enabled cycle, so the next word never lands on a waiting one.
     - ``halves`` (stalls at every offset during query broadcasts and key drains)
   * - 2
     - The ready pin fed only a register, but the output skid must pop on
       ``tvalid && tready``. Ready 0, 1, 1, 0 then sends beat A twice and loses beat B.
     - high
     - The raw ``m_axis_tready`` pops the skid in the same cycle. The port register stays
       the only source of the stall.
     - ``backpressure`` (two seeds), ``toggle``
   * - 3
     - The hold on table and head-register writes could wait on a block that only later
       input closes: rows 0-7, a gain packet, rows 8-15; keys 0-9 and a head-register
       packet; an open key block then two query blocks. ``s_axis_tready`` stays low.
     - high
     - Any packet but a key row closes the open key block before any hold, and any
       packet but the next query row discards an incomplete query block. Holds wait only
       on work that finishes without more input.
     - ``deadlock`` (the three streams)
   * - 4
     - The query macros hold one block and nothing held the next. In Q0 K0 Q1 K1 Q2, Q2
       overwrites Q1 before Q1 is sent, so K1 is scored against Q2.
     - high
     - Query rows wait at the parser while the query macros hold a block not yet sent. A
       query block is sent once every key block ahead of it has drained.
     - ``queries`` (Q0 K0 Q1 K1 Q2 K2)
   * - 5
     - Clock gates held by the stall blocked the synchronous reset, so with
       ``m_axis_tready`` low during reset, valid bits stayed unknown after it.
     - high
     - Reset wins over the stall in every register enable and clock-gate enable.
     - ``reset`` (reset with ready low), the four-state reset simulation, gate-level runs
   * - 6
     - The kit's model of fakeram_256x128 ORs each write into the old word, and
       fakeram7_64x256 has an empty stub, so refilled banks read old OR new.
     - high
     - Own models of both macros that overwrite, used for RTL and netlists.
     - ``rewrite`` (every bank refilled three times, slots rewritten)
   * - 7
     - With R = 1 the query block stayed at 16 rows, so rows 8-15 went to missing tiles
       and beats carried the wrong rows.
     - medium
     - Query block of ``8R`` rows and ``2R`` beats a key, with ``ROWS`` in ``malva_pkg``.
     - The bench and model read ``ROWS`` from the package.
   * - 8
     - One tile scan chain held about 6,000 flops against the limit of 2,500.
     - medium
     - Four chains a tile, each through a top port, so at least 32 tile chains.
     - Scan shift simulation, floorplan and scan check
   * - 9
     - At 0.12 um² a cell the tile could not hold its 4,096 query flops, and the tile array
       overflowed the die height.
     - medium
     - Flops counted at 0.3645 um² and logic at 0.09 um² until synthesis replaces the
       estimate.
     - First synthesis of both levels, utilization check
   * - 10
     - A tile output delay of 60% of the period, from the tile's ideal clock, left too
       little time for its own insertion delay and clock-to-output.
     - medium
     - Tile inputs 60% and outputs 35% of the period, both from the tile's clock pin.
     - Tile timing, flat timing across the hierarchy
   * - 11
     - With a moving position window each position costs 8 table beats, so one key every
       16 cycles cannot hold.
     - medium
     - The rate is stated for a loaded window, and the moving-window rate separately.
     - ``workload`` (loaded window), ``window``
   * - 12
     - A malformed table packet has written some words when its error shows, and a
       dropped query row shifted later rows.
     - medium
     - Query rows carry their index and count only when complete. Words written ahead of
       a table packet's error stay written, as the interface states.
     - ``malformed``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A receiver may hold ``m_axis_tready`` low until it sees ``m_axis_tvalid``. With the
       registered ready as the stall source, the whole block then holds with an empty
       output skid, ``s_axis_tready`` falls, and nothing ever reaches the output.
     - high
     - The port register captures ``m_axis_tready || !m_axis_tvalid``, so the block runs
       while nothing waits at the output. The skid is then never pushed while full
       (asserted in the RTL).
     - ``toggle`` (ready that waits for valid)
   * - 14
     - The hold rule let a table write through while a block ahead read another entry of
       the same single-port macro: a key-gain packet for head 1 during a head-0 drain, or
       a rotation packet for slot 5 while keys read slot 6.
     - high
     - A gain write waits until no block ahead reads that gain macro, and a rotation write
       until no block ahead reads the same half of the window (the same macro pair).
     - ``holds``
   * - 15
     - After a reset in the middle of a packet the rest of the packet arrives without its
       first beat, and its TUSER could decode as a table kind and overwrite a table that
       survives reset.
     - high
     - Kind 0 is reserved for every beat after the first, and a first beat of kind 0 is
       malformed, so the rest is dropped.
     - ``reset``, ``malformed``
   * - 16
     - A dropped row left an open block in an undefined state: rows 0-4 of an abandoned
       query block merged with rows 5-15 of a new one, and a key block whose last row was
       dropped with its block-end flag merged with the next block.
     - medium
     - Every dropped packet closes the open key block and discards an incomplete query
       block, and a well-formed row 0 always starts a new query block.
     - ``malformed`` (among others, four query blocks cut short that go on in order to
       row 15)

Closure review
--------------

These points come from a reading of the layouts, scripts and records after the first
passing whole runs (tile-4 and attn-5), and from the first run in a clean checkout
(clean-1). ``runs/closure.rst`` has the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The top's die was 568.08 by 278.91 um, 2.037 to 1, where the specification asks
       for a 2:1 rectangle, and no record said so.
     - medium
     - A core of 10,390 sites by 1,037 rows, a die of 562.14 by 281.07 um (2.000:1,
       158,001 um²): eight rows more on the north score channel, width taken from the
       collector strip. The floorplan check holds the aspect ratio and fails on the old
       outline.
     - floorplan check (fails on attn-5r's layout); attn-7, clean-2
   * - 18
     - The top added about 41,500 cells after synthesis and nobody knew which; over both
       levels the routed design held about 380,000 cells against about 310,000 planned.
     - medium
     - ``make cell-classes`` counts each level's cells by class with area and power share.
       The router's crosstalk repair (23,774 buffers at the top) is off, and the scan
       chains are stitched again in the clock tree's order (scan hold buffers 1,599 to 440
       at the top, 1,107 to 109 in the tile). The routed total is 343,437 cells.
     - tile-4r, attn-5r against tile-5, attn-7
   * - 19
     - Moving the north SRAM row for the 2:1 outline opened a strip of rows under the first
       north pin channel, fed only through that channel's rails, and the clean run's drop
       there was 2.02% of VDD against 2.0%.
     - high
     - The upper query and gain macros move up with the north row, so the gaps beside the
       middle band stay 2 um; the drop is 1.85% (sign-off).
     - ``ir`` in clean-1 (fails), attn-7 and clean-2
   * - 20
     - The hand-off constraints, written with both corners loaded, put the port delays on
       another register than the sign-off does at each corner, 1.64 ps and 1.93 ps off at
       SS on the clean run's top, and the fault ``handoff_port`` failed on the clean copy.
     - medium
     - One hand-off file a mode and corner, each written one corner a session; the
       comparison agrees to 0.01 ps.
     - ``faults`` in clean-1 (fails), attn-7 and clean-2; ``make handoff``
   * - 21
     - The records came from runs with ``--record`` on build folders made over several
       sessions, and nothing showed that a clean checkout gives the same design.
     - medium
     - ``make signoff`` with ``--release`` in a clean clone with an empty build folder, whose
       record check compares each figure with ``runs/signoff.csv``, and a second draw of
       DRC windows on each level.
     - clean-1 (fails), clean-2, drc-2
   * - 22
     - A clean CI run took 2,343 s, over the 30-minute aim, with the top's mutants the
       longest part.
     - low
     - The function checks of both levels run beside the flow at pinned job counts, and
       each level's early sign-off, gate and equivalence follow its own flow.
     - CI of commits 950bb2d (1,979 s, machine shared) and c40709c (727 s)

Field review
------------

The macro field and outline that release 1.1 needs for 62% at 2:1 were reviewed before
any layout was built, by a reviewer who had only the requirements and the plan. The
reviewer worked the read path from the farthest bank into the capture registers at SS
(about 250 ps to spare), the pins that face each channel (534 in the outer channels and
2,110 in each datapath channel, about a third of the field's M5 and M7 tracks), the
score channels (256 bits each in 30.8 and 31.9 um), the area and outline (62.1%, exactly
2:1, 152,882 um²) and the supply of the gaps between macros.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - The plan gave the macro rows as y 0.55, 86.59, 143.09 and 191.90 um. Placed there,
       every pin of the 64x256 macros (0.048 um apart) lies 0.002 um off its M4 track, so
       each access is off track or 0.022 um from the next pin, and the 256x128 pins are
       off track too.
     - high
     - The plan gives the exact rows, 0.552 um for the flipped south row and multiples of
       0.048 um for the others (86.592, 143.088 and 191.904 um), and the layout's slots
       use them.
     - attn-8, attn-9 (floorplan and ``routing``)
   * - 24
     - The plan put input pins on the west edge and output pins on the east edge, which
       sends ``m_axis_tready`` 520 um west of the output skid it pops, and that path
       misses its 370 ps budget.
     - medium
     - The plan names the pins of each stream, with its ready, on that stream's edge, as
       the layout has them.
     - attn-8, attn-9 (floorplan check, pin sides)
   * - 25
     - With the new M8 offset the rows along the core's lower edge reach one rail through
       M5 from one side only, up to 9.7 um, about three times the drop of a row between
       two straps.
     - low
     - Judged by the sign-off's drop map: on attn-9 the channel rows at the lower edge
       read up to 9.0 mV on VSS and those at the upper edge 8.6 mV, inside the top's
       15.4 mV (2.0%). No strap was added.
     - attn-9 (``ir``)
   * - 26
     - The plan wrote the tile origin and pitch as 187.49 and 82.94 um, off the 0.432 um
       placement grid, and named the wrong end of a bank's read span as the farthest pin.
     - low
     - The plan gives 187.488 and 82.944 um and the last read bit as the farthest pin.
     - plan

Release 1.3 review
------------------

The patch of release 1.3 (``eco/saturate.patch``) was reviewed from the requirements, the
plan and the patch alone, for the rule on every FP32 class, hazards at the output skid,
back-pressure, reset, scan and the east output budget. The rule, the skid, back-pressure,
reset, the output path and the model were found sound, with the evidence given in the
release 1.3 record. The rows below are the points that needed an answer.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - Query rows 2, 7, 8, 9, 13 and 14 of the ``saturate`` case never received an
       infinity, and rows 3 and 4 only one sign. A netlist whose saturation is missing
       in one of those lanes passed the case, since RTL mutants change every lane of the
       generate loop at once.
     - medium
     - The case gives every row both infinities from the last add (a fitted key and its
       negative, the exact-maximum key rebuilt, random rows at a spread of 2^-9). Each of
       the 16 one-lane mutants now fails ``arith_holds``.
     - ``arith_holds`` (phase ``saturate``); the ECO netlist's proofs against the patched
       RTL (``equiv``, ``equiv-final``)
   * - 28
     - The routed score register feeds the next flop's scan input from the same output.
       An ECO that moved that load onto the saturated net would corrupt shift data.
     - high
     - The ECO moves only the loads beside the scan chain (scan inputs and the buffers
       that feed only scan inputs stay on the register's output), and the stage stops if
       a register has no other load.
     - scan shift through all 40 chains of the ECO'd top; the sign-off's ``equiv`` with
       ``scan_en`` at 0
   * - 29
     - The beat select into the output register is close to critical at SS, and the new
       logic lies on register-to-register paths into the skid.
     - medium
     - The saturation sits on the score register's outputs, whose data reach the beat
       multiplexer ahead of the select. Its last gate takes the infinity test in three
       parts as an AND-OR-invert, with the test built three times a lane.
     - ``slack``; ``make eco-paths`` (worst path through the new cells)
   * - 30
     - Four saturators on the pushed beat would give the same port behaviour for a
       quarter of the cells.
     - low
     - Kept at sixteen. The pushed beat has no net of its own in the routed netlist,
       where synthesis merged the beat and skid multiplexers. Trials at the output
       register's data input, behind both, missed setup by 83 to 194 ps on global routes,
       since each lane's 32 output flops stand over some 90 um of the east edge.
     - release 1.3 record (ECO trials)
   * - 31
     - The sign-off runs ``arith_holds`` at one seed, where ``backpressure`` has two.
     - low
     - Open. The twelve runs that the sign-off allows are taken, and the random ready
       pattern of the ``saturate`` phase is fixed by that seed.
     - open (README)
