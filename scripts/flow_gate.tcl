source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

set layout $::env(GATE_DEF)
set routed [string match *final.def $layout]

# pending rows of this level
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc listed {check} {
  foreach key $::pending {
    if {[string match $key $::level:$check] || [string match $key $::level:$check:*]} {
      return 1
    }
  }
  return 0
}

set failures 0
proc verdict {check passed text} {
  if {$passed} {
    puts "gate $check: PASS $text"
  } elseif {[listed $check]} {
    puts "gate $check: OPEN $text (listed in signoff/pending)"
  } else {
    puts "gate $check: FAIL $text"
    incr ::failures
  }
}

read_lefs
read_libraries
read_def $layout
set ::clock_tree_built $routed
read_sdc constraints/$level.func.sdc
set_parasitics
if {$routed && [file exists $build_dir/final.spef]} {
  read_spef $build_dir/final.spef
}
set block [ord::get_db_block]

# constraints
with_output_to_variable report { check_setup -unconstrained_endpoints }
set endpoints 0
regexp {There are (\d+) unconstrained endpoints} $report -> endpoints
verdict constrained [expr {$endpoints == 0}] "$endpoints unconstrained endpoints"

# macros and cells
set placement [catch {check_placement -verbose} message]
verdict placement [expr {$placement == 0}] [expr {$placement ? [lindex [split $message \n] 0] : "legal"}]

# supplies
foreach net {VDD VSS} {
  set grid [catch {check_power_grid -net $net} message]
  verdict grid/$net [expr {$grid == 0}] [expr {$grid ? [lindex [split $message \n] 0] : "connected"}]
}

# signal nets without wires
if {$routed} {
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  verdict routing/unrouted [expr {$open == 0}] "$open signal nets without wires"
}

# setup and hold over both corners
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
verdict slack/setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps" $setup]
if {$routed} {
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  verdict slack/hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
}

puts "gate $level: $failures failures"
exit [expr {$failures > 0}]
