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

# bump sites on the top straps, one rail every bump_pitch in x and y and the other rail
# half a pitch away in y, each written as points along its strap under the pad
if {[info exists bump_pitch]} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set top_layer [lindex $pdn_pin_layers 0]
  set half_pad [expr {$bump_pad / 2.0}]
  set lines {}
  set row_start [expr {$bump_pitch / 2.0}]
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
      for {set y $row_start} {$y <= $y_high} {set y [expr {$y + $bump_pitch}]} {
        if {$y < $y_low} {
          continue
        }
        for {set offset -$half_pad} {$offset <= $half_pad} {set offset [expr {$offset + $half_pad / 2}]} {
          lappend lines [format "%s %.3f %.3f" $top_layer $x [expr {$y + $offset}]]
        }
      }
    }
    set row_start [expr {$row_start + $bump_pitch / 2.0}]
  }
  set file [open $build_dir/bumps.txt w]
  puts $file [join $lines \n]
  close $file
}

write_db $build_dir/pdn.odb
