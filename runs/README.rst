Runs
====

Each row is one run that decided something, at the commit whose files it was built
from. Slack is at SS (0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty, hold at
the worse of SS and FF. Placement rows are timed with ideal clocks. Records of the runs
are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um²), utilization
     - commit
     - record
   * - tile-1
     - ``malva_tile``
     - placement
     - +4.2
     - 0
     - -8.4 (before hold repair)
     - none
     - not routed
     - 4,859, 67.9%
     - 1e0327b
     - ``tile_first_pass.rst``
   * - tile-2
     - ``malva_tile``
     - routed, whole sign-off
     - +22.1
     - 0
     - +7.0
     - 0
     - 0
     - 5,024, 70.7%
     - dcaeb2a
     - ``tile_first_pass.rst``
   * - tile-3
     - ``malva_tile``
     - routed (core 1,386 sites)
     - +13.6
     - 0
     - +7.5
     - 0
     - 0
     - 5,039, 68%
     - caa5308
     - ``tile_first_pass.rst``
   * - attn-1
     - ``malva_attn``
     - placement (first scripts)
     - -124
     - -9,578
     - not repaired
     - not routed
     - not routed
     - not measured
     - 07429c6 (earlier state)
     - ``attn_placement.rst``
   * - attn-2
     - ``malva_attn``
     - placement and stitching
     - +25.5
     - 0
     - -5.0 (before hold repair)
     - 0.096 at global placement
     - not routed
     - 60.3%
     - 07429c6
     - ``attn_placement.rst``
   * - attn-3
     - ``malva_attn``
     - routed, sign-off layout, slack, electrical and clocks
     - +23.0 (flow gate), +13.6 (flat)
     - 0
     - +6.3 (flow gate), +6.9 at FF (flat)
     - 0
     - 0
     - 12,813, 63.0%
     - 01862a0
     - ``attn_back_end.rst``
   * - tile-4
     - ``malva_tile``
     - routed, whole sign-off: PASS
     - +24.4
     - 0
     - +7.3 at FF
     - 0
     - 0
     - 5,006, 67.8%
     - 118f40e
     - ``attn_signoff.rst``
   * - attn-4
     - ``malva_attn``
     - routed, whole sign-off: PASS
     - +29.3 (sign-off), +13.6 (flat)
     - 0
     - +5.5 at FF (sign-off), +1.2 at FF (flat)
     - 0
     - 0
     - 13,049, 63.1%
     - 51352ce
     - ``attn_signoff.rst``
   * - attn-5
     - ``malva_attn``
     - routed, core 567.0 um wide, whole sign-off: PASS
     - +28.1 (sign-off), +13.6 (flat)
     - 0
     - +8.4 at FF (sign-off), +7.5 at FF (flat)
     - 0
     - 0
     - 12,806, 61.8%
     - efd30b0
     - ``attn_signoff.rst``
