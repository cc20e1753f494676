source flow/common.tcl

open_stage 5_scan
read_constraints $flow_sdc
check_constrained
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7

# a buffer at every switching port, placed with the rest
buffer_ports
global_connect

global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1

check_macros
check_supply_pins 0
report_design_area

save_stage 6_global_place
