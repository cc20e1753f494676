source flow/common.tcl

read_physical
read_verilog $synth_netlist
link_design tarsier_tsi

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as it will be after scan replacement
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[is_scan_flop $inst]} {
    set master [scan_twin $master]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $srams] != 8} {
  utl::error FLW 10 "expected eight SRAMs, found [llength $srams]"
}

# The outline was frozen with the RTL: 52% starting utilization of the frozen netlist at a height of
# 1.4 times the width, the height in steps of 2.16 um (eight rows) so that the north SRAMs' M4 pins
# fall on tracks when flush with the top. A later netlist keeps it and reports its own utilization.
set width_step 0.432
set margin 2.16
set core_width 203.472
set core_height 285.120
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, starting utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# the starting cell area is kept with the design, since repair and taps change it later
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# SRAM rows
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set halo 2.0
set channel 10.0
set sram_pitch [expr {$channel + $sram_width + $halo}]
set row_width [expr {4 * $sram_pitch}]
set west_band [expr {floor(($core_width - $row_width) / 2 / $width_step) * $width_step}]
set east_band [expr {$core_width - $west_band - $row_width}]
puts [format "west band %.2f um, SRAM row %.2f um, east band %.2f um" $west_band $row_width $east_band]

foreach inst $srams {
  if {![regexp {gen_port\[(\d)\]} [plain_name $inst] -> port]} {
    utl::error FLW 11 "[plain_name $inst] is outside every gen_port slice"
  }
  set column [expr {$port % 4}]
  set x [expr {$core_left + $west_band + $column * $sram_pitch + $channel}]
  set x [expr {round($x / $width_step) * $width_step}]
  set y [expr {$port < 4 ? $core_top - $sram_height : $core_bottom}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set keep [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $keep $keep $keep $keep

  # global placement ignores halos, so the keep-out is also a placement blockage
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}
check_macros

# pins
suppress_message PPL 70
set layer_across M4
set layer_upright M5
set pin_length 0.24

proc spread {names from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$from + ($index + 0.5) * $step}]
  }
  return $places
}

proc bus {prefix width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$prefix\[$bit\]"
  }
  return $bits
}

proc place_edge {edge names from to} {
  global layer_across layer_upright pin_length core_right core_top margin
  foreach name $names place [spread $names $from $to] {
    switch $edge {
      west { place_pin -pin_name $name -layer $layer_across -location [list 0 $place] -pin_size [list $pin_length 0.024] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer_across -location [list [expr {$core_right + $margin}] $place] -pin_size [list $pin_length 0.024] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer_upright -location [list $place [expr {$core_top + $margin}]] -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer_upright -location [list $place 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
    }
  }
}

# west edge: one slice a port, port 0 at the north end
set slice [expr {$core_height / 8}]
for {set port 0} {$port < 8} {incr port} {
  set names [list ing${port}_valid ing${port}_sop ing${port}_eop {*}[bus ing${port}_empty 2] {*}[bus ing${port}_data 32]]
  set top [expr {$core_top - $port * $slice}]
  place_edge west [lreverse $names] [expr {$top - $slice}] $top
}

# east edge: agg0 in the north half
set half [expr {$core_height / 2}]
foreach port {0 1} {
  set names [list agg${port}_valid agg${port}_sop agg${port}_eop {*}[bus agg${port}_empty 4] {*}[bus agg${port}_data 128] agg${port}_ready]
  set top [expr {$core_top - $port * $half}]
  place_edge east [lreverse $names] [expr {$top - $half}] $top
}

# north edge: time inputs toward the time counter, then the AHB slave, centred on the core
set names [list pps_in time_load_in hclk hresetn hsel {*}[bus haddr 12] {*}[bus htrans 2] hwrite {*}[bus hsize 3] \
  {*}[bus hwdata 32] hready hreadyout hresp {*}[bus hrdata 32]]
set centre [expr {$core_left + $core_width / 2}]
set span [expr {1.0 * [llength $names]}]
place_edge north $names [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]

# south edge: references matched about the centre, where the clock switch sits, and the scan pins
# west to east in chain order, as the chains are stitched
set names [list core_rst_n rate_strap ref25_clk ref10_clk scan_clk test_mode scan_en]
place_edge south $names [expr {$centre - 3.5}] [expr {$centre + 3.5}]
set strip [expr {$core_width / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set offset [expr {$chain < 8 ? 0.0 : 0.4}]
  set from [expr {$core_left + ($chain + 0.2 + $offset) * $strip}]
  place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $from [expr {$from + 0.4 * $strip}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 12 "pins without a place: $unplaced"
}

save_stage 2_floorplan
