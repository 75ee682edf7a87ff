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
write_db $build_dir/pdn.odb
