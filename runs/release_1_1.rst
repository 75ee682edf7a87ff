Release 1.1: outlines at their utilization targets
===================================================

Release 1.0 froze both outlines with the cells of the first passing runs, and the closure
then removed cells that the design does not need, so the tile read 67.1% against 68% and
the top 60.5% against 62%. Release 1.1 takes both outlines back to their targets, read to
the nearest point, with the RTL still at commit 886c099. The runs are:

* tile-7: the tile at 1,370 sites (commit db3d854), whole sign-off with ``--record``:
  ``SIGNOFF PASS malva_tile: 29 passed``.
* attn-7b: ``signoff run --only ir`` on the layout of attn-7 (release 1.0, rebuilt from
  commit 931d594) with the bump rows centered on the die, to separate the bumps from
  the field.
* attn-8: the top with the new macro field and outline (commit 7a96859), whole sign-off
  with ``--record``: FAIL on ``drc`` (below), every other check passed.
* attn-8t: a trial that hung every clock gate of the input skid on the earliest of their
  feeds; not kept.
* attn-9: the top with the M8 straps moved off the tiles' grid edges (commit d58cb66),
  whole sign-off with ``--record``: ``SIGNOFF PASS malva_attn: 31 passed``.
* clean-3: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in a clean
  clone of commit 8e8f77b inside the project's work area, so that the lock check runs,
  with an empty build folder and an empty home folder; then ``make LEVEL=NAME handoff`` of
  both levels and a second DRC draw (``--seed 2``) of each level (drc-3).

1. Tile at 68%
--------------

The routed tile of release 1.0 held 4,991 um² of cells and taps (floorplan check on the
final DEF). At 68% that needs a core of 7,340 um². The height stays at 368 rows so that the
array keeps its rows and channels, and the width moves in steps of 16 sites, two steps of
the top's 0.432 um placement grid, which keeps the tile on the M4 and M5 track grid in R0
and MX. 1,386 sites gave 67.1%, 1,370 sites give 67.99% (7,351 um² of core), and 1,354
would give about 68.7%. Pins keep their edges. The tile's setup, hold, slew, IR drop and
SLVT share stay within their limits at the denser outline (table below).

Utilization checks
------------------

The target check (``make targets``) now reads utilization to the nearest point, 0.5 point
either side of the target on the routed layout, and the floorplan check that CI runs on
the placed layout allows only the growth that routing adds below the target's band:
2.1 points in the tile and 0.4 at the top, where the placed and routed figures differ by
1.9 to 2.1 points and by 0.3 points.

.. list-table:: Utilization by the floorplan check
   :header-rows: 1

   * - layout
     - tile placed
     - tile routed
     - top placed
     - top routed
   * - release 1.0 (tile-5, attn-7)
     - 65.16% (fails, under 65.40%)
     - 67.11% (fails, under 67.50%)
     - 60.21% (fails, under 61.10%)
     - 60.51% (fails, under 61.50%)
   * - release 1.1 (tile-7, attn-9)
     - 65.89%
     - 67.99%
     - 61.72%
     - 62.10%

Release 1.0's placed top passed CI's check at 60.2% under the old tolerance of four points.

2. Top at 62%, 2:1
------------------

A 2:1 die at 62% on the top's cells and 68% tiles needs a core of about 275.5 um, where the
field of release 1.0 needed 277.6 um. It also left four of its six pin channels closed, 2
um from their mouths, by the middle band's macros, and its south row read out at the end
away from the datapath. The new field, derived in ``doc/plan.rst`` (section Macro field),
stands the 256x128 macros back to back in three columns, so that four channels of 12 um
run from edge to edge and none is closed, flips the south row so that every read port
faces the middle band, and stacks the query and gain macros under the outer columns with
a 9.7 um gap level with the tiles' central channel. It was reviewed before any layout was
built (``doc/design_review.rst``, rows 23 to 26). The reviewer found the rounded macro rows
of the plan off the M4 track grid (the slots already held the exact rows), the wrong
ready pins under a loose pin rule, a margin on the edge rows' supply, and two rounded
figures; each has its fix and row.

The core is 10,220 sites by 1,020 rows (551.88 by 275.40 um) and the die 552.96 by
276.48 um, 152,882 um² and exactly 2:1, inside the locked 151,700 to 154,200 um². The
placed top reads 61.72% and the routed top 62.10%.

attn-8 failed DRC on 18 markers in two rules that stock blocks do not break::

    FAIL  drc          3 of 5 items passed, 2109 s
      fail rule/M7.S.1: 6 of 'Min. horizontal spacing between M7 : 32nm' at (422.22, 31.19) ...
      fail rule/V7.S.1-2-3: 12 of 'Min. spacing between V7 : 45nm' at (422.20, 31.23) ...

All lie at y 31.05 to 31.33 um, where the M8 VDD strap (31.05 to 32.65 um) crossed the end
of the M7 straps over the south tiles, which the tiles' grid extends 1 um below their edge
(31.4 um). The new M8 offset of attn-8 had moved that strap there. An offset of 4.87 um
keeps every M8 strap at least 0.21 um off those ends at all four tile-row edges and still
puts one strap of each rail in the middle-band gaps, and attn-9 passed DRC.

3. IR drop in the north channels
--------------------------------

The bump rows were counted from the south edge, VDD at y 25 to 225 um and VSS at 50 to 250
um, so the north edge of the 281 um die lay 56 um from the nearest VDD row and the south
edge 50 um from the nearest VSS row. The SRAM field's densest logic sits in the pin
channels at both edges, and the first north channel also had a strip of rows under its
closed mouth. The bump rows are now centered on the die with VDD outermost at both edges
(VDD at 13.2 to 263.2 um, VSS at 38.2 to 238.2 um). The grid above the rows and the strap
offsets of M5 and M6 did not change, and the repair buffers in the channels were not
examined separately.

.. list-table:: Worst static drop in each pin channel, north half / south half (mV, workload at FF)
   :header-rows: 1

   * - run
     - rail
     - channels from west to east
   * - attn-7 (release 1.0)
     - VDD
     - 14.2 / 5.1, 10.9 / 6.2, 10.0 / 6.8
   * - attn-7 (release 1.0)
     - VSS
     - 6.5 / 8.3, 7.3 / 8.6, 6.3 / 9.5
   * - attn-7b (bumps centered)
     - VDD
     - 11.5 / 6.3, 5.8 / 7.3, 6.0 / 7.7
   * - attn-7b (bumps centered)
     - VSS
     - 7.6 / 7.5, 9.0 / 8.0, 7.6 / 9.2
   * - attn-9 (release 1.1)
     - VDD
     - 5.7 / 3.3, 7.1 / 5.8, 5.4 / 5.5, 5.1 / 5.8
   * - attn-9 (release 1.1)
     - VSS
     - 6.0 / 6.0, 8.6 / 8.9, 9.0 / 9.0, 7.5 / 6.6

Centering the bumps alone took the top of release 1.0 from 1.85% to 1.49% on VDD
(attn-7b), and left the closed first channel at 11.5 mV. With the new field the north
and south channels read alike. The top's worst points are now the current points of the
tiles in the sign-off's analysis (VDD 10.8 mV at ``u_tile_1``, VSS 12.5 mV at
``u_tile_6``), and the sign-off reads 1.62% of the supply (VSS), with the tile's 0.36%
1.98% in all against 3%.

4. The input skid's timing
--------------------------

In release 1.0 the three worst setup paths ran from ``s_axis_tdata`` through hold buffers
into ``u_input_skid.u_head`` (+19.3 ps). On the layout of release 1.0, those paths had
+151 ps of hold at SS and +68 ps at FF once extracted, where the clock tree stage had left
them with +17 ps at FF and two buffers. The other three came from the hold repair on
global routes, which found the skid's inputs short of its 6 ps margin and inserted 1,347
buffers in all; the route stage added 160 buffers at the skid. Extraction showed that
they were not needed, so the top now repairs hold after the tree and on extracted wires
only. On attn-9
the port paths into the skid have +49.3 ps of setup and are no longer among the worst
(+38.6 ps, ``u_scale_rotate.u_rotate``), and the top holds 1,662 hold buffers against
3,022.

The skid's registers sit at the mean arrival at SS (``u_head`` median 449.4 ps against a
mean of 450.7 ps on the layout of attn-8), while ``u_spare`` hangs on a branch 30 ps later
(479.4 ps). Trial attn-8t moved every gate of the input registers onto the earliest of
their feeds: eight gates then shared one leaf net, whose load put the whole skid 15 ps
after the mean (median 465.8 ps against 451.0 ps), and the top held 2,154 hold buffers
with setup at +20.5 ps, so it was not kept. 466 hold buffers still drive the skid
directly. The port budgets are as the specification gives them.

5. Before and after
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0 (tile-5)
     - tile 1.1 (tile-7)
     - top 1.0 (attn-7)
     - top 1.1 (attn-9)
   * - die (um)
     - 75.92 x 100.44
     - 75.06 x 100.44
     - 562.14 x 281.07
     - 552.96 x 276.48
   * - core (um)
     - 74.84 x 99.36
     - 73.98 x 99.36
     - 561.06 x 279.99
     - 551.88 x 275.40
   * - utilization (routed)
     - 67.11%
     - 67.99%
     - 60.51%
     - 62.10%
   * - cells and taps, cell area (um²)
     - 35,217, 4,991
     - 35,339, 4,998
     - 88,719, 10,974
     - 85,038, 10,989
   * - worst setup at SS (sign-off)
     - +24.5 ps
     - +21.9 ps
     - +19.3 ps
     - +38.6 ps
   * - worst hold (sign-off)
     - +7.8 ps
     - +8.3 ps
     - +7.8 ps
     - +6.3 ps
   * - flat timing in OpenSTA: setup, hold SS, hold FF
     - -
     - -
     - +16.9, +23.5, +3.2 ps
     - +16.1, +12.8, +0.1 ps
   * - flat clock skew, SS and FF
     - -
     - -
     - 62.7, 41.7 ps
     - 83.1, 43.9 ps
   * - static IR drop (sign-off)
     - 0.50%
     - 0.36%
     - 1.85%
     - 1.62%
   * - power at FF, workload
     - 22.03 mW
     - 22.00 mW
     - 322.25 mW
     - 324.04 mW
   * - SLVT share of cells
     - 25.2%
     - 24.4%
     - 17.6%
     - 24.6%
   * - channels
     - -
     - -
     - tile columns 7.88 um, central 11.88 um; six pin channels of 12 um, four closed
     - tile columns 7.884 um, central 11.88 um; four pin channels of 12 to 12.17 um, all open

The cell counts and areas are the floorplan check's (cells and taps of the routed DEF);
the sign-off counts 4,966 um² of cells in the tile and 10,500 um² at the top. The flat
figures of release 1.0 come from the layout of attn-7 rebuilt at commit 931d594 and timed
with the OpenSTA script of release 1.1. The SLVT share of the top rose with the denser
outline's repair and stays under the 32% limit. Like the floorplan check, it counts taps
among the cells; of the placed logic cells alone (``make cell-classes``) it is 25.2% in
the tile and 30.6% at the top.

6. Clean checkout
-----------------

clean-3 ran ``make signoff`` with ``--release`` in 3,223 s on 15 cores. Lines of its log::

    SIGNOFF PASS malva_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    signoff 1.6d: malva_attn (block, asap7); logs in /var/cache/malva-build/clean3/signoff/malva_attn
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2042 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2291 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 242 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS malva_attn: 32 passed; not applicable: frozen, antenna
    scan shift: 4 passed, 0 failed
    scan shift: 40 passed, 0 failed
    PASS hold ff: WNS 0.1 ps, TNS 0.0 ps
    PASS clock skew at ss: 83.1 ps across 69675 sinks (limit 120 ps), ...
    reset sim PASS: 1914 cycles after reset checked, 144 beats
    PASS malva_attn utilization: 62.10% in build/malva_attn/final.def, target 62% to the nearest point
    targets: 12 passed, 0 open (listed), 0 failed, 0 not run

The tile's DRC drew 36 of its 88 windows. The second draws (drc-3, ``--seed 2``) passed on
36 of the tile's windows and 314 of the top's. The hand-offs took 218 s (tile) and
462 s (top), and their constraints time the hand-off netlists as the flow's do, to 0.01
ps. The surviving mutants are those of release 1.0.
Both final DEFs of clean-3 are byte for byte those of the build that attn-9 was signed
off on. tile-7 ran on an earlier build of the tile, before its settings gained the floorplan
check's tolerances and the route stage's hold switch (kept on), which leave its flow as
it was; its views match those of clean-3 (``rebuilt``).

What was not checked or stays open
----------------------------------

* Flat hold at FF is +0.1 ps, on a score output of ``u_tile_7`` into
  ``u_collector.u_scores``. The top's sign-off, which reads the tile from its FF view,
  gives that class of path about 8 ps more. It passes, with no margin.
* Until release 1.1 flat timing ran in the layout tool, which read a tile path at -1.8 ps
  inside the top that OpenSTA and the tile's own sign-off read at +32.2 ps
  (``tools/README.rst``). The check now runs in OpenSTA.
* The worst IR points are the tiles' lumped current points, which the sign-off's analysis
  takes at each tile's center; the current paths inside the tiles are judged by the tile's
  own 0.36%.
* The repair buffers in the pin channels were not examined apart from the bumps.
