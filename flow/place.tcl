source flow/common.tcl

open_stage 7_stitch
read_constraints $flow_sdc
check_constrained
set_dont_use $dont_use_cells

# buffer_ports leaves out the inputs under case analysis, so test_mode and scan_en get their pin
# buffer here. The case analysis also hides their loads from repair (test_mode alone drove six pins
# across the core unbuffered, with 0.78 ns of slew), so both are freed here to get a buffer tree;
# test_mode is held again for the timing repair, and scan_en for the report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {test_mode scan_en} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer \
    -net_name ${port}_buffered -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Synthesis leaves one tie cell a constant: in route-3 one TIEHIx1 drove the 67 tied set, reset
# and data pins of the reset synchronizers across the die, 0.51 ns of slew at SS against 0.32 ns. Each
# tied pin gets a tie cell of its own beside it.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_(L|R|SL)$} $master -> level]} {
    dict set tie_masters $master [expr {$level eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $tie_masters {
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  if {$lib_pin eq ""} { utl::error FLW 62 "no Liberty pin $master/$pin" }
  repair_tie_fanout -separation 0.5 $lib_pin
}

set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

repair_design
# freed, test_mode lets the reset input reach the core through the reset synchronizers' test bypass
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supply_pins
estimate_parasitics -placement

# placed timing at the slow corner, with ideal clocks
set_case_analysis 0 [get_ports scan_en]
set report $build_dir/reports/place.rpt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report

# SLVT share of the instances, which the specification holds to 28%
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set share [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set channel [open $report a]
puts $channel [format "instances %d, SLVT %.1f%%" $total $share]
close $channel
if {$share > 28.0} {
  utl::warn FLW 30 [format "SLVT is %.1f%% of the instances, over 28%%" $share]
}

save_stage 8_place
