Release 1.2: timing views held to flat timing
=============================================

Release 1.1 timed the tile's boundary inside the top through ``malva_tile_*.lib`` and
read it about 8 ps better than flat timing did (flat hold at FF +0.1 ps on a score
output into ``u_collector.u_scores``), and the top's own views had never been compared
with flat timing. Release 1.2 adds a check that times each level's views against the same
boundary timed flat, traces the differences, and fixes them where they lie. The layouts of
both levels are those of release 1.1, the RTL is still at commit 886c099, and the lock and
``tb/pending`` are unchanged. The runs are:

* vc-1: the view check (``make LEVEL=NAME view-check``) on the release 1.1 layouts and
  views, at commit 4b7182f. Tile PASS, top FAIL (below).
* vc-2: the view side of the top's check again with the top's views rebuilt with input
  constraint margins (commit fbfdb87). PASS.
* sta-views: a trial that wrote the top's FF view in OpenSTA from the final netlist and
  extraction; not kept.
* tile-8 and attn-10: whole sign-off runs of both levels with ``--record`` at commit
  df1bf45.
* clean-4: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in a clean
  clone of commit 12571b7 inside the work area, with empty build and home folders, then
  ``make LEVEL=NAME handoff`` of both levels.
* ci-4: ``.ci/run`` in a clean clone of commit efcc0fc with an empty home folder.

1. The view check
-----------------

``scripts/view_check.tcl`` times one side at one corner a session, in OpenSTA, and
``scripts/view_check.py`` compares the sides. For the tile, both sides read the top's
netlist, extraction and functional constraints; the view side reads the tile as
``malva_tile_CORNER.lib``, the flat side reads the tile's netlist and extraction under
each of the eight instance paths. Paths are grouped by the tile pins that they pass
(``bcast_data`` and ``stall``; ``bcast_valid``, ``bcast_query``, ``bcast_row``,
``bcast_chunk`` and ``rst_n``; ``score_valid`` and ``score_data``; ``scan_in`` and
``scan_out``). For the top, a wrapper (``scripts/view_check_wrapper.v``) holds one
``malva_attn``, drives its clock from one chip clock and puts the specification's port
budgets (330 ps in, 370 ps for ``m_axis_tready``, 300 ps out, 0 ps hold) on its ports
against external registers clocked at the top's mean register latency (296.0 ps at FF,
495.6 ps at SS, as the flat side measures it), with a BUFx4 driver and 10 fF loads.
Paths are grouped by port (``s_axis_*`` inputs, ``s_axis_tready``, ``m_axis_*`` outputs,
``m_axis_tready``, ``scan_in``, ``scan_out``, ``rst_n``). Each class gives its worst setup
and hold slack at SS, TT and FF. A view fails where it reads a class more than 2 ps better
than flat timing, the error that linear interpolation between the table points can make;
a missing report, an unparsed line or a class with no path fails too, except the setup of
the scan classes, which the functional constraints make false. ``make signoff`` and
``make handoff`` run it.

The first version of the wrapper read the top's extraction under the instance path
``u_attn``. That lost the wire of every port net in the same way as the tile's boundary
(``scan_in[32]`` drove 0.49 fF of its 18.48 fF), and read twice, once before and once
after the constraints, it counted the top's clock wires twice (``clknet_0_clk`` 39.6 fF
against 20.5 fF), which put the external registers at 389 ps instead of 296 ps at FF. Its
results were discarded. The wrapper's flat side now reads the top's joined extraction
written as the instance ``u_attn``, with each port net named as the wrapper's net, once.

The check failed on the release 1.1 views of the top (section 3) and, as a planted
fault, on a copy of the tile's FF view with 10 ps added to every early output arc::

    score           hold   FF         33.89     24.04   +9.85  FAIL: optimistic by 9.85 ps
    view check FAIL malva_tile: score hold FF: view 33.89 ps, flat 24.04 ps, optimistic by 9.85 ps

2. What the gap was
-------------------

Flat timing of release 1.1 read the top's extraction and each tile copy's extraction
under its path. The timer looks a driver's load up on the highest net, and for a net that
crosses the tile's edge that is the top's net, whose extraction ends at the tile's pin. A
tile output therefore drove the top's wire as if it were not there, and a top driver lost
the tile's side. ``scripts/flat_spef.py`` now writes the top's extraction with each of its
1,240 nets at a tile pin joined to the tile's own network behind that pin (1,737 pins),
and flat timing and the view check read that. The worst score path of vc-1 at FF, arc by
arc (ps):

.. list-table:: ``u_tile_7`` score output into ``u_collector.u_scores.g_group[7]``, hold at FF
   :header-rows: 1

   * - term
     - through the view
     - flat, two extractions (1.1)
     - flat, joined
   * - clock at the tile's clock pin
     - 177.74 (slew 12.47, leaf load 8.33 fF)
     - 174.66 (slew 7.56, leaf load 2.21 fF)
     - 178.44 (slew 13.62, leaf load 8.33 fF)
   * - clock pin to the tile's output driver
     - 161.45 (view arc at 9.48 fF, with the 0.95 early derate)
     - 148.54 (0.58 fF on the driver)
     - 159.54 (9.48 fF on the driver)
   * - top wire to the collector
     - 4.04
     - 0.00
     - 4.87
   * - data arrival
     - 343.23
     - 323.20
     - 342.84
   * - slack (8 ps uncertainty, 18.37 ps common-path credit on both)
     - +24.39
     - +2.19
     - +24.04

The tile's view was written with an ideal clock port; its tables span clock slews of 0 to
318 ps, and the top's 12.5 ps at the pin falls between their first two rows. Its arcs
carry no derate of their own, and the top applies the 5% once: 161.45 ps is 0.95 of the
early table's value at the pin's clock slew and the net's effective load of 8.1 fF
(``report_dcalc``). The tile's views were therefore right, and flat timing was not: with
the joined extraction they agree within 2.5 ps in every class at every corner, the view
never more than 0.39 ps the better. The port budgets show a second, smaller effect of flat
timing: the constraints count the budgets from the register nearest the
mean clock arrival, and flat the tiles' 54,888 registers joined that mean and moved the
reference from the register that the sign-off uses, 6.7 ps earlier at SS on ``scan_in``.
Flat timing now takes the reference from the top's own registers.

3. The top's views
------------------

The top's views read two classes better than flat timing on the 1.1 layout:
``m_axis_tready`` setup by 3.4 to 4.8 ps and ``scan_in`` hold by 5.3 to 6.9 ps (tables
below). Traced at FF:

* ``m_axis_tready`` into ``u_output_skid.count[0]``, setup. Flat: the data path from the
  pin takes 136.64 ps late, the capture clock 290.78 ps early, setup 8.89 ps, so the
  constraint at the pin is -145.25 ps. The session that wrote the view times the same
  path at -145.2 ps with its own ideal input and clock (data 135.24 ps, clock 289.33 ps,
  each 1.4 ps shorter for the zero slews), but its table holds -148.65 ps at zero slew,
  3.45 ps less. The view's table is short of the writer's own timing.
* ``scan_in[32]`` into ``u_row_stats.beat_index_pipe[5][0]``, hold. The port drives an
  18.48 fF wire straight to a hold buffer. The view gives the chip's BUFx4 driver that
  wire as a lumped pin load (13.06 ps) and holds the wire's own delay as if driven by an
  ideal source (about 54.4 ps to the flop). Flat, the driver charges the wire through its
  resistance (23.31 ps) and the data reaches the flop 62.25 ps after the external edge
  against 67.5 ps through the view, 5.2 ps sooner. No table over the slews at the pin can
  hold that.

A trial that wrote the FF view in OpenSTA instead (sta-views) read every class 15 to
22 ps better than flat timing. That writer gives each output one table for early and late
(171 output arcs against the layout tool's 342); the rest of the gap was not traced, and
the trial was not kept. The views stay with the layout tool's writer, and
``flow/views.tcl`` adds 5 ps to every setup constraint and 7 ps to every hold constraint
of the top's inputs, the largest optimism measured on each check rounded up. The tile's
views take no margin.

View check of the 1.1 views (vc-1, top)::

    view check of malva_attn: slack through the view and flat, in ps; difference = view - flat, tolerance 2.0 ps
    class           check  corner      view      flat    diff  verdict
    s_axis_in       setup  SS         74.14     74.09   +0.05  within tolerance
    s_axis_in       hold   SS         62.03     62.21   -0.18  pessimistic by 0.18 ps
    s_axis_tready   setup  SS        186.85    187.26   -0.41  pessimistic by 0.41 ps
    s_axis_tready   hold   SS        110.39    110.73   -0.34  pessimistic by 0.34 ps
    m_axis_out      setup  SS        124.14    124.36   -0.22  pessimistic by 0.22 ps
    m_axis_out      hold   SS         94.98     95.26   -0.28  pessimistic by 0.28 ps
    m_axis_tready   setup  SS         65.44     62.08   +3.36  FAIL: optimistic by 3.36 ps
    m_axis_tready   hold   SS         85.46     85.61   -0.15  pessimistic by 0.15 ps
    scan_in         setup  SS             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_in         hold   SS         69.51     62.66   +6.85  FAIL: optimistic by 6.85 ps
    scan_out        setup  SS             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_out        hold   SS        144.57    144.85   -0.28  pessimistic by 0.28 ps
    reset           setup  SS        147.28    147.76   -0.48  pessimistic by 0.48 ps
    reset           hold   SS         71.56     71.22   +0.34  within tolerance
    s_axis_in       setup  TT        166.31    166.24   +0.07  within tolerance
    s_axis_in       hold   TT         40.04     40.18   -0.14  pessimistic by 0.14 ps
    s_axis_tready   setup  TT        256.82    257.43   -0.61  pessimistic by 0.61 ps
    s_axis_tready   hold   TT         78.22     78.45   -0.23  pessimistic by 0.23 ps
    m_axis_out      setup  TT        202.32    202.84   -0.52  pessimistic by 0.52 ps
    m_axis_out      hold   TT         71.05     71.17   -0.12  pessimistic by 0.12 ps
    m_axis_tready   setup  TT        151.12    146.34   +4.78  FAIL: optimistic by 4.78 ps
    m_axis_tready   hold   TT         51.19     51.34   -0.15  pessimistic by 0.15 ps
    scan_in         setup  TT             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_in         hold   TT         46.46     39.65   +6.81  FAIL: optimistic by 6.81 ps
    scan_out        setup  TT             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_out        hold   TT        102.68    102.85   -0.17  pessimistic by 0.17 ps
    reset           setup  TT        217.16    217.62   -0.46  pessimistic by 0.46 ps
    reset           hold   TT         43.35     43.00   +0.35  within tolerance
    s_axis_in       setup  FF        215.74    215.70   +0.04  within tolerance
    s_axis_in       hold   FF         28.05     28.18   -0.13  pessimistic by 0.13 ps
    s_axis_tready   setup  FF        295.81    296.15   -0.34  pessimistic by 0.34 ps
    s_axis_tready   hold   FF         59.30     59.27   +0.03  within tolerance
    m_axis_out      setup  FF        247.21    247.26   -0.05  pessimistic by 0.05 ps
    m_axis_out      hold   FF         56.14     56.13   +0.01  within tolerance
    m_axis_tready   setup  FF        197.11    193.64   +3.47  FAIL: optimistic by 3.47 ps
    m_axis_tready   hold   FF         34.30     34.37   -0.07  pessimistic by 0.07 ps
    scan_in         setup  FF             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_in         hold   FF         33.81     28.48   +5.33  FAIL: optimistic by 5.33 ps
    scan_out        setup  FF             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_out        hold   FF         78.14     78.21   -0.07  pessimistic by 0.07 ps
    reset           setup  FF        252.67    253.11   -0.44  pessimistic by 0.44 ps
    reset           hold   FF         28.54     28.22   +0.32  within tolerance
    view check FAIL malva_attn: m_axis_tready setup SS: view 65.44 ps, flat 62.08 ps, optimistic by 3.36 ps
    view check FAIL malva_attn: scan_in hold SS: view 69.51 ps, flat 62.66 ps, optimistic by 6.85 ps
    view check FAIL malva_attn: m_axis_tready setup TT: view 151.12 ps, flat 146.34 ps, optimistic by 4.78 ps
    view check FAIL malva_attn: scan_in hold TT: view 46.46 ps, flat 39.65 ps, optimistic by 6.81 ps
    view check FAIL malva_attn: m_axis_tready setup FF: view 197.11 ps, flat 193.64 ps, optimistic by 3.47 ps
    view check FAIL malva_attn: scan_in hold FF: view 33.81 ps, flat 28.48 ps, optimistic by 5.33 ps

View check of the 1.2 views (clean-4, top)::

    view check of malva_attn: slack through the view and flat, in ps; difference = view - flat, tolerance 2.0 ps
    class           check  corner      view      flat    diff  verdict
    s_axis_in       setup  SS         69.14     74.09   -4.95  pessimistic by 4.95 ps
    s_axis_in       hold   SS         55.03     62.21   -7.18  pessimistic by 7.18 ps
    s_axis_tready   setup  SS        186.85    187.26   -0.41  pessimistic by 0.41 ps
    s_axis_tready   hold   SS        110.39    110.73   -0.34  pessimistic by 0.34 ps
    m_axis_out      setup  SS        124.14    124.36   -0.22  pessimistic by 0.22 ps
    m_axis_out      hold   SS         94.98     95.26   -0.28  pessimistic by 0.28 ps
    m_axis_tready   setup  SS         60.44     62.08   -1.64  pessimistic by 1.64 ps
    m_axis_tready   hold   SS         78.46     85.61   -7.15  pessimistic by 7.15 ps
    scan_in         setup  SS             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_in         hold   SS         62.51     62.66   -0.15  pessimistic by 0.15 ps
    scan_out        setup  SS             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_out        hold   SS        144.57    144.85   -0.28  pessimistic by 0.28 ps
    reset           setup  SS        142.28    147.76   -5.48  pessimistic by 5.48 ps
    reset           hold   SS         64.56     71.22   -6.66  pessimistic by 6.66 ps
    s_axis_in       setup  TT        161.31    166.24   -4.93  pessimistic by 4.93 ps
    s_axis_in       hold   TT         33.04     40.18   -7.14  pessimistic by 7.14 ps
    s_axis_tready   setup  TT        256.82    257.43   -0.61  pessimistic by 0.61 ps
    s_axis_tready   hold   TT         78.22     78.45   -0.23  pessimistic by 0.23 ps
    m_axis_out      setup  TT        202.32    202.84   -0.52  pessimistic by 0.52 ps
    m_axis_out      hold   TT         71.05     71.17   -0.12  pessimistic by 0.12 ps
    m_axis_tready   setup  TT        146.12    146.34   -0.22  pessimistic by 0.22 ps
    m_axis_tready   hold   TT         44.19     51.34   -7.15  pessimistic by 7.15 ps
    scan_in         setup  TT             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_in         hold   TT         39.46     39.65   -0.19  pessimistic by 0.19 ps
    scan_out        setup  TT             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_out        hold   TT        102.68    102.85   -0.17  pessimistic by 0.17 ps
    reset           setup  TT        212.16    217.62   -5.46  pessimistic by 5.46 ps
    reset           hold   TT         36.35     43.00   -6.65  pessimistic by 6.65 ps
    s_axis_in       setup  FF        210.74    215.70   -4.96  pessimistic by 4.96 ps
    s_axis_in       hold   FF         21.05     28.18   -7.13  pessimistic by 7.13 ps
    s_axis_tready   setup  FF        295.81    296.15   -0.34  pessimistic by 0.34 ps
    s_axis_tready   hold   FF         59.30     59.27   +0.03  within tolerance
    m_axis_out      setup  FF        247.21    247.26   -0.05  pessimistic by 0.05 ps
    m_axis_out      hold   FF         56.14     56.13   +0.01  within tolerance
    m_axis_tready   setup  FF        192.11    193.64   -1.53  pessimistic by 1.53 ps
    m_axis_tready   hold   FF         27.30     34.37   -7.07  pessimistic by 7.07 ps
    scan_in         setup  FF             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_in         hold   FF         26.81     28.48   -1.67  pessimistic by 1.67 ps
    scan_out        setup  FF             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan_out        hold   FF         78.14     78.21   -0.07  pessimistic by 0.07 ps
    reset           setup  FF        247.67    253.11   -5.44  pessimistic by 5.44 ps
    reset           hold   FF         21.54     28.22   -6.68  pessimistic by 6.68 ps
    view check PASS malva_attn: 42 rows, largest difference +0.03 ps

View check of the tile's views (vc-1 and clean-4; the tile's views of 1.1 and 1.2 are the
same files)::

    view check of malva_tile: slack through the view and flat, in ps; difference = view - flat, tolerance 2.0 ps
    class           check  corner      view      flat    diff  verdict
    broadcast       setup  SS        140.66    143.11   -2.45  pessimistic by 2.45 ps
    broadcast       hold   SS        116.75    116.77   -0.02  pessimistic by 0.02 ps
    control         setup  SS        196.11    195.84   +0.27  within tolerance
    control         hold   SS        131.00    131.30   -0.30  pessimistic by 0.30 ps
    score           setup  SS        125.90    126.37   -0.47  pessimistic by 0.47 ps
    score           hold   SS         58.01     57.78   +0.23  within tolerance
    scan            setup  SS             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan            hold   SS        155.35    155.55   -0.20  pessimistic by 0.20 ps
    broadcast       setup  TT        298.24    300.05   -1.81  pessimistic by 1.81 ps
    broadcast       hold   TT         78.32     78.36   -0.04  pessimistic by 0.04 ps
    control         setup  TT        352.73    352.53   +0.20  within tolerance
    control         hold   TT         82.45     82.77   -0.32  pessimistic by 0.32 ps
    score           setup  TT        293.37    293.82   -0.45  pessimistic by 0.45 ps
    score           hold   TT         38.02     37.63   +0.39  within tolerance
    scan            setup  TT             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan            hold   TT        101.95    102.19   -0.24  pessimistic by 0.24 ps
    broadcast       setup  FF        386.30    387.67   -1.37  pessimistic by 1.37 ps
    broadcast       hold   FF         57.52     57.54   -0.02  pessimistic by 0.02 ps
    control         setup  FF        429.96    429.80   +0.16  within tolerance
    control         hold   FF         53.07     53.32   -0.25  pessimistic by 0.25 ps
    score           setup  FF        388.42    388.83   -0.41  pessimistic by 0.41 ps
    score           hold   FF         24.39     24.04   +0.35  within tolerance
    scan            setup  FF             -         -       -  not timed: false path for setup in the functional mode, timed in the shift mode
    scan            hold   FF         72.91     73.12   -0.21  pessimistic by 0.21 ps
    view check PASS malva_tile: 24 rows, largest difference +0.39 ps

4. Hold at the tile boundary and the input skid
-----------------------------------------------

The tile's views were not optimistic, so the top's hold repair already saw the boundary
as it is, and the top was not rebuilt. Flat timing with the joined extraction gives the
worst hold of the score class +24.04 ps at FF and +57.78 ps at SS, against +24.39 and
+58.01 ps through the views; no hold buffer of the top sits on a net at a tile pin, and
none was added. The setup of the same class is +126.37 ps at SS flat (+125.90 ps through
the view), unchanged. Over the whole top, flat hold is +7.4 ps at FF (``s_axis_tvalid``
into ``u_input_skid.spare_valid``) and +21.0 ps at SS, above the 6 ps that the top's hold
repair aims at; the sign-off's hold is in the table below.

The input skid keeps its 466 hold buffers. Neither the views of the tile nor the top's
tree changed, so its spare register still hangs on a branch about 30 ps later than its
head register, and no change was tried.

5. Before and after
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (clean-3)
     - release 1.2 (clean-4)
   * - setup at SS, sign-off
     - tile +21.9 ps, top +38.6 ps
     - tile +21.9 ps, top +38.6 ps
   * - hold at FF, sign-off
     - tile +8.3 ps, top +6.3 ps
     - tile +8.3 ps, top +6.3 ps
   * - flat setup at SS
     - +16.1 ps
     - +16.1 ps
   * - flat hold at SS and FF
     - +12.8 ps, +0.1 ps (two extractions)
     - +21.0 ps, +7.4 ps (boundary nets joined)
   * - tile score outputs, hold at FF through the view and flat
     - +24.39 ps, +2.19 ps
     - +24.39 ps, +24.04 ps
   * - largest view-over-flat difference
     - tile +0.39 ps, top +6.85 ps (``scan_in`` hold at SS)
     - tile +0.39 ps, top +0.03 ps
   * - clock skew, flat, SS and FF
     - 83.1 ps, 43.9 ps
     - 83.1 ps, 43.9 ps
   * - hold buffers at the top
     - 1,662, of which 466 at the input skid, none on a net at a tile pin
     - the same layout
   * - cells and taps (floorplan check), utilization
     - tile 35,339, 67.99%; top 85,038, 62.10%
     - the same layout
   * - static IR drop, sign-off
     - tile 0.36%, top 1.62%
     - tile 0.36%, top 1.62%
   * - workload power at FF
     - tile 22.0 mW, top 324.0 mW
     - tile 22.0 mW, top 324.0 mW
   * - SLVT share
     - tile 24.4%, top 24.6% of all cells
     - tile 25.2%, top 30.6% of logic cells (24.4%, 24.6% of all)

Release 1.2's flat figures are those of the same layouts as 1.1, timed with the joined
extraction and the top's own port reference; the 1.1 column gives them as release 1.1's
flat timing read them.

6. Clean checkout
-----------------

clean-4 ran ``make signoff`` with ``--release`` in 3,229 s on 15 cores. Lines of its log::

    SIGNOFF PASS malva_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    scan shift: 4 passed, 0 failed
    scan shift: 40 passed, 0 failed
    PASS setup ss: WNS 16.1 ps, TNS 0.0 ps
    PASS hold ss: WNS 21.0 ps, TNS 0.0 ps
    PASS hold ff: WNS 7.4 ps, TNS 0.0 ps
    PASS clock skew at ss: 83.1 ps across 69675 sinks (limit 120 ps), ...
    view check PASS malva_tile: 24 rows, largest difference +0.39 ps
    view check PASS malva_attn: 42 rows, largest difference +0.03 ps
    reset sim PASS: 1914 cycles after reset checked, 144 beats
    PASS  drc          3 of 3 items passed, 2174 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2283 s
            note: not a full proof: 307 of 48316 compare points rest on 20000 random cycles (...)
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS malva_attn: 32 passed; not applicable: frozen, antenna
    PASS malva_attn SLVT share: 30.6% of 68293 logic cells (20902 SLVT) in build/malva_attn/final.def, limit 32%; 24.6% of all 85038 cells with taps
    targets: 12 passed, 0 open (listed), 0 failed, 0 not run

The GDS and final DEFs of both levels are byte for byte those of clean-3, so no new DRC
draw was run; drc-3 (``--seed 2``) drew the same GDS. The hand-offs took 520 s
(tile) and 674 s (top), each with its view check on the handed-off views, and
their constraints time the hand-off netlists as the flow's do. ci-4 passed in 743 s,
with the top's two equivalence proofs EQUIVALENT and no compare point left open
(5,423 compared from the RTL to the synthesized netlist, 34,893 from there to the last
netlist).

7. What was not checked or stays open
-------------------------------------

* The top's views are up to 7.2 ps pessimistic on inputs whose wire is short, because
  the margins cover every input alike.
* The cause of the 3.45 ps in the ``m_axis_tready`` setup table lies in the layout tool's
  model writer, which the project does not change; the margin stands in for it.
* The view check times the functional mode only. The shift mode's port budgets (4 ns)
  are not compared.
* The joined extraction counts the tile's couplings to its other nets to ground.
* The input skid keeps 466 hold buffers (section 4).
