#!/usr/bin/env bash
set -u

views=${1:?usage: views_check.sh VIEWS_DIR}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
python_exe=${PYTHON_EXE:-/opt/eda/bin/python}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

modes="func25 func10 shift"
corners="SS FF"

# every view present
files="tarsier_tsi.gds tarsier_tsi.lef tarsier_tsi.v tarsier_tsi_physical.v pins.csv pins.rst clock_tree.csv scan_chains.txt"
for corner in $corners; do
  files="$files tarsier_tsi_$corner.spef"
done
for mode in $modes; do
  files="$files tarsier_tsi_$mode.sdc tarsier_tsi_budget_$mode.sdc"
  for corner in $corners; do
    files="$files tarsier_tsi_${mode}_$corner.lib"
  done
done
for file in $files; do
  if [ ! -s "$views/$file" ]; then
    fail "$views/$file is missing or empty"
  fi
done

# a top with every port of the block, for the Liberty models and the budgets
if [ -s "$views/pins.csv" ]; then
  python3 - "$views/pins.csv" > "$work/views_top.v" <<'EOF'
import re
import sys

ports = {}
with open(sys.argv[1]) as handle:
    next(handle)
    for line in handle:
        name, direction = line.split(",")[:2]
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, -1])
        if index is not None:
            entry[1] = max(entry[1], index)
print("module views_top (" + ", ".join(ports) + ");")
for name, (direction, high) in ports.items():
    width = f"[{high}:0] " if high >= 0 else ""
    print(f"  {direction} {width}{name};")
print("  tarsier_tsi u_block (" + ", ".join(f".{name}({name})" for name in ports) + ");")
print("endmodule")
EOF
fi

# Liberty by OpenSTA: the model linked under that top with its mode's budget, and one arc each way.
# The clocks are propagated, because with an ideal clock OpenSTA adds its latency beside the model's own.
for mode in $modes; do
  for corner in $corners; do
    lib=$views/tarsier_tsi_${mode}_$corner.lib
    [ -s "$lib" ] || continue
    if ! head -5 "$lib" | grep -q "estimate"; then
      fail "$lib has no SRAM caveat in its header"
    fi
    if [ "$mode" = shift ]; then
      input=scan_in; output=scan_out
    else
      input=ing0_data; output=agg0_data
    fi
    cat > "$work/lib.tcl" <<EOF
if {[catch {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty $lib
  read_verilog $work/views_top.v
  link_design views_top
  read_sdc $views/tarsier_tsi_budget_$mode.sdc
  set_propagated_clock [all_clocks]
  set cell [lindex [get_lib_cells */tarsier_tsi] 0]
  puts "arc sets: [llength [\$cell timing_arc_sets]]"
  report_checks -path_delay max -to [get_pins {u_block/${input}[0]}] -digits 1
  report_checks -path_delay max -to [get_ports {${output}[0]}] -digits 1
} message]} {
  puts "ERROR: \$message"
  exit 1
}
EOF
    log=$work/lib_${mode}_$corner.log
    if ! sta -no_init -exit "$work/lib.tcl" > "$log" 2>&1; then
      fail "$lib cannot be read: $(grep -m 1 -E 'ERROR|Error' "$log")"
      continue
    fi
    if grep -q -E "not found|No paths found" "$log" || [ "$(grep -c "slack" "$log")" -ne 2 ]; then
      fail "$lib: the model does not time ${input}[0] and ${output}[0] under its budget (see below)"
      grep -E "not found|No paths|Warning" "$log" | head -5
      continue
    fi
    setup=$(awk '/library setup time/ {print -$1; exit}' "$log")
    clock_to_output=$(awk -v pin="u_block/${output}[0]" 'index($0, pin) {print $1; exit}' "$log")
    pass "$lib read by OpenSTA, $(grep -m 1 "arc sets" "$log"), setup at ${input}[0] $setup ps, clock to ${output}[0] $clock_to_output ps"
  done
done

# LEF by OpenROAD
lef=$views/tarsier_tsi.lef
if [ -s "$lef" ]; then
  signal_pins=$(($(wc -l < "$views/pins.csv") - 1))
  cat > "$work/lef.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster tarsier_tsi]
if {\$master eq "NULL"} {
  puts "FAULT no macro tarsier_tsi"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set faults {}
foreach mterm [\$master getMTerms] {
  set type [\$mterm getSigType]
  set layers {}
  foreach mpin [\$mterm getMPins] {
    foreach box [\$mpin getGeometry] {
      lappend layers [[\$box getTechLayer] getName]
    }
  }
  if {\$type in {POWER GROUND}} {
    puts "supply [\$mterm getName] \$type: [llength \$layers] shapes on [lsort -unique \$layers]"
    if {[lsort -unique \$layers] ne "M7"} {
      lappend faults "supply [\$mterm getName] is not on M7 alone"
    }
  } else {
    incr signals
    if {[llength \$layers] == 0} {
      lappend faults "[\$mterm getName] has no shape"
    }
  }
}
set obstructed {}
foreach box [\$master getObstructions] {
  lappend obstructed [[\$box getTechLayer] getName]
}
set obstructed [lsort -unique \$obstructed]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {\$layer ni \$obstructed} {
    lappend faults "no obstruction on \$layer"
  }
}
if {\$signals != $signal_pins} {
  lappend faults "\$signals signal pins against $signal_pins in the database"
}
puts [format "size %.3f x %.3f um, %d signal pins, obstructions on %s" [expr {double([\$master getWidth]) / \$dbu}] \
  [expr {double([\$master getHeight]) / \$dbu}] \$signals [join \$obstructed " "]]
foreach fault \$faults {
  puts "FAULT \$fault"
}
exit [expr {[llength \$faults] > 0}]
EOF
  if openroad -no_init -exit "$work/lef.tcl" > "$work/lef.log" 2>&1 && ! grep -q FAULT "$work/lef.log"; then
    pass "$lef read by OpenROAD: $(grep '^size' "$work/lef.log"); $(grep '^supply' "$work/lef.log" | tr '\n' ' ')"
  else
    fail "$lef: $(grep -E 'FAULT|ERROR' "$work/lef.log" | head -3 | tr '\n' ' ')"
  fi
fi

# GDS by KLayout, against the abstract's outline
gds=$views/tarsier_tsi.gds
if [ -s "$gds" ]; then
  size=$(awk '/^  SIZE/ {print $2, $4; exit}' "$lef" 2>/dev/null)
  "$python_exe" - "$gds" $size > "$work/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["tarsier_tsi"]:
    print(f"FAULT top cells {tops}")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"top cell tarsier_tsi, {layout.cells()} cells, bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if len(sys.argv) > 3:
    width, height = float(sys.argv[2]), float(sys.argv[3])
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        print(f"FAULT bbox {box.width():.3f} x {box.height():.3f} um against the abstract's {width} x {height}")
        sys.exit(1)
EOF
  if [ $? -eq 0 ]; then
    pass "$gds read by KLayout: $(grep '^top cell' "$work/gds.log")"
  else
    fail "$gds: $(grep -E 'FAULT|Error|ERROR' "$work/gds.log" | head -2 | tr '\n' ' ')"
  fi
fi

# both corners come from the one extraction
if [ -s "$views/tarsier_tsi_SS.spef" ] && [ -s "$views/tarsier_tsi_FF.spef" ]; then
  if cmp -s "$views/tarsier_tsi_SS.spef" "$views/tarsier_tsi_FF.spef"; then
    pass "tarsier_tsi_SS.spef and tarsier_tsi_FF.spef are the one extraction"
  else
    fail "tarsier_tsi_SS.spef and tarsier_tsi_FF.spef differ, although the flow extracts once"
  fi
fi

# netlist, SPEF and signed-off SDC together in OpenSTA, at SS in func25
if [ -s "$views/tarsier_tsi.v" ] && [ -s "$views/tarsier_tsi_SS.spef" ] && [ -s "$views/tarsier_tsi_func25.sdc" ]; then
  {
    echo "if {[catch {"
    for vt in LVT RVT SLVT; do
      for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        echo "  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group"
      done
    done
    echo "  read_liberty $platform/lib/NLDM/fakeram_256x128.lib"
    echo "  read_verilog $views/tarsier_tsi.v"
    echo "  link_design tarsier_tsi"
    echo "  read_spef $views/tarsier_tsi_SS.spef"
    echo "  read_sdc $views/tarsier_tsi_func25.sdc"
    echo "  report_worst_slack -max -digits 1"
    echo "  report_worst_slack -min -digits 1"
    echo "} message]} {"
    echo "  puts \"ERROR: \$message\""
    echo "  exit 1"
    echo "}"
  } > "$work/netlist.tcl"
  if sta -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 && grep -q "worst slack max" "$work/netlist.log" &&
     ! grep -q -E "not found|ERROR" "$work/netlist.log"; then
    pass "tarsier_tsi.v, tarsier_tsi_SS.spef and tarsier_tsi_func25.sdc read by OpenSTA: $(grep 'worst slack' "$work/netlist.log" | tr '\n' ' ')"
  else
    fail "tarsier_tsi.v with tarsier_tsi_SS.spef and tarsier_tsi_func25.sdc: $(grep -E 'ERROR|not found|Error' "$work/netlist.log" | head -3 | tr '\n' ' ')"
  fi
fi

echo "views_check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
