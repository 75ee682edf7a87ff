set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# kit cells
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L

# fill for every threshold, since a gap must match the implant of its neighbours
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# SLVT cells may make up at most this share of all cells, in percent
set slvt_share_limit 32

# cells the tools may not choose
# DFFHQx4 and DFFLQx4 have no scan twin, the plain flops must not come back after the scan
# swap, and RVT is read only for the clock gate in the RTL and the port driver of the
# constraints.
set dont_use {ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN* *_ASAP7_75t_R}

# scan flop for each plain flop, same drive and threshold
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
set top $level

proc read_lefs {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {} {
  global lib_dir
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# parasitics, with the clock on M5 rather than the platform's averaged wire
# The platform gives M8 and M9 no resistance, which stops power analysis, so they take
# the values of the extraction rules.
proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# scan_en is left free in the layout so that the shift paths get hold repair. Its setup is
# timed in the shift mode, where it has 4 ns.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# layout tool's own settings, if it has any for this point
proc run_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# macros of each master in name order, each with its slot from macro_slots
proc macro_assignments {} {
  set found {}
  foreach {master slots} $::macro_slots {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend names [$inst getName]
      }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] * 3 != [llength $slots]} {
      error "[llength $names] instances of $master for [expr {[llength $slots] / 3}] slots"
    }
    foreach name $names {x y orientation} $slots {
      lappend found $name $x $y $orientation
    }
  }
  return $found
}

# load the database of an earlier stage with its constraints
# Once the tree stands, the port budgets count from its mean arrival, so the constraints
# are read after the clock is marked as built.
proc load_stage {stage {clocked 0}} {
  read_libraries
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built $clocked
  read_sdc constraints/$::level.func.sdc
  free_scan_enable
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics
  set_dont_use $::dont_use
  run_hook load
}
