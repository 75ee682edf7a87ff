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
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cells $cell_area $macro_area $core_area $utilization]

# A placed layout lacks the tree, hold and repair cells that routing adds, so its
# utilization may fall short of the target by that growth.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set lowest [expr {$utilization_target - $utilization_tolerance}]
if {!$routed} {
  set lowest [expr {$lowest - $placed_utilization_growth}]
}
set highest [expr {$utilization_target + $utilization_tolerance}]
puts [format "%s layout, utilization allowed %.2f%% to %.2f%%" [expr {$routed ? "routed" : "placed"}] $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.2f%% is outside %.2f%% to %.2f%%" $utilization $lowest $highest]
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %s x %s um, aspect ratio %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {[info exists aspect_ratio_target] && [format %.2f $aspect] != [format %.2f $aspect_ratio_target]} {
  fail [format "aspect ratio %.2f is not %.2f" $aspect $aspect_ratio_target]
}

# taps within the tap distance of every site
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set reach [expr {round($tap_distance * $units)}]
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  if {![llength $row_taps]} {
    incr bare_rows
    continue
  }
  set far [expr {max([lindex $row_taps 0] - [$box xMin], [$box xMax] - [lindex $row_taps end])}]
  foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
    set far [expr {max($far, ($right - $left) / 2)}]
  }
  if {$far > $reach} {
    incr bare_rows
  }
}
if {$bare_rows} {
  fail "$bare_rows rows have sites over $tap_distance um from a tap"
}

# threshold mix
# The limit is judged on the logic cells. Taps, fill and decap have no threshold choice
# and are given beside it.
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master getName] in $fill_cells} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $logic}]
puts [format "SLVT cells %d, %.1f%% of %d logic cells, %.1f%% of all %d cells" \
  $slvt $slvt_share $logic [expr {100.0 * $slvt / $cells}] $cells]
if {$slvt_share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% of logic cells is over %g%%" $slvt_share $slvt_share_limit]
}

# macros where the settings put them
set placed {}
foreach {pattern slot} $macro_slots {
  lassign $slot x y orientation
  set matches {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "$pattern matches [llength $matches] macros"
    continue
  }
  set inst [lindex $matches 0]
  set name [$inst getName]
  dict set placed $name 1
  set at_x [[$inst getBBox] xMin]
  set at_y [[$inst getBBox] yMin]
  if {$at_x != round($x * $units) || $at_y != round($y * $units)} {
    fail "macro $name is at ([um $at_x], [um $at_y]), not ($x, $y)"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], not $orientation"
  }
}
foreach inst $macros {
  if {![dict exists $placed [$inst getName]]} {
    fail "macro [$inst getName] has no slot"
  }
}

# macros on the manufacturing grid, inside the core and clear of each other
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# tiles on the placement grid, with channels between them of at most the limit
set tiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "tile [$inst getName] is off the placement grid"
  }
}
foreach first $tiles {
  set a [$first getBBox]
  set east {}
  set north {}
  foreach second $tiles {
    set b [$second getBBox]
    if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
      lappend east [expr {[$b xMin] - [$a xMax]}]
    }
    if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
      lappend north [expr {[$b yMin] - [$a yMax]}]
    }
  }
  foreach gaps [list $east $north] {
    if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] > round($tile_channel_limit * $units)} {
      fail "channel of [um [tcl::mathfunc::min {*}$gaps]] um beside tile [$first getName] is over $tile_channel_limit um"
    }
  }
}

# SRAM pins face a channel of at least the least width
# The pins lie on the west edge of the SRAM masters, so R0 and MX face west.
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $tile_master} {
    continue
  }
  set box [$inst getBBox]
  set east [expr {[$inst getOrient] in {MY R180}}]
  set gap {}
  foreach other $macros {
    set b [$other getBBox]
    if {$other eq $inst || [$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin]} {
      continue
    }
    if {$east && [$b xMin] >= [$box xMax]} {
      lappend gap [expr {[$b xMin] - [$box xMax]}]
    } elseif {!$east && [$b xMax] <= [$box xMin]} {
      lappend gap [expr {[$box xMin] - [$b xMax]}]
    }
  }
  if {[llength $gap] && [tcl::mathfunc::min {*}$gap] < round($sram_channel_least * $units)} {
    fail "pins of [$inst getName] face a channel of [um [tcl::mathfunc::min {*}$gap]] um"
  }
}

set halo [expr {round($macro_halo * $units)}]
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
