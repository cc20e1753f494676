set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/figures"}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL: no database, set ODB to an existing file"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLVT share of the standard cells, physical-only cells left out
set cells 0
set slvt 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {!$cells} {
  fail "the database holds no standard cells"
  set slvt_share 0.0
} else {
  set slvt_share [expr {100.0 * $slvt / $cells}]
}
if {$slvt_share > 28.0} {
  fail [format "SLVT share %.2f%%, limit 28%%" $slvt_share]
}

source scripts/pending_rows.tcl

# starting utilization from the cell area after scan replacement that the floorplan recorded
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set frozen_outline [expr {abs($core_width - 203.472) <= 0.001 && abs($core_height - 285.120) <= 0.001}]
set sram_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs, expected 8"
}
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$recorded eq "NULL"} {
  fail "the database does not carry synthesized_cell_area"
  set utilization 0.0
} elseif {$core_width <= 0 || $core_height <= 0} {
  fail "the core area is empty"
  set utilization 0.0
} else {
  set utilization [expr {100.0 * ([$recorded getValue] + $sram_area) / ($core_width * $core_height)}]
}
if {abs($utilization - 52.0) > 0.5} {
  if {[listed starting_utilization] && $frozen_outline} {
    puts [format "LISTED: starting utilization %.2f%%, target 52 +- 0.5%% (signoff/pending)" $utilization]
    incr listed_misses
  } else {
    fail [format "starting utilization %.2f%%, target 52 +- 0.5%%" $utilization]
  }
}

# the outline frozen with the RTL, which every later netlist keeps
if {!$frozen_outline} {
  fail [format "core outline %.3f x %.3f um, frozen at 203.472 x 285.120 um" $core_width $core_height]
}

set aspect [expr {$core_width > 0 ? $core_height / $core_width : 0.0}]
if {abs($aspect / 1.4 - 1.0) > 0.01} {
  fail [format "core aspect %.4f, target 1.4 +- 1%%" $aspect]
}

puts [format "SLVT share %.2f%% (%d of %d cells)" $slvt_share $slvt $cells]
puts [format "starting utilization %.2f%%" $utilization]
puts [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]

file mkdir $out_dir
set channel [open $out_dir/design_figures.csv w]
puts $channel "figure,value,limit"
puts $channel [format "slvt_share_pct,%.2f,at most 28" $slvt_share]
puts $channel [format "slvt_cells,%d," $slvt]
puts $channel [format "standard_cells,%d," $cells]
puts $channel [format "starting_utilization_pct,%.2f,52 +- 0.5%s" $utilization [expr {$listed_misses ? " (listed in signoff/pending)" : ""}]]
puts $channel [format "core_width_um,%.3f," $core_width]
puts $channel [format "core_height_um,%.3f," $core_height]
puts $channel [format "core_aspect,%.4f,1.4 +- 1%%" $aspect]
close $channel

if {$failures} {
  puts "design_figures: $failures failures"
  exit 1
}
puts "design_figures: every limit met but $listed_misses listed in signoff/pending"
