set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set synth_netlist $build_dir/results/asap7/tarsier_tsi/base/1_2_yosys.v
set flow_sdc constraints/func25.sdc

set vt_suffixes {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set primary_vt L

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# the platform's own list, and DFFHQx4, which has no scan twin
set dont_use_cells [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}}]

proc read_physical {} {
  global platform_dir vt_suffixes
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_suffixes {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

# the platform's release of each library, since the fast SIMPLE cells also come in a later one that
# the platform does not use. The slow corner alone up to placement, and the fast corner beside it from the clock tree on for hold
proc read_libraries {{corners SS}} {
  global platform_dir vt_suffixes vt_names
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set flag [expr {$several ? [list -corner $corner] : {}}]
    foreach vt $vt_suffixes {
      set name [dict get $vt_names $vt]
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty {*}$flag $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_$release
      }
    }
    read_liberty {*}$flag $platform_dir/lib/NLDM/fakeram_256x128.lib
  }
}

proc open_stage {stage {corners SS}} {
  global build_dir platform_dir
  read_libraries $corners
  read_db $build_dir/$stage.odb
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# any object that the constraints name and the netlist lacks stops the flow
proc read_constraints {sdc} {
  set ::session_sdc $sdc
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 1 "$sdc names objects that the design lacks:\n[join $unmatched \n]"
  }
}

# The port budgets count from the register nearest the core's mean clock arrival, which the
# constraints choose (at_mean_arrival) when they are read, from the parasitics that the session has
# then. Read before any parasitics, they chose on route-6's routed database a register 15.4 ps later
# at FF and 26.4 ps later at SS than the one that sign-off chooses with the extracted wires: the flow
# saw hold at the ready ports at -1.2 ps where sign-off read -16.8 ps, and the output setup at
# +23.7 ps where sign-off read -1.5 ps (runs/closure.rst, trial port-reference). The constraints are
# read again once the parasitics are in; a second set_input_delay on the same clock edge replaces the
# first and its reference pin, and the figures then equal those of a session that read the SPEF first.
proc refresh_port_references {} {
  read_constraints $::session_sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::after_constraints]} {
    eval $::after_constraints
  }
  set clocks {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend clocks [lindex [split $key ,] 0]
  }
  foreach clock [lsort -unique $clocks] {
    set words [at_mean_arrival $clock]
    puts "port budgets of $clock count from [get_full_name [lindex $words end]]"
  }
}

# check_setup returns 1 when it finds nothing. Its multiple-clock check is left out, because it
# ignores the case analysis that keeps the idle reference out of the core. The functional modes cut
# the scan ports, which shift times, so scan_out and the scan inputs that scan_in or nothing drives
# may stand among the unconstrained endpoints.
proc check_constrained {} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
  set log [utl::teeStringEnd]
  if {$clean} {
    return
  }
  set findings {}
  set kind ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> _ kind]} continue
    if {![regexp {^  (\S+)$} $line -> name]} continue
    if {[string match *endpoint* $kind] && [is_scan_port_end $name]} continue
    lappend findings "$kind: $name"
  }
  if {[llength $findings]} {
    utl::error FLW 2 "the constraints leave [llength $findings] objects untimed, such as\n[join [lrange $findings 0 9] \n]"
  }
}

proc is_scan_port_end {name} {
  if {[regexp {^scan_out\[\d+\]$} $name]} {
    return 1
  }
  if {![regexp {/SI$} $name]} {
    return 0
  }
  set pin [get_pins $name]
  if {[$pin net] eq "NULL"} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![string match {scan_in\[*} [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# every DFFHQNx1 is a scan flop except those of the clock switch and of the reset synchronizers,
# which run on the references or need an asynchronous clear
proc is_scan_flop {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx1|SDFHx1)_ASAP7_75t_} $master]} {
    return 0
  }
  set name [plain_name $inst]
  expr {![string match u_clock_switch.* $name] && ![string match *reset_sync* $name]}
}

proc scan_twin {master} {
  regsub {^DFFHQNx1_} [$master getName] SDFHx1_ name
  [ord::get_db] findMaster $name
}

# before legalization the grid is checked against fixed cells only, since cells between rows meet no rail
proc check_supply_pins {{legal 1}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    utl::error FLW 3 "[llength $loose] supply pins are on no net, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# macros inside the core, on the placement grid, clear of each other's halos
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set near [$other getBBox]
      set halo [$other getHalo]
      set keep [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
      lassign $keep left bottom right top
      if {[$box xMin] < [$near xMax] + $right && [$near xMin] - $left < [$box xMax] &&
          [$box yMin] < [$near yMax] + $top && [$near yMin] - $bottom < [$box yMax]} {
        lappend faults "$name overlaps [plain_name $other] or its halo"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 4 "illegal macros:\n[join $faults \n]"
  }
}

# netlist tracing for the scan chains
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]
}

# the clock tree of a register, named by the test mux that feeds it, through clock gates and repeaters
proc clock_tree {inst} {
  global tree_of_net
  set net [[$inst findITerm CLK] getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set key [$net getName]
    if {[info exists tree_of_net($key)]} {
      break
    }
    lappend seen $key
    set driver [driver_of $net]
    if {$driver eq ""} {
      set tree_of_net($key) unclocked
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set tree_of_net($key) "port [$driver getName]"
      break
    }
    set source [$driver getInst]
    set name [plain_name $source]
    if {[string match u_core_test_mux.* $name]} {
      set tree_of_net($key) core
    } elseif {[string match u_hclk_test_mux.* $name]} {
      set tree_of_net($key) hclk
    } elseif {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    } elseif {[is_repeater $source]} {
      set net [input_net $source]
      continue
    } else {
      set tree_of_net($key) "cell $name"
    }
    break
  }
  foreach net_name $seen {
    set tree_of_net($net_name) $tree_of_net($key)
  }
  return $tree_of_net($key)
}

# a first stage takes its D from an asynchronous input or from a register of another tree, through
# repeaters and through logic such as a reset synchronizer's test-mode bypass. Logic is followed a few
# cells deep, and a cone deeper than that counts as foreign, since a chain may end only where it is sure.
set asynchronous_inputs {core_rst_n pps_in time_load_in}

proc is_first_stage {inst} {
  return [reaches_foreign [[$inst findITerm D] getNet] [clock_tree $inst] 6]
}

proc reaches_foreign {net tree depth} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  if {[string match *dbBTerm* $driver]} {
    return [expr {[$driver getName] in $::asynchronous_inputs}]
  }
  set source [$driver getInst]
  if {[is_register $source]} {
    if {[$source findITerm CLK] eq "NULL"} {
      return 1
    }
    return [expr {[clock_tree $source] ne $tree}]
  }
  if {$depth == 0} {
    return 1
  }
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[reaches_foreign [$iterm getNet] $tree [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# the clock gate above a register, through the tree's repeaters, or its tree where no gate is
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [plain_name $source]
    }
    if {![is_repeater $source]} break
    set net [input_net $source]
  }
  return [clock_tree $inst]
}

# the register or latch that drives a pin, through repeaters
proc source_register {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return ""
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      return $source
    }
    if {![is_repeater $source]} {
      return ""
    }
    set net [input_net $source]
  }
}

# Hold margins of the repairs beyond the constraints' 10 ps, as minimum delays on the paths alone:
# OpenSTA checks a minimum delay like hold, against the capture clock, its uncertainty and the hold
# time, shifted by the delay. Route-4 missed hold after routing by up to 40 ps on paths from input
# ports, whose reference pin and capture leaf both move with the routed clock wires, and by up to
# 13 ps on SI pins fed from behind another clock gate. The repairs see placement and global-route
# parasitics, so these two classes get 40 and 20 ps more, but only where the pin has 100 ps of setup
# slack at SS: the repair leaves an endpoint alone when the delay would break setup, and the advance
# flops behind aggM_ready have about 10 ps. As uncertainty on the capture clock pins, the margins
# also reached the registers' other paths. An input path that shares its logic with a register
# path, as the time load does with the time counter's adder, passes the buffers on to it, so only
# ends whose worst setup path starts at a port get the margin: on the time counter the repair had
# put 130 ps of buffers into the loop (route-5's first attempts). The input paths get theirs in
# func25 alone: the other modes time the same wires with looser setup, so a margin there would be
# paid for by func25's setup.
proc set_hold_margins {{inputs 1}} {
  set block [ord::get_db_block]
  set free {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {test_mode scan_en}} {
      lappend free $port
    }
  }
  # the paths go stale once a slack is asked for, so their ends are taken first
  set ends {}
  if {$inputs} {
    foreach path [find_timing_paths -from $free -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend ends [get_property $path endpoint]
    }
  }
  set port_names {}
  foreach port $free {
    dict set port_names [get_full_name $port] 1
  }
  set worst_from_port {}
  foreach pin $ends {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path ne "" && [dict exists $port_names [get_full_name [get_property $path startpoint]]]} {
      lappend worst_from_port $pin
    }
  }
  set captures {}
  foreach pin $worst_from_port {
    if {[get_property $pin slack_max] > 100.0} {
      lappend captures $pin
    }
  }

  set joins {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [source_register [$inst findITerm SI]]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
    if {[string match SDFH* [[$source getMaster] getName]] && [clock_gate_of $source] eq [clock_gate_of $inst]} continue
    set name [plain_name $inst]
    if {[get_property [sta::find_pin $name/SI] slack_max] > 100.0} {
      lappend joins $name
    }
  }
  set joins [lsort -unique $joins]

  foreach name $joins {
    set_min_delay 20.0 -to [sta::find_pin $name/SI]
  }
  if {[llength $captures]} {
    set_min_delay 40.0 -from $free -to $captures
  }
  puts "hold margins: [llength $captures] input paths' ends, [llength $joins] SI pins across clock gates, each with 100 ps of setup slack"
}
