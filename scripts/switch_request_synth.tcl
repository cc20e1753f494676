yosys -import

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set combinational [list \
  $libraries/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $libraries/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $libraries/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $libraries/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]

foreach library [concat $sequential $combinational] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $library
}

read_slang --top tsi_clock_switch $::env(SWITCH) rtl/tsi_sync.sv rtl/tsi_reset_sync.sv rtl/tsi_clock_gate.sv rtl/tsi_clock_or.sv
hierarchy -top tsi_clock_switch
flatten

# generic gates, with the crossing nets kept
setattr -set keep 1 w:select* w:first* w:enable* w:request*
opt_clean -purge
synth -top tsi_clock_switch -run begin:fine
opt -fast
techmap
opt -fast
dfflibmap -liberty $sequential -dont_use *x1p* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*

# each request gate goes to a module of its own, so that ABC cannot fold the
# select multiplexer or the other branch's inverters into it
foreach {rate other} {25 10 10 25} {
  set stop %ci*:-DFFHQNx1_ASAP7_75t_R
  select -set gate$rate w:request$rate $stop w:select$rate %ci* %d w:first$other $stop %d w:enable$other $stop %d
  submod -name tsi_request_gate$rate @gate$rate
}

set liberty_options {}
foreach library $combinational {
  lappend liberty_options -liberty $library
}
abc -dont_use *x1p* -dont_use *xp* {*}$liberty_options
opt_clean -purge

# flat again, with the gate cells named request25_cell0 and so on, because
# icarus annotates an interconnect delay only between cells of one module
set cell_list $::env(NETLIST).cells
foreach rate {25 10} {
  yosys rename -enumerate -pattern request${rate}_cell% tsi_request_gate$rate/c:*
}
flatten
hierarchy -top tsi_clock_switch
yosys cd tsi_clock_switch
foreach rate {25 10} {
  tee -q -o $cell_list select -list c:tsi_request_gate$rate.*
  set list_file [open $cell_list]
  foreach name [split [string trim [read $list_file]] \n] {
    set name [lindex [split $name /] end]
    yosys rename $name [lindex [split $name .] end]
  }
  close $list_file
}
file delete $cell_list
yosys cd ..
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
stat
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
