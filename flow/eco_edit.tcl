source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

# routed and filled database of the frozen release
read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
run_hook load
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
global_route -start_incremental

# score register of the collector, one flop a bit
# The register is built from groups of 64 flops, so bit 64g+k is slice k of group g.
# Lane l (32 bits) holds row l mod R of tile l div R.
set flops {}
foreach cell [get_cells u_collector.u_scores.g_group*slice_q*] {
  set name [get_full_name $cell]
  if {![regexp {^u_collector\.u_scores\.g_group\[(\d+)\]\.slice_q\[(\d+)\]} $name -> group slice]} {
    error "unexpected score register name $name"
  }
  dict set flops [expr {64 * $group + $slice}] [$block findInst $name]
}
set lanes [expr {[dict size $flops] / 32}]
set rows [expr {$lanes / 8}]
if {[dict size $flops] != 32 * $lanes || $lanes != 8 * $rows || $rows < 1} {
  error "found [dict size $flops] flops of the score register, not 32 for each row of eight tiles"
}

# each flop's data comes from its tile pin through buffers and inverters
# The scan flops have only QN, so QN holds the complement of the score bit only when the
# inversions on the way from the tile are even.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc tile_source {flop} {
  set net [[$flop findITerm D] getNet]
  set inversions 0
  for {set step 0} {$step < 8} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      return [list [$inst getName] [$driver getMTerm] $inversions]
    }
    if {![regexp {^(?:CK)?(INV|BUF|HB)} $master -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  error "no path of buffers and inverters from a tile pin to [$flop getName]"
}
dict for {bit flop} $flops {
  lassign [tile_source $flop] tile mterm inversions
  set lane [expr {$bit / 32}]
  set expected [format "score_data\[%d\]" [expr {32 * ($lane % $rows) + $bit % 32}]]
  if {![string match "*u_tile_[expr {$lane / $rows}]*" $tile] || [$mterm getName] ne $expected
      || $inversions % 2} {
    error "[$flop getName] takes [$mterm getName] of $tile with $inversions inversions, not $expected"
  }
}

# the score's own loads of each flop, beside the scan chain
# A load feeds only the chain when it is a scan input, or a buffer or inverter whose
# loads feed only the chain (hold buffers on the chain).
proc chain_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(?:CK)?(INV|BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      foreach load [[$term getNet] getITerms] {
        if {$load ne $term && ![chain_only $load]} {
          return 0
        }
      }
    }
  }
  return 1
}
set score_loads {}
dict for {bit flop} $flops {
  set loads {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm getInst] ne $flop && ![chain_only $iterm]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] && $bit % 32 <= 23} {
    error "[$flop getName] has no load beside the scan chain"
  }
  dict set score_loads $bit $loads
}

# new cells and nets
set prefix u_collector.u_saturate
set new_cells {}
proc add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $::prefix.u_$name]
  if {$inst eq "NULL"} {
    error "cell $::prefix.u_$name was not made"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
}
proc add_net {name} {
  set net [odb::dbNet_create $::block $::prefix.$name]
  if {$net eq "NULL"} {
    error "net $::prefix.$name was not made"
  }
  return $net
}

# saturation of each score lane
# An infinite score (exponent all ones, fraction zero) becomes the largest finite value of
# its sign: the exponent's lowest bit is cleared and every fraction bit is set. The flops
# give the complement, so each fraction bit's last gate is an AND-OR-invert of the three
# halves of the infinity test and the bit itself. That test is built once for each group of
# the lane's flops by position.
set copies 3
set moved_loads 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set base [expr {32 * $lane}]
  set lane_name lane_$lane
  set qn {}
  for {set i 0} {$i < 32} {incr i} {
    lappend qn [[[dict get $flops [expr {$base + $i}]] findITerm QN] getNet]
  }

  # fraction bits set, in groups
  set nonzero_nets {}
  foreach group {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14 15} {16 17 18 19} {20 21 22}} {
    set index [llength $nonzero_nets]
    set net [add_net ${lane_name}_fraction_nonzero_$index]
    lappend nonzero_nets $net
    set pins [dict create Y $net]
    foreach bit $group pin {A B C D} {
      if {$bit ne ""} {
        dict set pins $pin [lindex $qn $bit]
      }
    }
    add_cell ${lane_name}_fraction_nonzero_$index \
      [expr {[llength $group] == 4 ? "NAND4xp75_ASAP7_75t_SL" : "NAND3x1_ASAP7_75t_SL"}] $pins
  }

  # exponent bits clear, in halves
  set clear_nets {}
  foreach half {0 1} bits {{30 29 28 27} {26 25 24 23}} {
    set net [add_net ${lane_name}_exponent_clear_$half]
    lappend clear_nets $net
    add_cell ${lane_name}_exponent_clear_$half OR4x1_ASAP7_75t_SL [dict create \
      A [lindex $qn [lindex $bits 0]] B [lindex $qn [lindex $bits 1]] \
      C [lindex $qn [lindex $bits 2]] D [lindex $qn [lindex $bits 3]] Y $net]
  }

  set places {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lassign [[dict get $flops [expr {$base + $bit}]] getLocation] x y
    lappend places [list $bit $x $y]
  }
  set order [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $places]] {lindex $item 0}]
  set size [expr {24 / $copies}]
  for {set copy 0} {$copy < $copies} {incr copy} {

    # infinity test in three halves
    set test {}
    foreach part {0 1} group {{0 1 2} {3 4 5}} {
      set net [add_net ${lane_name}_fraction_zero_${part}_$copy]
      lappend test $net
      add_cell ${lane_name}_fraction_zero_${part}_$copy NOR3x1_ASAP7_75t_SL [dict create \
        A [lindex $nonzero_nets [lindex $group 0]] B [lindex $nonzero_nets [lindex $group 1]] \
        C [lindex $nonzero_nets [lindex $group 2]] Y $net]
    }
    set net [add_net ${lane_name}_exponent_ones_$copy]
    lappend test $net
    add_cell ${lane_name}_exponent_ones_$copy NOR2x1_ASAP7_75t_SL [dict create \
      A [lindex $clear_nets 0] B [lindex $clear_nets 1] Y $net]

    foreach bit [lrange $order [expr {$copy * $size}] [expr {$copy * $size + $size - 1}]] {
      set net [add_net ${lane_name}_saturated_$bit]
      set pins [dict create A1 [lindex $test 0] A2 [lindex $test 1] A3 [lindex $test 2] Y $net]
      if {$bit == 23} {
        # exponent bit 0 cleared: its complement set
        dict set pins B [lindex $qn 23]
        add_cell ${lane_name}_saturated_23 AO31x2_ASAP7_75t_SL $pins
      } else {
        # fraction bit set: its complement cleared
        set value [add_net ${lane_name}_fraction_$bit]
        add_cell ${lane_name}_fraction_$bit INVx1_ASAP7_75t_SL [dict create A [lindex $qn $bit] Y $value]
        dict set pins B $value
        add_cell ${lane_name}_saturated_$bit AOI31xp67_ASAP7_75t_SL $pins
      }
      foreach iterm [dict get $score_loads [expr {$base + $bit}]] {
        $iterm disconnect
        $iterm connect $net
        incr moved_loads
      }
    }
  }
}
puts "eco loads moved to saturated nets: $moved_loads"
puts "eco cells added: [llength $new_cells]"

# first places beside the pins that each new cell joins
# Cells that join only new cells follow once their neighbours have a place.
set targets {}
for {set pass 0} {$pass < 6 && [dict size $targets] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $targets $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $targets $neighbour]} {
          lassign [dict get $targets $neighbour] x y
        } elseif {[lsearch -exact $new_cells $neighbour] < 0} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
if {[dict size $targets] != [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $targets]}] new cells have no placed neighbour"
}
dict for {inst place} $targets {
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# fill out of the way, every start cell held, new cells to the nearest free sites
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [lrange [dict get $start_places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved} {
  error "$moved start cells moved"
}

# fill back where no new cell stands
set taken {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set dropped 0
foreach record $fill_records {
  lassign $record name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    puts "fill removed: $name $master"
    incr dropped
  }
}
puts "eco fill removed: $dropped of [llength $fill_records]"

# new cells by type, and where they stand
set by_master {}
set xs {}
set ys {}
set places [open $build_dir/eco_cells.txt w]
foreach inst $new_cells {
  dict incr by_master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  puts $places "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
close $places
dict for {master count} [lsort -stride 2 $by_master] {
  puts "eco cells of $master: $count"
}
puts [format "eco cells within x %.2f to %.2f um, y %.2f to %.2f um" [expr {[tcl::mathfunc::min {*}$xs] / 1000.0}] \
  [expr {[tcl::mathfunc::max {*}$xs] / 1000.0}] [expr {[tcl::mathfunc::min {*}$ys] / 1000.0}] \
  [expr {[tcl::mathfunc::max {*}$ys] / 1000.0}]]
global_connect

# routes of the nets that changed
set touched [lmap flop [dict values $flops] {[$flop findITerm QN] getNet}]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco nets rerouted: [llength $touched]"
global_route -end_incremental -verbose
check_placement

# timing of the new paths on the global routes
estimate_parasitics -global_routing
set new_pins [get_pins -of_objects [get_cells $prefix.*] -filter "direction == output"]
report_checks -through $new_pins -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -through $new_pins -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/eco_edit.odb
