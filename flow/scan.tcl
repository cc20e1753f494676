source flow/common.tcl

open_stage 4_pdn
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# scan_replace fails on this kit and swapMaster refuses a master with more pins, so each DFFHQNx1 is
# rebuilt as an SDFHx1 under its own name, with SE on scan_en and SI left for stitching
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [string match DFFHQNx1_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [scan_twin [$inst getMaster]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
}
puts "scan flops: [llength $flops] replaced"

global_connect
check_supply_pins

save_stage 5_scan
