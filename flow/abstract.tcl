source flow/common.tcl

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tarsier_tsi.lef
