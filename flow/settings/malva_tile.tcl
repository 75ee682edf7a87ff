set macro_lefs {}
set macro_libs {ss {} ff {}}

# floorplan
# The routed tile holds 4,991 um2 of cells and taps, so a core of 1,370 sites by 368 rows
# (73.98 x 99.36 um) puts the final utilization at the specification's 68%. The width
# moves in steps of 16 sites (0.864 um, two steps of the top's placement grid) and the
# height stays, so the tiles keep their track alignment in the array.
set core_margin 0.54
set core_sites 1370
set core_rows 368
set pin_layers {M4 M5}
set pin_sides {
  bottom {clk rst_n tile_id* stall bcast_* scan_en}
  top {score_*}
  left {scan_in*}
  right {scan_out*}
}
set tap_distance 25
set macro_slots {}
set macro_halo 2

# power grid
set pdn_pin_layers {M6}
set pdn_rails {M1 M2}
set pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set pdn_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
}
set pdn_macro_grids {}
set pdn_macro_straps {}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.75
set setup_margin 0

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 6
set global_route_hold_repair 1

# scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chain_bits {0 1 2 3}
set scan_cluster_size 10
set scan_chain_limit 2500

set scan_hop_limit 25

# targets for the floorplan check
set utilization_target 68
# The target is read to the nearest point. Routing adds 2.1 points of cells to the placed
# tile (65.9% placed, 68.0% routed; release 1.0 read 65.2% and 67.1%).
set utilization_tolerance 0.5
set placed_utilization_growth 2.1
set top_signal_layer M6
