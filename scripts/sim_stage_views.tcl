# netlist and SDF of one flow stage for the netlist simulations, before the final database exists
# usage: STAGE=9_cts CORNER=SS OUT=build/sims/views openroad -exit -no_init -threads 1 scripts/sim_stage_views.tcl
source flow/common.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

open_stage $stage $corner
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$stage.v

estimate_parasitics -placement
write_sdf -divider . $out/${stage}_$corner.sdf
