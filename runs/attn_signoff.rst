Top, whole sign-off
===================

The first whole run of the top (run attn-3) stopped before its verdict, and partial runs
on its GDS showed two faults of the layout rather than of the design.

LVS failed on ``gds/cells``: the top's GDS held each tile as the empty abstract that the
DEF reader made without the tile's LEF, so the mirrored south tiles were placed without
their height and the tile cell was not drawn as in its own library. The stream now reads
the tile's LEF with the kit's and overwrites the abstract with the tile's own GDS. The
cells that both GDS files hold (the kit's cells and the router's vias) were compared
shape by shape before the merge and are equal. ``signoff run --only lvs`` on the GDS
streamed so then passed every item but the pending row for LVS itself, which was removed.

DRC, on the windows drawn for the old grid, found 1,519 markers of ``M6.W.2`` inside the
windows: the M5 to M8 stacks under the full 1.6 um M8 straps left M6 landing pads 1.57 um
tall, over the kit's width limit for M6. The stacks now take at most seven rows of cuts.
The same windows also showed ``M4.S.2`` markers on the east or west edge of every SRAM,
between the macro's own signal pins and its M4 supply stripes, 24 nm apart in its LEF;
the sign-off takes those as the abstract's own.

Equivalence of the top's last netlist with the RTL had ended INCONCLUSIVE twice (2,088
s, and 2,309 s with the registers' reset state chosen freely). It is now proved in two
steps, each EQUIVALENT: the synthesized netlist against the RTL with ``rst_n`` named as
the reset and the reference's x (reads past the end of the collector's score beats and
the output skid's entries) taken as any value, 38 s; the last netlist against the
synthesized one, 60 s. A cell changed in either netlist ends its proof in a difference.

Tile (tile-4)
-------------

The tile was built again from its floorplan and given one whole run, whose report under
``build/signoff/malva_tile`` the top's ``levels`` check reads. It passed every check
(``SIGNOFF PASS malva_tile: 26 passed``) with setup +24.4 ps at SS, hold +7.3 ps at FF,
IR drop 0.50%, 22.1 mW and DRC clean on 36 of its 88 windows.

Whole run (attn-4)
------------------

``signoff run signoff/malva_attn.toml -j 12 --record`` on the layout rebuilt at 402edbb,
started at 51352ce. A first start was stopped after 45 minutes, with every check so far
passing, because the pending row for the top's missing record would have failed a run
that writes that record; the row was removed and the run started again:

::

    PASS  slack        36 of 36 items passed, 570 s
    PASS  lvs          7 of 7 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  ir           2 of 2 items passed, 1797 s
    PASS  routing      6 of 6 items passed, 2125 s
    PASS  drc          3 of 3 items passed, 3642 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
            note: 221797 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 5175 s
            note: not a full proof: 528 of 48316 compare points rest on 20000 random cycles
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS malva_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 87 minutes, most of it in the ``rtl`` check and the DRC windows. Its figures
are in ``runs/signoff.csv``. The tile's own whole run (tile-4), which the ``levels``
check reads, had passed before it.

Figures of the run and of the project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - attn-3
     - attn-4
   * - setup slack, sign-off (SS)
     - passed
     - +29.3 ps
   * - hold slack, sign-off (FF)
     - passed
     - +5.5 ps
   * - flat setup at SS, own script
     - +13.6 ps
     - +13.6 ps
   * - flat hold at SS and FF, own script
     - +18.7 ps, +6.9 ps
     - +9.4 ps, +1.2 ps
   * - clock skew across the hierarchy at SS and FF
     - 75.1 ps, 37.8 ps
     - 74.9 ps, 54.2 ps
   * - placed cells, cell area
     - 100,758, 12,813 um²
     - 100,658, 13,049 um²
   * - utilization (sign-off, own check)
     - 62.98%, not run
     - 63.14%, 63.1%
   * - static IR drop
     - 1.40%
     - 1.63%
   * - power at FF, workload
     - 152.1 mW
     - 331.9 mW, of which 282.4 mW in the tiles and SRAMs
   * - DRC markers in judged rules
     - not run
     - 0 (314 of 1,568 windows)
   * - LVS
     - 9 cells differ
     - 7 of 7 items passed

The flat hold at FF fell from +6.9 to +1.2 ps. Its worst path now runs from
``m_axis_tready``, whose input delay follows the clock of a tile register, into the output
skid's ``stored_last[2]``. It is positive, with no margin left; the sign-off, which times
the tiles by their views, reads +5.5 ps. The power rose because this run counts each
tile at the 22.15 mW of its own sign-off run (177.2 mW for the eight). The 105.2 mW of
macro power in attn-3 held only the SRAMs, 61.2 mW from their Liberty and 44 mW booked,
and the tiles at nothing: that run's note named ``malva_tile`` among the macros counted
only by Liberty, whose tile views carry no power.

Not run on this layout: a second draw of DRC windows (``--seed``). Missed: the top's
utilization of 62%, which needs a core about 10 um wider.

Wider core (attn-5)
-------------------

The core was widened from 10,310 to 10,500 sites (567.0 um, die 568.08 by 278.91 um), the
extra width going to the collector strip east of the tiles, so that no macro moved. The
grid gained a VSS bump column at x 562.24, whose 25 points joined ``power.sources``. The
top was rebuilt from its floorplan at efd30b0 and given a second whole run
(``--out build/signoff-wide --record``):

::

    PASS  slack        36 of 36 items passed, 625 s
    PASS  drc          3 of 3 items passed, 3806 s
            note: the deck ran on 320 of the die's 1596 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 5479 s
    SIGNOFF PASS malva_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - attn-4
     - attn-5
   * - utilization (sign-off, own check)
     - 63.14%, 63.1%
     - 61.84%, 61.8%
   * - setup slack, sign-off (SS)
     - +29.3 ps
     - +28.1 ps
   * - hold slack, sign-off (FF)
     - +5.5 ps
     - +8.4 ps
   * - flat hold at SS and FF
     - +9.4 ps, +1.2 ps
     - +22.5 ps, +7.5 ps
   * - clock skew across the hierarchy at SS and FF
     - 74.9 ps, 54.2 ps
     - 62.6 ps, 39.2 ps
   * - placed cells, cell area
     - 100,658, 13,049 um²
     - 100,873, 12,806 um²
   * - SLVT share (own check)
     - 26.2%
     - 20.6%
   * - static IR drop, power at FF
     - 1.63%, 331.9 mW
     - 1.62%, 329.1 mW

On the wider core repair chose fewer SLVT cells, and the flat hold at FF regained its
margin. The project's checks on this layout also
passed: the layout gate (setup +21.7 ps, hold +8.3 ps, no unrouted net), the floorplan
and scan check, the scan shift simulation through all 40 chains and the target checks.
``runs/signoff.csv`` holds this run's figures.
