set tile_dir build/malva_tile
set macro_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef $tile_dir/malva_tile.lef]
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]
set macro_libs [list \
  ss [concat $sram_libs $tile_dir/malva_tile_SS.lib] \
  ff [concat $sram_libs $tile_dir/malva_tile_FF.lib]]

# floorplan
set core_margin 0.54
set core_sites 9794
set core_rows 977
set pin_layers {M4 M5}
set pin_sides {
  left {clk rst_n s_axis_* scan_en scan_in*}
  right {m_axis_* scan_out*}
}
set tap_distance 25
set macro_halo 2

# Macro slots are lower-left corners, filled in name order for each master. Every y is a
# multiple of the M4 pitch, so the macros' M4 pins and the tiles' pins stay on track.
# The operand banks A and B take the first two pairs of the north and south rows and the
# rotation tables the third, each pair facing a 12 um channel. The query macros stack at
# the west end of the middle band and the gain macros at its east end, pins inward.
set macro_slots {
  fakeram_256x128 {
    35.00 180.288 MY   63.72 180.288 R0   87.28 180.288 MY   116.00 180.288 R0
    35.00   0.576 MY   63.72   0.576 R0   87.28   0.576 MY   116.00   0.576 R0
    139.56 180.288 MY  168.28 180.288 R0  139.56   0.576 MY  168.28   0.576 R0
  }
  fakeram7_64x256 {
    35.00 132.432 MY   35.00 85.104 MY   151.75 132.432 R0   151.75 85.104 R0
  }
  malva_tile {
    190.032 138.432 R0   273.648 138.432 R0   357.264 138.432 R0   440.928 138.432 R0
    190.032  25.968 MX   273.648  25.968 MX   357.264  25.968 MX   440.928  25.968 MX
  }
}

# power grid
# M8 and M9 carry each rail from bumps 50 um apart. M7 appears only as narrow straps
# over the tiles, which join their M6 pins to M8.
set pdn_pin_layers {M9}
set pdn_rails {M1 M2}
set pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M8 {-width 1.6 -spacing 23.4 -pitch 50 -offset 12.5}
  M9 {-width 1.6 -spacing 23.4 -pitch 50 -offset 12.5}
}
set pdn_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
  {M6 M8} {}
  {M8 M9} {-cut_pitch 0.114}
}
set pdn_macro_grids {
  tiles {-cells malva_tile -halo {0 0 0 0}} {
    {M6 M7} {-cut_pitch 0.078}
    {M7 M8} {}
  }
  srams {-cells {fakeram_256x128 fakeram7_64x256} -halo {2 2 2 2}} {
    {M4 M5} {}
    {M5 M6} {}
  }
}
set pdn_macro_straps {
  tiles M7 {-width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7}
}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set setup_margin 0

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 6

# scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chain_bits {32 33 34 35 36 37 38 39}
set scan_cluster_size 10
set scan_chain_limit 2500

# targets for the floorplan check
set utilization_target 62
set utilization_tolerance 4
set top_signal_layer M7
