source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# every plain flop becomes its scan twin, with SE on the scan enable and SI open until stitching
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_\w+)$} $master -> flop suffix]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_swap $flop]_$suffix"]

  # the scan twin has more pins, so the instance is made again under its own name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# no plain flop may be left, or the chains would miss it
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} {
    error "[$inst getName] is a $master with no scan twin"
  }
}

write_db $build_dir/scan_swap.odb
