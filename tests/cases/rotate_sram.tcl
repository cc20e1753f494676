# port 2's SRAM turned through 180 degrees, so that its pins face east, which check_floorplan must refuse
set block [ord::get_db_block]
set sram [$block findInst {gen_port\[2\].u_buffer.u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM
write_db $::env(CASE_DB)
