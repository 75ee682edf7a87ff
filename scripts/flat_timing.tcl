source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

set check_dir $::env(CHECK_DIR)

# libraries of both corners, with the SRAMs but not the tile's own views
if {[info exists sram_libs]} {
  set macro_libs [list ss $sram_libs ff $sram_libs]
}
read_libraries

# netlists and parasitics
# The top is read with its hierarchy so that each tile copy takes the tile's extraction
# under its own instance path.
set tiles {}
if {[info exists tile_master]} {
  read_verilog $::env(TILE_CHECK_DIR)/netlist.v
}
read_verilog $check_dir/netlist.v
link_design $top
if {[info exists tile_master]} {
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_master" *] {get_full_name $cell}]]
}

# The top's parasitics are read with every net that crosses a tile's edge joined to the
# tile's side of it (scripts/flat_spef.py). Read as two extractions, such a net kept only
# the top's side, and a driver inside the tile lost the wire and pins outside it.
set spef $build_dir/final.spef
set routed [file exists $spef]
if {$routed && [info exists tile_master]} {
  set spef $check_dir/flat.spef
  if {![file exists $spef]} {
    puts "FAIL: $spef is missing"
    exit 1
  }
}
proc annotate {} {
  foreach tile $::tiles {
    read_spef -path $tile $::tile_dir/final.spef
  }
  if {$::routed} {
    read_spef $::spef
  }
}
annotate

# constraints of the functional mode
# Before the level is routed it has no clock tree either, so the clock stays ideal, every
# tile included, and skew is not measured.
set ::clock_tree_built $routed
set sdc constraints/$level.func.sdc

# port budgets from the top's own registers
# The constraints count the budgets from the register nearest the mean clock arrival. Flat,
# the tiles' registers would join that mean and move the reference away from the one that
# the sign-off, which sees each tile as a block, takes.
proc top_port_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [lindex [split [get_full_name $pin] /] 0] in $::tiles} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    foreach corner {ss ff} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set times $corner [get_full_name $pin] [expr {($early + $late) / 2}]
      }
    }
  }
  set gaps {}
  dict for {corner pins} $times {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin gap} $gaps {list [tcl::mathfunc::max {*}$gap] $pin}]]]
  set reference [lindex $ranked 0 1]
  puts "port budgets count from $reference"
  return [list -clock $clock -reference_pin [get_pins $reference]]
}
if {$routed && [llength $tiles]} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regsub -line {^set outside \[at_mean_arrival clk\]$} $text {set outside [top_port_reference clk]} text] != 1} {
    puts "FAIL: the port budgets' reference was not found in $sdc"
    exit 1
  }
  set sdc $check_dir/flat_timing.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  puts "note: $spef is missing, so the wires of $top are not annotated and the clock is ideal"
}

# slack
set failures 0
foreach {corner side} {ss max ss min ff min} {
  set worst [worst_slack -$side -corner $corner]
  set total [total_negative_slack -$side -corner $corner]
  set name [dict get {max setup min hold} $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $name $corner $worst $total]
  if {$worst < 0} {
    incr failures
  }
}
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1
report_checks -path_delay min -corner ss -format full_clock_expanded -digits 1

if {!$routed} {
  puts "flat timing: $failures failures, clock skew not measured"
  exit [expr {$failures > 0}]
}

# clock sinks by group
set groups {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
    dict lappend groups "tile registers" $pin
  } else {
    dict lappend groups "$top registers" $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend groups "SRAM clock pins" $pin
    }
  }
}

# arrival of the rising edge at each sink, midway between early and late
set skew_limit 120
foreach corner {ss ff} {
  set every {}
  dict for {group pins} $groups {
    set times {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    if {![llength $times]} {
      continue
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock arrival at %s, %s: %d sinks, %.1f to %.1f ps, mean %.1f ps" \
      $corner $group [llength $times] [lindex $times 0] [lindex $times end] $mean]
    lappend every {*}$times
  }
  set every [lsort -real $every]
  set skew [expr {[lindex $every end] - [lindex $every 0]}]
  set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set verdict [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
  puts [format "%s clock skew at %s: %.1f ps across %d sinks (limit %d ps), insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $verdict $corner $skew [llength $every] $skew_limit [lindex $every 0] [lindex $every end] $mean]
  if {$skew > $skew_limit} {
    incr failures
  }
}

if {$failures} {
  puts "flat timing: $failures failures"
  exit 1
}
puts "flat timing: passed"
