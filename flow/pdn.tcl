source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
foreach layer $pdn_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer options} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach {layers options} $pdn_connects {
  add_pdn_connect -grid core -layers $layers {*}$options
}

# macro grids
foreach {name options connects} $pdn_macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro {*}$options
  foreach {grid layer stripe_options} $pdn_macro_straps {
    if {$grid eq $name} {
      add_pdn_stripe -grid $name -layer $layer {*}$stripe_options
    }
  }
  foreach {layers connect_options} $connects {
    add_pdn_connect -grid $name -layers $layers {*}$connect_options
  }
}

pdngen

# bump sites on the top straps, each rail in rows bump_pitch apart and the two rails
# alternating half a pitch apart, each written as points along its strap under the pad
# The rows are centered on the die with VDD in the outermost rows at both edges, so that
# each rail's rows lie symmetric about the centre. Rows counted from one edge left the
# far edge 56 um from the nearest VDD row, and the SRAM field's drop there was twice that
# at the near edge.
if {[info exists bump_pitch]} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set top_layer [lindex $pdn_pin_layers 0]
  set half_pad [expr {$bump_pad / 2.0}]
  set step [expr {$bump_pitch / 2.0}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
  set outer [expr {int(floor(([$die dy] / 2.0 / $units - $half_pad) / $step))}]
  set rows {VDD {} VSS {}}
  for {set k -$outer} {$k <= $outer} {incr k} {
    set net_name [expr {($k - $outer) % 2 == 0 ? "VDD" : "VSS"}]
    dict lappend rows $net_name [expr {$middle + $k * $step}]
  }
  set lines {}
  foreach net_name {VDD VSS} {
    lappend lines $net_name
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] $box]
        }
      }
    }
    set next_x -1e9
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x box
      if {$x < $next_x} {
        continue
      }
      set next_x [expr {$x + $bump_pitch - 1}]
      set y_low [expr {max([$box yMin], [$die yMin]) / double($units) + $half_pad}]
      set y_high [expr {min([$box yMax], [$die yMax]) / double($units) - $half_pad}]
      foreach y [dict get $rows $net_name] {
        if {$y < $y_low || $y > $y_high} {
          continue
        }
        for {set offset -$half_pad} {$offset <= $half_pad} {set offset [expr {$offset + $half_pad / 2}]} {
          lappend lines [format "%s %.3f %.3f" $top_layer $x [expr {$y + $offset}]]
        }
      }
    }
  }
  set file [open $build_dir/bumps.txt w]
  puts $file [join $lines \n]
  close $file
}

write_db $build_dir/pdn.odb
