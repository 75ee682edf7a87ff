if {[info exists ::env(TILE_DIR)]} {
  set tile_dir $::env(TILE_DIR)
} else {
  set tile_dir build/malva_tile
}
set macro_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef $tile_dir/malva_tile.lef]
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]
set macro_libs [list \
  ss [concat $sram_libs $tile_dir/malva_tile_SS.lib] \
  ff [concat $sram_libs $tile_dir/malva_tile_FF.lib]]

# floorplan
# At 62% the top cells, the SRAMs and eight tiles at 75.06 x 100.44 um need about
# 152,000 um2 of core, so a core of 10,220 sites by 1,020 rows (551.88 x 275.40 um) gives
# a die of 552.96 x 276.48 um, exactly 2:1. The tiles keep their rows at y 32.4 and
# 144.72 um, and the width beyond them goes to the collector strip.
set core_margin 0.54
set core_sites 10220
set core_rows 1020
set pin_layers {M4 M5}
set pin_sides {
  left {clk rst_n s_axis_* scan_en scan_in*}
  right {m_axis_* scan_out*}
}
set tap_distance 25
set macro_halo 2

# Each macro is found by a pattern of its instance name and placed by its lower-left
# corner. SRAM rows lie on the M4 track grid (0.048 um) so that their pins are on track,
# and tiles on a grid of 0.432 x 2.16 um, which is both the placement grid and the M4 and
# M5 track grid in R0 and MX. A 256x128 macro flipped upright (MX, R180) needs a row
# 0.024 um off the track grid, since its pins then count from its top edge.
# The 256x128 macros stand back to back in three columns along the north and south
# edges, so that four pin channels of 12 um run between and beside the columns from edge
# to edge: the west channel beside the west strip, two channels into the datapath and the
# east channel beside the tiles. Bank A fills the first two columns of the north row, bank
# B those of the south row, and the rotation tables the third column of each. Every
# macro reads out at the end nearest the middle band: the north row stands in R0 and MY,
# the south row flipped. In the middle band the query macros stand under the first column
# with their pins on the first datapath channel, and the gain macros under the third with
# their pins on the second, so that the datapath fills the middle of the second column
# and both channels. Each stack leaves a 9.7 um gap level with the tiles' central
# channel, a straight path from the west strip through the datapath to the broadcast.
set macro_slots {
  *u_bank_a_0*    {45.000 191.904 R0}
  *u_bank_a_1*    {63.720 191.904 MY}
  *u_bank_a_2*    {92.440 191.904 R0}
  *u_bank_a_3*    {111.160 191.904 MY}
  *u_rotation_0*  {139.880 191.904 R0}
  *u_rotation_1*  {158.600 191.904 MY}
  *u_bank_b_0*    {45.000 0.552 MX}
  *u_bank_b_1*    {63.720 0.552 R180}
  *u_bank_b_2*    {92.440 0.552 MX}
  *u_bank_b_3*    {111.160 0.552 R180}
  *u_rotation_2*  {139.880 0.552 MX}
  *u_rotation_3*  {158.600 0.552 R180}
  *u_query_1*     {46.095 143.088 MY}
  *u_query_0*     {46.095 86.592 MY}
  *u_query_gain*  {140.975 143.088 R0}
  *u_key_gain*    {140.975 86.592 R0}
  u_tile_0        {187.488 144.720 R0}
  u_tile_1        {270.432 144.720 R0}
  u_tile_2        {353.376 144.720 R0}
  u_tile_3        {436.320 144.720 R0}
  u_tile_4        {187.488 32.400 MX}
  u_tile_5        {270.432 32.400 MX}
  u_tile_6        {353.376 32.400 MX}
  u_tile_7        {436.320 32.400 MX}
}

# power grid
# M8 and M9 carry each rail from bumps 50 um apart. M7 appears only as narrow straps over
# the tiles, which join their M6 pins to M8, so the core reaches M8 by stacked vias from M5.
# M8 keeps to the gaps between the M6 pairs (5.4 um pitch), or the stacks would short to
# them. V6 and V8 take wider cut pitches than the default arrays, which break the spacing
# rules of the kit. The M5 straps are twice as dense as the tile's, because the rails
# reach M8 only through them. A stack under a full M8 strap would leave M6 pads 1.57 um
# tall, over the 0.64 um that the kit allows across M6, so each stack takes at most
# seven rows of cuts (0.53 um). The M8 offset puts a VSS and a VDD strap inside the
# 9.7 um gaps of the middle-band stacks (centered at y 135.01 and 140.41 um), whose rows
# are fed from nowhere else, and keeps every M8 strap off the ends of the M7 straps over
# the tiles, 1 um beyond each tile row's edge. An M8 strap across such an end put V7
# arrays against it (M7.S.1, V7.S.1-2-3).
set pdn_pin_layers {M9}
set pdn_rails {M1 M2}
set pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M8 {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.87}
  M9 {-width 1.6 -spacing 10.9 -pitch 25 -offset 11.7}
}
set pdn_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
  {M5 M8} {-cut_pitch {0.34 0.08} -max_rows 7}
  {M8 M9} {-cut_pitch 0.114}
}

# The core grid stops 1 um from each macro, inside its 2 um placement halo, so that the
# rails of the rows beside it still meet the core straps. At the tiles this also keeps
# the core M5 straps off their pins and the core M5 to M8 stacks off the tile M7 to M8
# vias, where an M8 strap crosses a tile edge.
set pdn_macro_grids {
  tiles {-cells malva_tile -halo {1 1 1 1}} {
    {M6 M7} {-cut_pitch {0.34 0.08}}
    {M7 M8} {}
  }
  srams {-cells {fakeram_256x128 fakeram7_64x256} -halo {1 1 1 1}} {
    {M4 M5} {}
    {M5 M6} {}
    {M5 M8} {-cut_pitch {0.34 0.08} -max_rows 7}
  }
}
set pdn_macro_straps {
  tiles M7 {-width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7}
  srams M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
}

# bumps for each rail, 50 um apart, with a 16 um pad over the M9 straps
set bump_pitch 50
set bump_pad 16

# placement
# The input skid, parser and row statistics fill the west strip, and the collector and
# output skid the strip east of the tiles, each with its own stall register. The stall
# register of the east pins goes east with them.
set placement_regions {
  west_strip {0.54 0.54 33.00 275.94} {
    u_input_skid.* u_parser.* u_row_stats.* u_stall_parser.*
  }
  east_strip {513.42 0.54 552.42 275.94} {
    u_collector.* u_output_skid.* u_stall_port.* u_stall_collector.*
  }
}
set global_placement_options {-timing_driven}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set setup_margin 20

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 6

# routing
# Hold repair on global routes found the input skid's ports short of the margin and
# added 1,347 buffers, which left those paths +68 ps of hold at FF once extracted and cost
# them setup. Hold is repaired after the tree and on extracted wires only.
set global_route_hold_repair 0

# SRAM clock pins hang on the register tree 40 ps early, the middle of the 0 to 60 ps
# that their input hold and read paths allow. The feed of each is chosen by a delay
# model measured at SS: 53 ps for the BUFx8 into the 25 fF clock pin and 0.12 ps for
# each um of wire to it. Distance costs 0.2 ps a um, to keep those wires short.
set sram_masters {fakeram_256x128 fakeram7_64x256}
set sram_clock_pin clk
set sram_clock_lead 40
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_delay 53
set sram_wire_delay 0.12
set sram_distance_cost 0.2

# scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chain_bits {32 33 34 35 36 37 38 39}
set scan_cluster_size 10
set scan_chain_limit 2500

set scan_hop_limit 25

# targets for the floorplan check
set aspect_ratio_target 2.0
set utilization_target 62
# The target is read to the nearest point. Routing adds 0.3 points of cells to the placed
# top (release 1.0 read 60.2% placed and 60.5% routed), taken as 0.4 here.
set utilization_tolerance 0.5
set placed_utilization_growth 0.4
set top_signal_layer M7
set tile_master malva_tile
set tile_channel_limit 12
set sram_channel_least 12
