source flow/common.tcl

set mode $::env(MODE)
read_libraries SS
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# the constraints whole, drivers and loads included, as sign-off reads them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS)/tarsier_tsi_$mode.sdc
