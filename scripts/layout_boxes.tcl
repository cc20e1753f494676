# instance boxes by unit, for the layout picture
set out [open $::env(BOXES) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  set unit other
  foreach {pattern label} {
    *u_macro macro
    gen_port*u_ingress* ingress
    gen_port*u_queue* queue
    gen_port*u_buffer* buffer
    gen_merge*u_merge* merge
    u_time_counter* time
    u_registers* registers
    u_ahb_slave* registers
    u_register_bridge* registers
    u_clock_switch* clock
  } {
    if {[string match $pattern $name]} {
      set unit $label
      break
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
