source flow/common.tcl

# one corner and one mode a session, since with several corners loaded the fast view takes the
# slow clock-to-output
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set name tarsier_tsi_${mode}_$corner
read_libraries $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The model is written without the boundary's driving cells and loads, because write_timing_model
# counts the clock port's driver into every arc and the top's own cells drive the pins.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $name $views/$name.lib.raw

# SRAM caveat in the header
set channel [open $views/$name.lib.raw]
set text [read $channel]
close $channel
set channel [open $views/$name.lib w]
puts $channel "/* tarsier_tsi $mode at $corner, from the routed database with its extracted parasitics."
puts $channel "   The eight fakeram_256x128 SRAMs have a typical Liberty view only, which this corner reads"
puts $channel "   too, so every arc through an SRAM is an estimate. */"
puts -nonewline $channel $text
close $channel
file delete $views/$name.lib.raw
