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
   * - tile-4r, attn-5r
     - both
     - the layouts of tile-4 and attn-5 built again; power, and IR at the top
     - as tile-4, attn-5
     - 0
     - as tile-4, attn-5
     - not read
     - not run
     - 5,006, 12,806 (same as tile-4, attn-5)
     - efd30b0
     - ``closure.rst``
   * - tile-5
     - ``malva_tile``
     - routed, whole sign-off with ``--record``: PASS
     - +24.5
     - 0
     - +7.8 at FF
     - 0
     - 0
     - 4,959, 67.1%
     - 950bb2d
     - ``closure.rst``
   * - tile-5t
     - ``malva_tile``
     - trials of the scan order: by clock arrival, and depth first with children west to east; not kept
     - not read
     - not read
     - 1,144 to 1,185 and 445 hold buffers
     - not read
     - not read
     - not read
     - trials on 950bb2d, not committed
     - ``closure.rst``
   * - attn-6
     - ``malva_attn``
     - routed, whole sign-off with ``--record``; its report was lost with the build folder before it was read
     - +35.6 (recorded)
     - 0 (recorded)
     - +8.3 at FF (recorded)
     - not read
     - not read
     - 10,467, 60.5%
     - 950bb2d
     - ``closure.rst``
   * - attn-6t
     - ``malva_attn``
     - trial: the input skid's clock gates on an earlier branch of the tree; not kept
     - not read
     - not read
     - -42 at the ports before repair
     - not read
     - not routed
     - not read
     - trial on 950bb2d, not committed
     - ``closure.rst``
   * - clean-1
     - both
     - clean checkout, ``make signoff`` with ``--release``: tile PASS, top FAIL (``ir`` 2.02%, ``faults``)
     - tile +24.5, top +35.6
     - 0
     - tile +7.8, top +8.3 at FF
     - 0
     - 0
     - 4,959 (67.1%), 10,467 (60.5%)
     - 8c4a2c0
     - ``closure.rst``
   * - tile-6
     - ``malva_tile``
     - routed, whole sign-off (record checked): PASS, the tile's own verdict for attn-7
     - +24.5
     - 0
     - +7.8 at FF
     - 0
     - 0
     - 4,959, 67.1%
     - f5593e2
     - ``closure.rst``
   * - attn-7a
     - ``malva_attn``
     - routed, whole sign-off with ``--record``, started beside tile-6: FAIL (``levels``: no tile verdict yet), power without the tiles
     - +19.3
     - 0
     - +7.8 at FF
     - 0
     - 0
     - 10,444, 60.5%
     - f5593e2
     - ``closure.rst``
   * - attn-7
     - ``malva_attn``
     - routed, whole sign-off with ``--record``: PASS
     - +19.3 (sign-off), +16.9 (flat)
     - 0
     - +7.8 at FF (sign-off), +7.9 at FF (flat)
     - 0
     - 0
     - 10,444, 60.5%
     - f5593e2
     - ``closure.rst``
   * - drc-2
     - both
     - second draw of DRC windows (``--seed 2``) on the final GDS: PASS
     - -
     - -
     - -
     - -
     - 0 (tile 36 of 88 windows, top 331 of 1,653)
     - -
     - f5593e2
     - ``closure.rst``
   * - clean-2
     - both
     - clean checkout, ``make signoff`` with ``--release``, then ``make handoff`` of both levels: tile and top PASS with ``--release``, own checks pass, utilization of the top open (listed)
     - tile +24.5, top +19.3
     - 0
     - tile +7.8, top +7.8 at FF
     - 0
     - 0
     - 4,959 (67.1%), 10,444 (60.5%)
     - c40709c
     - ``closure.rst``
   * - tile-7
     - ``malva_tile``
     - routed at 68% (1,370 sites), whole sign-off with ``--record``: PASS
     - +21.9
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 4,998, 67.99%
     - db3d854
     - ``release_1_1.rst``
   * - attn-7b
     - ``malva_attn``
     - layout of attn-7 rebuilt, ``--only ir`` with the bump rows centered: PASS
     - -
     - -
     - -
     - -
     - -
     - 10,974, 60.51%
     - 931d594
     - ``release_1_1.rst``
   * - attn-8
     - ``malva_attn``
     - new macro field and 2:1 outline at 62%, whole sign-off with ``--record``: FAIL (``drc``: M7.S.1, V7.S.1-2-3 at the south tiles' grid edge)
     - +37.3
     - 0
     - +8.4 at FF
     - 0
     - 18 (judged rules)
     - 10,842, 62.00%
     - 7a96859
     - ``release_1_1.rst``
   * - attn-8t
     - ``malva_attn``
     - trial: the input skid's clock gates on the earliest of their feeds; not kept
     - +20.5 (flow)
     - 0
     - +7.6 (flow)
     - 0
     - not run
     - not read
     - 7a96859 and a change to ``flow/cts.tcl``
     - ``release_1_1.rst``
   * - attn-9
     - ``malva_attn``
     - M8 straps off the tiles' grid edges, whole sign-off with ``--record``: PASS
     - +38.6 (sign-off), +16.1 (flat, OpenSTA)
     - 0
     - +6.3 at FF (sign-off), +0.1 at FF (flat)
     - 0
     - 0
     - 10,989, 62.10%
     - d58cb66
     - ``release_1_1.rst``
   * - clean-3
     - both
     - clean checkout, ``make signoff`` with ``--release``, then ``make handoff`` of both levels: tile and top PASS with ``--release``, own checks and targets pass (12 of 12)
     - tile +21.9, top +38.6
     - 0
     - tile +8.3, top +6.3 at FF
     - 0
     - 0
     - 4,998 (67.99%), 10,989 (62.10%)
     - 8e8f77b
     - ``release_1_1.rst``
   * - drc-3
     - both
     - second draw of DRC windows (``--seed 2``) on the GDS of clean-3: PASS
     - -
     - -
     - -
     - -
     - 0 (tile 36 of 88 windows, top 314 of 1,568)
     - -
     - 8e8f77b
     - ``release_1_1.rst``
   * - vc-1
     - both
     - view check on the release 1.1 layouts and views: tile PASS (views at most +0.39 ps better than flat), top FAIL (``m_axis_tready`` setup +4.78 ps, ``scan_in`` hold +6.85 ps better)
     - -
     - -
     - flat hold at FF +24.04 ps on the tile's score outputs
     - -
     - -
     - -
     - 4b7182f
     - ``release_1_2.rst``
   * - sta-views
     - ``malva_attn``
     - trial: the top's FF view written in OpenSTA; 15 to 22 ps better than flat in every port group; not kept
     - -
     - -
     - -
     - -
     - -
     - -
     - 4b7182f and a trial script
     - ``release_1_2.rst``
   * - vc-2
     - ``malva_attn``
     - view check of the top's views with input constraint margins (5 ps setup, 7 ps hold): PASS, at most +0.03 ps better than flat
     - -
     - -
     - -
     - -
     - -
     - -
     - fbfdb87
     - ``release_1_2.rst``
   * - tile-8
     - ``malva_tile``
     - whole sign-off with ``--record`` on the layout of release 1.1: PASS
     - +21.9
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 4,998, 67.99%
     - a160d6e (tile files unchanged to df1bf45)
     - ``release_1_2.rst``
   * - attn-10
     - ``malva_attn``
     - whole sign-off with ``--record`` with the top's views rebuilt with margins: PASS
     - +38.6 (sign-off), +16.1 (flat)
     - 0
     - +6.3 at FF (sign-off), +7.4 at FF and +21.0 at SS (flat, boundary nets joined)
     - 0
     - 0
     - 10,989, 62.10%
     - df1bf45
     - ``release_1_2.rst``
   * - clean-4
     - both
     - clean checkout, ``make signoff`` with ``--release``, then ``make handoff`` of both levels: tile and top PASS with ``--release``, own checks (view check of both levels among them) and targets pass (12 of 12); GDS and final DEFs byte for byte those of clean-3
     - tile +21.9, top +38.6; flat +16.1
     - 0
     - tile +8.3, top +6.3 at FF; flat +7.4 at FF, +21.0 at SS
     - 0
     - 0 (tile 36 of 88 windows, top 314 of 1,568)
     - 4,998 (67.99%), 10,989 (62.10%)
     - 12571b7
     - ``release_1_2.rst``
   * - ci-4
     - both
     - ``.ci/run`` in a clean clone with an empty home folder: PASS in 743 s, the top's two equivalence proofs EQUIVALENT with no open compare point (5,423 and 34,893 compared)
     - -
     - -
     - -
     - -
     - -
     - -
     - efcc0fc
     - ``release_1_2.rst``
   * - eco-trial
     - top
     - the ECO stage on global routes from release 1.2's top: the saturation at the output register's data input (four trials) and on the collector's score register
     - -194 to -83 at the output register; +16 at the score register
     - -
     - +7.9 (estimate)
     - 0
     - -
     - -
     - 8074202 to 7cc1351
     - ``release_1_3.rst``
   * - so-eco-1
     - top (ECO)
     - whole sign-off of the ECO'd top: FAIL on ``equiv`` (flattened resynthesis), ``frozen`` (an ``except`` that matched nothing), ``power`` and ``ir`` (workload name); 28 passed
     - +39.4
     - 0
     - +5.4 at FF
     - 0
     - 0 (314 of 1,568 windows)
     - 11,120 (62.18%)
     - 7e34833
     - ``release_1_3.rst``
   * - so-eco-2
     - top (ECO)
     - whole sign-off of the ECO'd top with ``--record``: PASS, 32 passed; 1,024 cells added, none moved, removed or resized
     - +39.4
     - 0
     - +5.4 at FF
     - 0
     - 0 (314 of 1,568 windows)
     - 11,120 (62.18%)
     - 65ff2c7
     - ``release_1_3.rst``
   * - eco-own
     - top (ECO)
     - ``make eco-own``: scan shift 40 of 40, flat timing, view checks of the top (+0.35 ps at most) and of the tile inside it (+0.41 ps), reset simulation, testbench on both netlists (new case fails on release 1.2's)
     - flat +16.1
     - 0
     - flat +7.4 at FF, +21.0 at SS
     - -
     - -
     - -
     - 65ff2c7
     - ``release_1_3.rst``
   * - drc-eco-2, drc-eco-3
     - top (ECO)
     - further DRC draws of the ECO'd GDS (``--only drc --seed 2``, ``--seed 3``): PASS; with the default draw 56 of the 113 windows that the ECO changed
     - -
     - -
     - -
     - -
     - 0 (314 of 1,568 windows each)
     - -
     - 65ff2c7
     - ``release_1_3.rst``
   * - drc-eco-N
     - top (ECO)
     - 15 further DRC draws of the ECO'd GDS (``--only drc --seed N``, seeds 4, 5, 7, 9, 11, 17, 18, 25, 29, 37, 39, 46, 51, 73 and 78, each with its own ``--out``), chosen by the windows that probes of seeds 4 to 84 cut: all PASS; with the three earlier draws 113 of the 113 windows that the ECO changed
     - -
     - -
     - -
     - -
     - 0 (314 of 1,568 windows each)
     - -
     - 0930c2e
     - ``release_1_3.rst``
   * - handoff-eco
     - top (ECO)
     - ``make VARIANT=eco LEVEL=malva_attn handoff``: hand-off timing PASS in both modes at SS and FF, view check PASS; LEF equal to release 1.2's
     - -
     - -
     - -
     - -
     - -
     - -
     - 1f070dd
     - ``release_1_3.rst``
   * - ci-5
     - both, ECO
     - ``.ci/run`` in a clean clone with an empty home folder: PASS in 1,002 s, five proofs EQUIVALENT (the ECO'd top's two among them)
     - -
     - -
     - -
     - -
     - -
     - -
     - eff95e5
     - ``release_1_3.rst``
   * - clean-5
     - tile, top (ECO)
     - clean checkout: both levels of release 1.2 rebuilt byte for byte as clean-4, the ECO'd top as so-eco-2; tile PASS with ``--release``; the ECO'd top's run, started beside the tile's, FAIL on ``levels`` and ``record`` (no tile verdict or power yet); ``make eco-own`` and ``make targets-eco`` (12 of 12) pass
     - tile +21.9, top +39.4; flat +16.1
     - 0
     - tile +8.3, top +5.4 at FF; flat +7.4 at FF
     - 0
     - 0 (tile 36 of 88, top 314 of 1,568 windows)
     - 4,998 (67.99%), 11,120 (62.18%)
     - eff95e5
     - ``release_1_3.rst``
   * - clean-5b
     - top (ECO)
     - the ECO'd top's sign-off with ``--release`` again in clean-5, after the tile's: PASS, 33 passed (lock, levels and record among them)
     - +39.4
     - 0
     - +5.4 at FF
     - 0
     - 0 (314 of 1,568 windows)
     - 11,120 (62.18%)
     - eff95e5
     - ``release_1_3.rst``
   * - clean-6
     - tile, top, top (ECO)
     - clean checkout, empty build and home folders: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, rc 0 in 6,176 s; SIGNOFF PASS for the tile (30 passed), release 1.2's top (32) and the ECO'd top (33); own checks of both tops and targets 12 of 12 twice; final DEF, GDS and SPEF byte for byte as the work area's
     - tile +21.9, top +38.6, ECO +39.4; flat +16.1
     - 0
     - tile +8.3, top +6.3, ECO +5.4 at FF; flat +7.4 at FF
     - 0
     - 0 (tile 36 of 88, tops 314 of 1,568 windows)
     - 4,998 (67.99%), 10,989 (62.10%), ECO 11,120 (62.18%)
     - 0930c2e
     - ``release_1_3.rst``
   * - rate-1
     - tile, top, top (ECO)
     - the sign-off's ``bench`` group with ``--record`` on each configuration (15 of 15 items pass on both tops) and ``+test=window`` on both tops' RTL, with the testbench's key-rate measure from the lock: key rate 100.00%, window 28.39%, load and halves orders 88.66% and 100.00%, on releases 1.2 and 1.3 alike; bench figures of ``signoff.csv`` renewed
     - -
     - -
     - -
     - -
     - -
     - -
     - 5b7a253, ea4a311
     - ``key_rate.rst``
   * - clean-7
     - tile, top, top (ECO)
     - clean checkout, empty build and home folders: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, rc 0 in 6,645 s; SIGNOFF PASS for the tile (30 passed), release 1.2's top (32) and the ECO'd top (33), record check passed against the renewed ``signoff.csv``; own checks of both tops and targets 12 of 12 twice; Liberty and LEF of all three equal to the committed views
     - tile +21.9, top +38.6, ECO +39.4; flat +16.1
     - 0
     - tile +8.3, top +6.3, ECO +5.4 at FF; flat +7.4 at FF
     - 0
     - 0 (tile 36 of 88, tops 314 of 1,568 windows)
     - 4,998 (67.99%), 10,989 (62.10%), ECO 11,120 (62.18%)
     - ea4a311
     - ``key_rate.rst``
   * - ci-6
     - both, ECO
     - ``.ci/run`` in a clean clone with an empty home folder, with the testbench's key-rate measure from the lock: PASS in 931 s, five proofs EQUIVALENT (the ECO'd top's two among them)
     - -
     - -
     - -
     - -
     - -
     - -
     - 6d059cb
     - ``key_rate.rst``
   * - qr-1
     - top
     - the bench built three times with the parser's cleared row index removed in a scratch copy (the statement, each arm of its condition alone): all pass on the cases before 059f66b, and the new parts of ``malformed`` and ``deadlock`` fail each as listed in the record
     - -
     - -
     - -
     - -
     - -
     - -
     - 059f66b
     - ``query_restart.rst``
   * - faults-1
     - top
     - ``--only faults`` with no build: ``parser_query_restart`` caught by ``test=deadlock``, ``output_skid_order`` caught; ``handoff_port`` could not run without the routed levels
     - -
     - -
     - -
     - -
     - -
     - -
     - 059f66b
     - ``query_restart.rst``
   * - bench-2
     - tile, top, top (ECO)
     - the sign-off's ``bench`` group on each configuration with the new cases: all items pass (15 of 15 on both tops); bench figures of ``signoff.csv`` unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - 059f66b
     - ``query_restart.rst``
   * - clean-8
     - tile, top, top (ECO)
     - clean checkout, empty build and home folders: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, rc 0 in 7,046 s; SIGNOFF PASS for the tile (30 passed), release 1.2's top (32, with the fault ``parser_query_restart`` caught) and the ECO'd top (33); record check passed; own checks of both tops and targets 12 of 12 twice; final DEF, GDS and SPEF byte for byte those of clean-7
     - tile +21.9, top +38.6, ECO +39.4; flat +16.1
     - 0
     - tile +8.3, top +6.3, ECO +5.4 at FF; flat +7.4 at FF
     - 0
     - 0 (tile 36 of 88, tops 314 of 1,568 windows)
     - 4,998 (67.99%), 10,989 (62.10%), ECO 11,120 (62.18%)
     - 059f66b
     - ``query_restart.rst``
   * - ci-7
     - both, ECO
     - ``.ci/run`` in a clean clone with an empty home folder, beside clean-8: PASS in 1,159 s, five proofs EQUIVALENT; mutants caught as before (tops 28 of 30 and 18 of 20, tile 28 and 15)
     - -
     - -
     - -
     - -
     - -
     - -
     - 059f66b
     - ``query_restart.rst``
