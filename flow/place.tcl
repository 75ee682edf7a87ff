source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# regions that keep each strip's units together
# Logic cells carry no hierarchy in their names, so a region also takes every cell whose
# outputs reach only cells already in it. Repair buffers and other units may still enter.
if {[info exists placement_regions]} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set owner {}
  set pending {}
  foreach {name box patterns} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
    dict set groups $name [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set owner [$inst getName] $name
          lappend pending $inst
          break
        }
      }
    }
  }

  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach driver [$net getITerms] {
        set candidate [$driver getInst]
        set candidate_name [$candidate getName]
        if {![$driver isOutputSignal] || [dict exists $owner $candidate_name]
            || [[$candidate getMaster] isBlock] || [[$candidate getMaster] isSequential]} {
          continue
        }
        set region [dict get $owner [$inst getName]]
        foreach output [$candidate getITerms] {
          set load_net [$output getNet]
          if {![$output isOutputSignal] || $load_net eq "NULL"} {
            continue
          }
          if {[llength [$load_net getBTerms]]} {
            set region ""
          }
          foreach load [$load_net getITerms] {
            set load_name [[$load getInst] getName]
            if {$load ne $output && (![dict exists $owner $load_name] || [dict get $owner $load_name] ne $region)} {
              set region ""
            }
          }
        }
        if {$region ne ""} {
          dict set owner $candidate_name $region
          lappend pending $candidate
        }
      }
    }
  }

  dict for {inst_name region} $owner {
    [dict get $groups $region] addInst [$block findInst $inst_name]
  }
  dict for {name group} $groups {
    puts "region $name: [llength [$group getInsts]] instances"
  }
}

# global placement
# -skip_io lets unfixed pins float and also turns the timing aims off, so a level whose
# pins are final leaves it out of its options.
if {![info exists global_placement_options]} {
  set global_placement_options {-timing_driven -skip_io}
}
global_placement {*}$global_placement_options -density $place_density
estimate_parasitics -placement

# electrical repair and legal rows
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# setup repair against ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

run_hook place
write_db $build_dir/place.odb
