# the timing views for the top are written without the drivers, which the top's own cells replace
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4.0 [all_outputs]
}
