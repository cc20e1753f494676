source flow/common.tcl

# one corner a session, so that the other corner's delays cannot leak into the file
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
write_sdf -divider . $build_dir/final_$corner.sdf
