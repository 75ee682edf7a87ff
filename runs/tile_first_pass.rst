Tile, first pass to sign-off
============================

The tile was synthesized at 32,056 cells (6,861 registers, 4,207 um²) and placed at
67.9% in a 72.0 by 99.4 um core. Before repair the worst path missed by 191 ps over 534
endpoints, in the first stage of the group dot product, where the broadcast register
drives 39 loads unbuffered. Repair brought WNS to +4.2 ps with TNS 0 (run tile-1). The
closest paths left were the second stage of the FP32 add (rounding carry, then two
selects of fan-out 16 and 23, 20 cells deep) and the alignment stage of the first tree
level. The dot product's stages had 20 to 22 ps to spare.

The clock tree was first built with the stock slew bound, which gave six or seven levels
and 238 ps of insertion at SS. A bound of 40 ps gave five levels, 214 ps of insertion and
18 ps of skew, with 593 clock buffers. Routing left no overflow, no router marker and no
antenna fault, with 852 hold buffers at the tree and 527 at routing, most of them on
inputs whose hold budget is 0 ps and on scan links.

The whole sign-off (run tile-2) passed every layout, timing, DRC, LVS, power and IR
check::

    slack        setup_slack_func_SS_ns 0.022099  hold_slack_func_FF_ns 0.006967
    clocks       clock_latency_ns 0.2058  clock_skew_ns 0.0178  clock_slew_ps 27.7
    power, ir    power_mw 21.93  ir_drop_pct 0.446
    drc, lvs     drc_violations 0
    mutants      mutants_percent 90.0  control_mutants_percent 70.0
    coverage     lines_percent 98.0  branches_percent 97.4

Two items failed. Gate-level runs from random start states fired the collector's
lockstep assertion in the top's RTL two cycles into the run, before reset had reached
the region registers (``[2000] %Error: malva_collector.sv:48``). The assertions of the
collector, output skid, row statistics and tile now start after the first reset, in
simulation only. ``runs/signoff.csv`` had no row yet.

The run also showed 70.7% utilization against the specification's 68%, because the tree,
hold buffers and repair added 3.6% of area after placement. The core was widened from
1,333 to 1,386 sites (74.84 um). Run tile-3 routed at 68% with WNS +13.6 ps and hold
+7.5 ps, and the column channels at the top shrink from 10.75 to 7.9 um.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-2
     - tile-3
   * - core width (um)
     - 71.98
     - 74.84
   * - utilization
     - 70.7%
     - 68%
   * - WNS at SS (ps)
     - +22.1 (sign-off)
     - +13.6 (flow)
   * - worst hold (ps)
     - +7.0 (sign-off, FF)
     - +7.5 (flow)
