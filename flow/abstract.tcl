source flow/common.tcl

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tarsier_tsi.lef

# every cell with its supplies, taps and fill included, for LVS at the top
write_verilog -include_pwr_gnd $::env(VIEWS)/tarsier_tsi_physical.v
