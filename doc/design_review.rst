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
     - ``malformed``
