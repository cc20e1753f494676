source flow/common.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$primary_vt]

# the tap cell also closes each row as its endcap, so every row segment beside a macro has its own taps
tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 0

# a row too short for tapcell's pattern, as in the channels beside the SRAMs, gets a tap at its west end
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {$found} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "taps added to short rows: $added"

save_stage 3_tapcell
