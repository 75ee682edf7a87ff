Top, clock tree to routed sign-off checks
=========================================

The top was rebuilt from its floorplan on the views of the routed tile at 68% (run
tile-3), then taken through the clock tree, routing, repair on extracted wires and fill.
Two changes to the clock tree stage decided the result. The placement regions that keep
the parser, row statistics and collector at their edges are removed before the tree, so
that tree and repair buffers can sit beside their registers instead of outside the
fences. The SRAM clock pins leave the clock net until the tree stands and are then hung
on the register tree, which keeps them off a macro tree of their own.

Figures of the routed database, from the sign-off's own runs and the project's checks:

::

    layout      placed_cells 100758  cell_area_um2 12812.7  utilisation_pct 62.98
                router_violations 0  wire_length_um 993705
    power, ir   power_mw 152.1 (macro 105.2)  ir_drop_pct 1.397  ir_drop_mv 10.76
    slack       36 of 36 items passed;  electrical 13 of 13;  clocks 10 of 10
    flat        setup ss WNS 13.6 ps;  hold ss 18.7 ps, ff 6.9 ps
                clock skew at ss: 75.1 ps across 69675 sinks (limit 120 ps),
                insertion delay 445.3 to 520.5 ps
    gate        worst setup slack 23.0 ps, worst hold slack 6.3 ps, 0 unrouted nets

The IR drop of 1.40% at the top and 0.45% in the tile sum to 1.85%, inside the 3% of the
specification, with the grid fed at five points under each 16 um bump, 50 um apart for
each rail. An earlier estimate of 6.3% had used default switching activity and 60 mW a
tile; the workload gives 21.9 mW a tile.

The whole sign-off of the top was started on this database and had reached the
crossings check, which failed on the 32 tile chain inputs: the func SDC lifts the setup
check of ``scan_in``, so they read as asynchronous. They are now listed as static in the
func mode. The rest of that run (DRC, LVS, equivalence, gate-level simulation, mutants
at the top, levels) had not finished at this commit.
