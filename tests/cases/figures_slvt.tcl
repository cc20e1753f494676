# LVT and RVT cells swapped to their SLVT twins until 30% of the standard cells are SLVT, which
# design_figures must refuse
set block [ord::get_db_block]
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set wanted [expr {int(ceil(0.30 * ($slvt + [llength $cells]))) - $slvt}]

set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL name
  set twin [$db findMaster $name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $wanted} {
  utl::error FLW 70 "only $swapped of $wanted cells have an SLVT twin"
}
puts "$swapped cells swapped to SLVT"
write_db $::env(CASE_DB)
