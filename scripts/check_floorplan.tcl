source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

set def $::env(CHECK_DEF)
read_lefs
read_def $def

set block [ord::get_db_block]
set units [$block getDefUnits]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc um {value} {
  format %.2f [expr {double($value) / $::units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %g points of %g%%" $utilization $utilization_tolerance $utilization_target]
}

# threshold mix
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d, %.1f%% of cells" $slvt $slvt_share]
if {$slvt_share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% is over %g%%" $slvt_share $slvt_share_limit]
}

# macros where the settings put them, and nothing else in their halos
set halo [expr {round($macro_halo * $units)}]
foreach {name x y orientation} [macro_assignments] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  set at_x [[$inst getBBox] xMin]
  set at_y [[$inst getBBox] yMin]
  if {$at_x != round($x * $units) || $at_y != round($y * $units)} {
    fail "macro $name is at ([um $at_x], [um $at_y]), not ($x, $y)"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], not $orientation"
  }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 macro
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "[$inst getName] lies in the halo of $macro"
    }
  }
}

# pins by side and layer
set sides {}
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        dict set sides [$bterm getName] $side
      }
    }
  }
}
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_signal [lsearch $layer_order $top_signal_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $sides $name]} {
    fail "pin $name has no side in the settings"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set found {}
      if {[$box yMin] == [$die yMin]} { lappend found bottom }
      if {[$box yMax] == [$die yMax]} { lappend found top }
      if {[$box xMin] == [$die xMin]} { lappend found left }
      if {[$box xMax] == [$die xMax]} { lappend found right }
      if {![llength $found]} {
        fail "pin $name lies on no edge of the die"
      } elseif {[dict get $sides $name] ni $found} {
        fail "pin $name is on the [join $found /] edge, not [dict get $sides $name]"
      }
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_signal} {
        fail "pin $name is on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}

# supply pins and straps
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $pdn_pin_layers} {
          fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $pdn_pin_layers"
        }
      }
    }
  }
}

# routed signal wires stay on the signal layers
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $top_signal} {
      fail "net [$net getName] is routed on [$layer getName], above $top_signal_layer"
      break
    }
  }
}

# scan chains, traced through buffers and inverters from scan_in to scan_out
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc chain_step {net} {
  set found {}
  set inverted 0
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$parity ^ [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach bit $scan_chain_bits {
  set in_name "$scan_in\[$bit\]"
  set out_name "$scan_out\[$bit\]"
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set next [chain_step $net]
    if {[llength $next] != 1} {
      fail "chain $in_name forks or ends after $length flops ([llength $next] successors: [lmap item $next {list [lindex $item 0] [[lindex $item 1] getName]}])"
      break
    }
    lassign [lindex $next 0] kind object parity
    set inversions [expr {$inversions + $parity}]
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  puts "chain $in_name: $length flops to $end, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  if {$end ne $out_name} {
    fail "chain $in_name ends at '$end', not $out_name"
  }
  if {$length > $scan_chain_limit} {
    fail "chain $in_name has $length flops, over $scan_chain_limit"
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
