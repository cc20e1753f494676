# Not sourced by the flow. Up to 30c1dbf flow/global_route.tcl and func10's session in
# flow/mode_hold.tcl call it; the switch since 0b1ec61 has one input from the other branch at each
# request gate, so there is nothing to join.

# Each branch of the clock switch requests its clock from both stages of the other branch's
# synchronizer. Repair gives the second stage (the 10G one is also rate_10g, read across the core) a
# fanout tree, and under SDF delays at SS the request gate saw that stage 1,114 ps after its edge,
# against 562 ps for the first stage, so that for a moment both stages of the other branch looked low
# (design review L1). Each input of a request gate that reaches a stage of the switch through
# non-inverting buffers alone is joined to that stage's own output net, which keeps the logic.
proc join_switch_requests {} {
  set block [ord::get_db_block]
  set joined 0
  foreach sync {u_sync25 u_sync10} {
    set stage [$block findInst u_clock_switch.$sync.first_stage\$_DFF_P_]
    if {$stage eq "NULL"} {
      utl::error FLW 50 "the switch has no first stage u_clock_switch.$sync.first_stage"
    }
    # the request gate, past the wire buffers that repair may have put in front of the stage
    set driver [driver_of [[$stage findITerm D] getNet]]
    while {$driver ne "" && ![string match *dbBTerm* $driver] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [input_net [$driver getInst]]]
    }
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      utl::error FLW 51 "the first stage of $sync has no request gate"
    }
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set source [driver_of $net]
      set hops 0
      while {$source ne "" && ![string match *dbBTerm* $source] && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        set net [input_net [$source getInst]]
        set source [driver_of $net]
        incr hops
      }
      if {$hops == 0 || $source eq "" || [string match *dbBTerm* $source]} continue
      set origin [plain_name [$source getInst]]
      if {![regexp {^u_clock_switch\.u_sync(25|10)\.(first_stage|q)} $origin]} continue
      puts "[plain_name $gate]/[[$iterm getMTerm] getName]: joined to $origin past $hops buffers"
      $iterm disconnect
      $iterm connect $net
      incr joined
    }
  }
  return $joined
}

