source flow/common.tcl

# one corner and one mode a session, since with several corners loaded the fast view takes the
# slow clock-to-output
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
read_libraries $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name tarsier_tsi_${mode}_$corner $views/tarsier_tsi_${mode}_$corner.lib
if {$corner eq "SS"} {
  write_sdc -no_timestamp $views/tarsier_tsi_$mode.sdc
}
