Integration notes
=================

Malva-ATTN is delivered as the hard macro ``malva_attn``, one for each attention core, 32
on the chip. It sits between the projection engine on its west edge and softmax on its
east edge. This document gives what the chip needs to place, connect, time and test it.
The behaviour at the ports is specified in the interface document.

Views
-----

``make LEVEL=malva_attn handoff`` (and ``LEVEL=malva_tile`` for the tile) collects the
views of a level in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - layout, kit cells and SRAM macros as instances, tiles as their own GDS
   * - ``LEVEL.lef``
     - abstract with pins on their edges and obstructions on every signal layer
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written with one corner loaded and without a driving cell on
       the clock port
   * - ``LEVEL.v``
     - netlist without fill, tap and decap cells
   * - ``final.spef``
     - parasitics extracted from the final layout
   * - ``LEVEL.func.SS.sdc``, ``LEVEL.func.FF.sdc``, ``LEVEL.shift.SS.sdc``,
       ``LEVEL.shift.FF.sdc``
     - constraints of the two modes, each written at the corner that it names

The SRAM macros are the kit's fakeram_256x128 and fakeram7_64x256. Their timing views are
typical only, so every figure that depends on them is an estimate.

View corners and constraint check
---------------------------------

Every view of a level is made from its final database and from the parasitics that the
finishing stage extracts from it (``final.spef``). The kit has one set of extraction
rules, so all timing views share that one parasitic corner and differ only in the cell
libraries that are read.

.. list-table::
   :header-rows: 1

   * - view
     - cell libraries
     - parasitics
   * - ``LEVEL.lef``
     - none
     - none
   * - ``LEVEL_SS.lib``
     - ASAP7 SS (0.63 V, 100 C)
     - ``final.spef``
   * - ``LEVEL_TT.lib``
     - ASAP7 TT (0.70 V, 25 C)
     - ``final.spef``
   * - ``LEVEL_FF.lib``
     - ASAP7 FF (0.77 V, 0 C)
     - ``final.spef``
   * - ``LEVEL.MODE.CORNER.sdc``, for the modes func and shift at SS and FF
     - the corner that the file names, loaded alone
     - ``final.spef``

Each timing view is written in a session that loads its own corner only, from the func
constraints without the port driving cells and with the clock propagated, so it carries
the insertion delay of the block. ``scan_en`` is left free in these sessions. The views
therefore hold a setup arc on ``scan_en`` that only the shift mode meets (about 2,220 ps
at the top and 535 ps in the tile, at SS), and ``scan_en`` must be held low in functional
operation. The timer leaves out path exceptions with ``-to`` when it writes a view, so
the top's views keep the setup of ``scan_out`` that the func constraints exclude, and may
be tighter than the constraints there.

In release 1.2 every setup constraint of an input of the top's views carries 5 ps and
every hold constraint 7 ps over what the timer wrote. The view check (``make LEVEL=NAME view-check``,
``scripts/view_check.tcl``) times each level's boundary through its views and flat on the
same layout and parasitics, at SS, TT and FF, one corner a session: the tile's views
inside the top, by class of the tile's pins, and the top's views inside a wrapper
(``scripts/view_check_wrapper.v``) that drives ``clk`` from one chip clock and puts the
port budgets below on its ports, against external registers clocked at the top's mean
register latency. A view may not read any class better than flat timing by more than
2 ps, the interpolation error of its tables. On the release 1.1 views the top read
``m_axis_tready`` up to 4.8 ps better for setup and ``scan_in`` up to 6.9 ps better for
hold, where an 18 fF input wire meets the chip's driver, and the margins cover that. The
release 1.2 views are therefore up to about 7 ps pessimistic on the top's inputs
(``runs/release_1_2.rst``). The release 1.3 views of the top (``views/release_1_3``) put
the 5 ps only on ``m_axis_tready`` setup and the 7 ps only on ``scan_in`` hold, and read
every class within 2.3 ps of flat timing. The tile's views read within 2.5 ps of flat
timing, inside either top (``runs/release_1_3.rst``).

Flat timing (``make LEVEL=malva_attn flat-timing``, and the flat side of the view check)
reads each tile copy's extraction under its instance path and the top's extraction with
every net at a tile pin joined to the tile's side of it (``scripts/flat_spef.py``). The
timer looks a boundary net up on its highest net, so two separate extractions would leave
the far side's wire and pins out of it. The port budgets then count from the top's own
registers, as the sign-off counts them through the tile's views.

The abstract of each level has an obstruction over the whole block on every layer it
uses, M1 to M6 in the tile and M1 to M9 at the top. The top's 489 signal pins are on M4
and its supply pins on the M9 straps. The tile's signal pins are on M4 and M5 and its
supply pins on M6.

The top's view of a corner reads the tile's view of the same corner and the SRAM views.
These are typical only (0.7 V, 25 C), so they are read at every corner, with the 10%
derate that the constraints put on them. No path from an input or to an output of the top
passes through an SRAM (none was found in the SS view session), so the SRAMs reach the
top's arcs only through the load of their pins. A path from an input that reaches a tile,
such as that of ``scan_en``, ends at the tile's own setup and hold arcs. Inside the block
every figure through an SRAM at SS or FF is an estimate.

The constraints in ``constraints/`` place the port delays against the mean clock arrival
at the port registers, which procedures installed with the sign-off command measure on
the layout, so they do not stand alone. ``make LEVEL=NAME handoff-sdc`` writes stand-alone constraints
of each mode at SS and at FF (``scripts/handoff_sdc.tcl``), one corner a session. It reads
the final DEF and ``final.spef`` with that corner's libraries, reads the flow's
constraints after the clock tree is marked as built, as the sign-off does, and writes
them back as the timer holds them. Each port delay then names, as its reference pin, the
clock pin of the register whose arrival lies nearest the mean at that corner, which is
where the sign-off puts it when it times that corner. The files name no other file, and
give times in ps and loads in fF. Integration reads the SS file for setup and the FF file
for hold, or either file at both corners, which moves the port slacks by under 2 ps (see
below).

``make LEVEL=NAME handoff-timing`` (``scripts/handoff_timing.tcl``) times each mode at SS
and at FF, one corner a session, twice. The first session reads the final DEF and
``final.spef`` with the flow's constraints, the second the hand-off netlist, ``final.spef``
and the hand-off constraints. The check fails if the timer warns while it reads the
hand-off set, which is how a name that matches nothing shows, or if the worst setup or
hold slack differs by more than 1 ps, over all paths or over the paths from inputs and to
outputs. ``make handoff`` runs it on the files that it hands off. The fault
``handoff_port`` of both sign-off configurations renames ``rst_n`` in the written
constraints, and the check then fails with ``the timer warned while reading the hand-off
set`` (``port 'rst_m' not found``).

The figures below come from the final databases built in the clean checkout of run
clean-3 (commit 8e8f77b, the layouts of runs tile-7 and attn-9), the top with the tile's
views of the same build. They are
taken on the flow's own extraction, so they differ from the sign-off's figures, which
come from an extraction of its own.

.. list-table:: Worst slack in ps, flow constraints and hand-off constraints
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, flow
     - setup, hand-off
     - hold, flow
     - hold, hand-off
     - port setup, flow / hand-off
     - port hold, flow / hand-off
   * - ``malva_tile``
     - func
     - SS
     - 16.08
     - 16.08
     - 25.38
     - 25.38
     - 74.92 / 74.92
     - 40.61 / 40.61
   * - ``malva_tile``
     - func
     - FF
     - 169.87
     - 169.87
     - 8.49
     - 8.49
     - 169.87 / 169.87
     - 18.45 / 18.45
   * - ``malva_tile``
     - shift
     - SS
     - 5,149.29
     - 5,149.29
     - 25.38
     - 25.38
     - 5,149.29 / 5,149.29
     - 40.61 / 40.61
   * - ``malva_tile``
     - shift
     - FF
     - 5,528.87
     - 5,528.87
     - 8.49
     - 8.49
     - 5,528.87 / 5,528.87
     - 18.45 / 18.45
   * - ``malva_attn``
     - func
     - SS
     - 28.76
     - 28.76
     - 20.99
     - 20.99
     - 28.76 / 28.76
     - 28.97 / 28.97
   * - ``malva_attn``
     - func
     - FF
     - 174.57
     - 174.57
     - 8.02
     - 8.02
     - 174.57 / 174.57
     - 9.14 / 9.14
   * - ``malva_attn``
     - shift
     - SS
     - 3,856.36
     - 3,856.36
     - 20.99
     - 20.99
     - 3,856.36 / 3,856.36
     - 28.97 / 28.97
   * - ``malva_attn``
     - shift
     - FF
     - 4,839.21
     - 4,839.21
     - 8.02
     - 8.02
     - 4,839.21 / 4,839.21
     - 9.14 / 9.14

The two agree to 0.01 ps in every case. The first version of the script wrote one file
a mode with both corners loaded, so that each port delay counted from the register
nearest the mean at both corners together. That agreed within 0.34 ps on the layouts of
tile-4 and attn-5, but on the top of the clean-checkout run clean-1 the port slacks at SS
came out 1.64 ps (setup) and 1.93 ps (hold) off the flow's, the check failed on the
clean copy, and with it the fault ``handoff_port``. Since then each corner has its own
file.

``views/`` holds copies of the LEF and the three Liberty views of both levels, made by
``make committed-views``. Each copy starts with a line that names the targets that made
it. The sign-off's rebuilt check holds every copy to the view just built, the LEF line
for line and the Liberty by its figures within 1%, so the abstract's view session writes
the same first line into the abstract it builds. GDS, netlists and parasitics are not
committed.

Outline, pins and layers
------------------------

The top is 552.96 by 276.48 um and each tile 75.06 by 100.44 um. The stream input, ``clk``, ``rst_n``, ``scan_en`` and
``scan_in`` are on the west edge; the score stream, ``scan_out`` and ``m_axis_tready`` are
on the east edge. No signal pin is on the north or south edge, and all signal pins are on
M4. The block uses M1 to M7 for signals and M8 and M9 for its supply straps, and its
abstract obstructs M1 to M9 over the whole outline, so chip routing does not cross it.

Power
-----

VDD and VSS reach the block on M9 straps (1.6 um at a 25 um pitch) over M8 straps (1.6 um
at 10.8 um). The grid is designed for bumps of each rail 50 um apart along the straps,
in rows that alternate between the rails 25 um apart and are centered on the die: VDD at
y 13.24 + 50k um (k = 0 to 5) and x 24.74 + 50j um, VSS at y 38.24 + 50k um (k = 0 to
4) and x 12.24 + 50j um (j = 0 to 10), each bump on an M9 strap of its rail. The IR-drop figures hold for those
positions; a chip whose bumps fall elsewhere over the block must analyze its own.
The static IR-drop budget of the block is 2.0% at the top and 1.0% inside each tile, of
the specification's 3% in all, and the chip's own drop comes on top of it.

Clock and reset
---------------

``clk`` is the only functional clock, 740 ps. Port budgets count from the mean clock
arrival at the port registers, and the timing views carry the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``s_axis_*``, ``rst_n``
     - input delay 330 ps
     - 4.0 ns
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - output delay 300 ps
     - 4.0 ns
   * - ``m_axis_tready``
     - input delay 370 ps
     - 4.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - not used (``scan_en`` held at 0)
     - 4.0 ns

Inputs are budgeted for a BUFx4 driver and outputs for a 10 fF load. ``rst_n`` is
synchronous and active low, must stay low for at least 4 cycles, and ``s_axis_tready``
rises ``READY_AFTER_RESET`` (3) cycles after it is released. The testbench uses resets of
4 and 12 cycles.

Flow control
------------

``m_axis_tready`` pops a 4-entry output skid directly and is also registered at the east
pins as the source of the block's stall, so softmax's four credits match the skid.
Softmax may hold ``m_axis_tready`` low until it sees ``m_axis_tvalid``. On the input side
``s_axis_tready`` comes from a register behind a 2-entry skid.

Key rate and scheduling
-----------------------

The block scores one key every 16 cycles while its operands and tables are in place,
which is the full key rate. A key block starts to drain only once it is complete, and the
two operand banks let the next block fill while one drains. A rotation packet for slot
``s`` is held while a key block ahead of it with a row in the same half of the window
(slots 0 to 31 or 32 to 63) has not yet read its rotation slots. The hold is released
block by block, when the block's last row has read its slot, and not row by row.

The full key rate is therefore reached when the scheduler writes rotation slots only in
the half of the window that no queued key block reads. Each key block then keeps to one
half, at most 32 positions, and the slots of the other half are written for the next
positions between blocks.

The testbench run ``+test=schedule`` measures three orders with ``m_axis_tready`` held
high. Each scores all its keys against one query block. The key rate is 16 cycles for
every key scored, over the cycles measured.

.. list-table:: Key rate by order
   :header-rows: 1

   * - order (case)
     - stream
     - key rate
   * - halves (``window_halves``)
     - for every 32 positions, a block of 32 keys for each of the 8 heads in one half of
       the window, each block followed by four rotation packets for the other half
     - 100.00%
   * - load (``window_load``)
     - for every 64 positions, a load of all 64 slots, then a block of 64 keys for each
       of the 8 heads
     - 88.66%
   * - window (``window``)
     - every key a block of its own, behind the rotation packet of its position
     - 28.39%

The rates of the two scheduler orders are taken over whole periods, from the first score
to the first score of the next period. The rate of the window case is taken over the keys
ahead of the last one, from the first score to the first beat of the last key.

In the load order the last block of a window, that of head 7, has rows in both halves,
so the first rotation packet of the next load waits until that block has read its last
slot. The drain then stands idle while the 64 rotation packets (512 cycles) and the 64
keys of the next block (512 cycles) arrive and the block's start delay of 22 cycles
passes, which costs 1,048 of the 9,240 cycles of a period. In the halves order the
packets behind a block write the half that the blocks of the previous period read. They
may wait for the last of those blocks, but the drain is busy with it and with the
complete block ahead of the packets, so it never stands idle. In the window case each
rotation packet waits for the key ahead to read its slot, and the packet, the key row and
the start delay then follow in series, about 56 cycles a key.

Back-pressure figures
---------------------

The testbench derives these figures from the ports alone, so they are measured the same
way on the RTL and on a netlist. By the stall rule of the interface, the block advances
in every cycle but those that follow two cycles after ``m_axis_tready || !m_axis_tvalid``
was 0. The job model of the testbench counts drain reads in these advancing cycles. The
first beat of a key always enters an empty output skid, so it was pushed in the cycle
before it shows on ``m_axis``, and the other beats of the key are pushed in the next
advancing cycles. The skid holds the beats pushed less the beats taken, and in every
cycle that count must be nonzero exactly when ``m_axis_tvalid`` is high.

.. list-table:: Figures of the back-pressure runs
   :header-rows: 1

   * - FIGURE
     - meaning
   * - ``key_latency_min_cycles``, ``key_latency_mean_cycles``, ``key_latency_max_cycles``
     - cycles from the read of a key's chunk 0 to the first cycle in which its first beat
       is on ``m_axis``, stalls included, over every key of the run
   * - ``stall_cycles``
     - cycles in which a beat waits, with ``m_axis_tvalid`` high and ``m_axis_tready`` low
   * - ``skid_peak_beats``
     - largest number of beats in the output skid, output register included
   * - ``wait_push_cycles``
     - largest number of cycles from the first cycle in which a beat waits to the last push
       into the skid while it still waits
   * - ``score_beats_compared``, ``score_beats_lost``, ``score_beats_duplicated``
     - beats taken and compared with the expected list, listed beats that never left, and
       beats that left twice

A run fails when a beat is lost or duplicated or the skid count exceeds 4. All four runs
send the ``backpressure`` case (812 beats).

.. list-table:: Back-pressure figures on the RTL and on the final netlists (commit f5593e2)
   :header-rows: 1

   * - run
     - ``m_axis_tready``
     - stall cycles
     - key latency min, mean, max
     - skid peak
     - wait to last push
     - beats compared, lost, duplicated
   * - ``+test=backpressure +seed=1``
     - random
     - 2,399
     - 39, 62.10, 398
     - 3
     - 1
     - 812, 0, 0
   * - ``+test=backpressure +seed=2``
     - random
     - 1,564
     - 39, 54.40, 283
     - 3
     - 1
     - 812, 0, 0
   * - ``+test=toggle``
     - toggling, then low one cycle in four, then waiting for valid, for a third of the
       beats each
     - 629
     - 39, 45.11, 47
     - 2
     - 0
     - 812, 0, 0
   * - ``+test=wait_valid``
     - high for one cycle after each cycle in which it sees ``m_axis_tvalid`` high
     - 812
     - 39, 46.82, 47
     - 2
     - 0
     - 812, 0, 0

The skid never held more than 3 beats, and the last push came at most one cycle after a
beat began to wait. A waiting beat stops the block two cycles later, so at most two beats
enter behind it, and the advancing cycles between two keys empty the skid before the next
key's first beat. The fourth entry was therefore never used.

``make bench-figures`` prints the FIGURE lines of these runs on the RTL, and
``make bench-figures-netlist`` prints them on the netlists of the top and the tile that
``make LEVEL=malva_attn scan-netlist`` writes. On the final netlists of commit f5593e2
(the layouts of runs tile-5 and attn-7) the four runs gave the same 40 figures as on the
RTL, line for line.

Scan
----

Scan shift runs at 100 MHz with ``scan_en`` high. There are 40 chains: ``scan_in[4t+j]`` to
``scan_out[4t+j]`` through chain ``j`` of tile ``t`` (1,713 to 1,716 flops), and
``scan_in[32+i]`` to ``scan_out[32+i]`` through the top's own logic (about 1,845 flops).
Chains use SDFH flops, whose output is inverted, so a chain inverts when it holds an odd
number of inverting stages; the scan shift simulation reports each chain's length and
parity. Every clock gate is transparent while ``scan_en`` is high.
