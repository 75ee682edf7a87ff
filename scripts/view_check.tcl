# One side of the view check: a level's boundary timed through a hardened block's timing
# view, or the same boundary timed flat, at one corner a session.
#
#   VIEW_CHECK_BLOCK   malva_tile: the tile's views inside the top, by class of the tile's pins
#                      malva_attn: the top's views inside a wrapper, by group of the top's ports
#   VIEW_CHECK_SIDE    view or flat
#   VIEW_CHECK_CORNER  SS, TT or FF
#   VIEW_CHECK_LIB     the block's timing view at that corner (view side)
#   VIEW_CHECK_SPEF    the top's parasitics with the boundary nets joined (flat side)
#   VIEW_CHECK_CHIP_SPEF  the same, written as the wrapper's instance (wrapper, flat side)
#   VIEW_CHECK_LATENCY file with the external registers' clock latency (wrapper only;
#                      the flat side writes it, the view side reads it)
#   VIEW_CHECK_OUT     figures, one line a class and check
#
# Both sides read the same netlists, parasitics and constraints; only the block differs.

set block $::env(VIEW_CHECK_BLOCK)
set side $::env(VIEW_CHECK_SIDE)
set view $::env(VIEW_CHECK_CORNER)
set out_file $::env(VIEW_CHECK_OUT)
set ::env(LEVEL) malva_attn
set ::env(BUILD_DIR) $::env(VIEW_CHECK_TOP_BUILD)
source flow/settings/common.tcl
source flow/settings/malva_attn.tcl
set check_dir $::env(VIEW_CHECK_TOP_CHECKS)
set tile_check_dir $::env(VIEW_CHECK_TILE_CHECKS)

if {$side ni {view flat} || $view ni {SS TT FF} || $block ni {malva_tile malva_attn}} {
  puts "view check FAIL: side $side, corner $view, block $block"
  exit 1
}

# kit libraries of the corner
set corner [string tolower $view]
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${view}_nldm_220122.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${view}_nldm_220123.lib

# netlists
# The SRAMs have one view for every corner. The wrapper's view side has no SRAM, since
# they are inside the top's view.
set wrapper [expr {$block eq "malva_attn"}]
set prefix [expr {$wrapper ? "u_attn/" : ""}]
if {$side eq "view"} {
  read_liberty -corner $corner $::env(VIEW_CHECK_LIB)
}
if {$side eq "flat" || !$wrapper} {
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
if {$side eq "flat"} {
  read_verilog $tile_check_dir/netlist.v
}
if {$side eq "flat" || !$wrapper} {
  read_verilog $check_dir/netlist.v
}
if {$wrapper} {
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design malva_chip
} else {
  link_design malva_attn
}
set tiles {}
if {$side eq "flat" || !$wrapper} {
  set tiles [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == malva_tile" *] {get_full_name $cell}]]
  if {[llength $tiles] != 8} {
    puts "view check FAIL: [llength $tiles] tile copies found"
    exit 1
  }
}

# parasitics
# Flat, each tile copy takes the tile's extraction under its own path, and the top the
# extraction with every boundary net joined to the tile's side of it.
proc annotate {} {
  global side wrapper tiles prefix
  if {$side eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile $::tile_dir/final.spef
    }
    set spef $::env(VIEW_CHECK_SPEF)
  } elseif {!$wrapper} {
    set spef $::build_dir/final.spef
  } else {
    return
  }
  if {$wrapper} {
    # the top as the wrapper's instance, with its port nets named as the wrapper's nets
    read_spef $::env(VIEW_CHECK_CHIP_SPEF)
  } else {
    read_spef $spef
  }
}
# The top's constraints measure the clock arrival, so the view side reads the extraction
# before them too, as the sign-off does. The flat side reads it once, after them.
if {!$wrapper && $side eq "view"} {
  annotate
}

# constraints
set ::clock_tree_built 1
if {!$wrapper} {
  # the top as it is signed off
  # The port budgets count from the register nearest the mean clock arrival. Flat, the
  # tiles' registers would join that mean and move the reference, so the flat side takes
  # the register that the view side, as the sign-off, chose.
  set reference_file $::env(VIEW_CHECK_REFERENCE)
  if {$side eq "view"} {
    read_sdc constraints/malva_attn.func.sdc
    set file [open $reference_file w]
    puts $file [get_full_name [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]]
    close $file
  } else {
    set file [open $reference_file]
    set reference [string trim [read $file]]
    close $file
    set file [open constraints/malva_attn.func.sdc]
    set text [read $file]
    close $file
    set count [regsub -line {^set outside \[at_mean_arrival clk\]$} $text \
      "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]" text]
    if {$count != 1} {
      puts "view check FAIL: the port budgets' reference was not found in the constraints"
      exit 1
    }
    set flat_sdc [file rootname $out_file].sdc
    set file [open $flat_sdc w]
    puts -nonewline $file $text
    close $file
    read_sdc $flat_sdc
  }
  puts "port budgets count from [get_full_name [lindex $::outside end]]"
  set_propagated_clock [all_clocks]
} else {
  # the chip: one clock into the top's clock port, and the specification's budgets against
  # external registers clocked at the top's mean register latency, as the top's own
  # constraints count them
  create_clock -name clk -period 740 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup 25 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_case_analysis 0 [get_ports scan_en]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
  if {$side eq "flat"} {
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
  }
}
annotate

if {$wrapper} {
  set latency_file $::env(VIEW_CHECK_LATENCY)
  if {$side eq "flat"} {
    # mean clock arrival at the top's own registers, midway between early and late
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      set inst [get_full_name [$pin instance]]
      if {[get_property [$pin instance] is_macro] || [string match "u_attn/u_tile_*" $inst]} {
        continue
      }
      if {[string match "*u_icg*" $inst]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    if {![llength $times]} {
      puts "view check FAIL: no register arrival read at the top"
      exit 1
    }
    set latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [llength $times]
    set file [open $latency_file w]
    puts $file [format "%.3f %d" $latency [llength $times]]
    close $file
  } else {
    set file [open $latency_file]
    lassign [read $file] latency count
    close $file
  }
  puts [format "external registers at %.1f ps, the mean of %d register arrivals of the top" $latency $count]
  create_clock -name chip_io -period 740
  set_clock_latency $latency [get_clocks chip_io]
  set_clock_uncertainty -setup 25 [get_clocks chip_io]
  set_clock_uncertainty -hold 8 [get_clocks chip_io]
  set ready [get_ports m_axis_tready]
  set inputs [delete_from_list [all_inputs -no_clocks] $ready]
  set_input_delay -clock chip_io -max 330 $inputs
  set_input_delay -clock chip_io -min 0 $inputs
  set_input_delay -clock chip_io -max 370 $ready
  set_input_delay -clock chip_io -min 0 $ready
  set_output_delay -clock chip_io -max 300 [all_outputs]
  set_output_delay -clock chip_io -min 0 [all_outputs]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# classes of the boundary: {name {-through pins | -from ports | -to ports}}
if {!$wrapper} {
  set classes {}
  foreach {name patterns} {
    broadcast {bcast_data* stall}
    control {bcast_valid bcast_query bcast_row* bcast_chunk* rst_n}
    score {score_valid score_data*}
    scan {scan_in* scan_out*}
  } {
    set pins {}
    foreach tile $tiles {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $tile/$pattern]
      }
    }
    lappend classes $name [list -through $pins]
  }
} else {
  set classes [list \
    s_axis_in [list -from [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]] \
    s_axis_tready [list -to [get_ports s_axis_tready]] \
    m_axis_out [list -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]] \
    m_axis_tready [list -from [get_ports m_axis_tready]] \
    scan_in [list -from [get_ports scan_in*]] \
    scan_out [list -to [get_ports scan_out*]] \
    reset [list -from [get_ports rst_n]]]
}

# worst setup and hold of each class
set out [open $out_file w]
foreach {name select} $classes {
  if {[llength [lindex $select 1]] == 0} {
    puts "view check FAIL: class $name has no pins"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$select -path_delay $delay -group_path_count 1]
    set path [lindex $paths 0]
    if {$path eq "" || [get_property $path slack] eq "" || abs([get_property $path slack]) > 1e20} {
      puts $out [format "%s %s %s none" $name $check $view]
      continue
    }
    puts $out [format "%s %s %s %.2f %s %s" $name $check $view [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out

# the worst hold path of each class, arc by arc
foreach {name select} $classes {
  puts "class $name"
  report_checks {*}$select -path_delay min -format full_clock_expanded -digits 2 -fields {slew cap}
}
puts "view check side done"
