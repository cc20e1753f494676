#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

full=0
if [[ ${1:-} == --full ]]; then
  full=1
  shift
fi
netlist=${1:-build/flow/final.v}
out=${2:-build/scan-shift}
kit=${KIT_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}
timeout=${SCAN_SHIFT_TIMEOUT:-1800}

fail() {
  echo "FAIL $*"
  echo "scan shift FAIL: $netlist"
  exit 1
}

[[ -f $netlist ]] || fail "netlist $netlist not found"
for tool in python3 perl iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
mkdir -p "$out/models"
rm -f "$out/trace.txt" "$out/shift.v" "$out/shift.vvp" "$out/compile.log" "$out/sim.log"

# chains from the netlist
trace_args=(--out "$out/trace.txt" --models "$kit")
if ((full)); then
  simulated=$netlist
else
  simulated=$out/shift.v
  trace_args+=(--cone "$simulated")
fi
python3 scripts/scan_trace.py "$netlist" "${trace_args[@]}" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
[[ -s $out/trace.txt && -s $simulated ]] || fail "no chain list from $netlist"

# run-time models for the three Vt flavours
# Icarus rejects some of the kit's specify paths, and no timing is checked here, so the specify
# blocks and the gates that only feed them go. Flop and latch outputs get 10 ps, because with
# zero delay a flop clocked a few buffers down the tree would take its neighbour's new value.
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source_file=$(ls "$kit"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [[ -n $source_file ]] || fail "no $group model in $kit/stdcell"
    perl -0pe '
      s{//\s*Timing\b.*?\bendspecify\b}{}gs;
      s{\bspecify\b.*?\bendspecify\b}{}gs;
      s{^\s*wire delayed_[A-Za-z0-9]+(?:, delayed_[A-Za-z0-9]+)*;\n}{}gm;
      s{\bdelayed_}{}g;
      s{^(\s*)buf \((QN?), }{$1buf #(0.01) ($2, }gm;
      s{_ASAP7_75t_R\b}{_ASAP7_75t_'$vt'}g;
    ' "$source_file" > "$out/models/${group}_$vt.v" || fail "cannot copy $source_file"
  done
done
[[ -f $kit/fakeram_256x128.v ]] || fail "no SRAM model in $kit"
perl -0pe 's{\bspecify\b.*?\bendspecify\b}{}gs' "$kit/fakeram_256x128.v" > "$out/models/fakeram_256x128.v"

# compile and shift
iverilog -g2012 -s scan_shift_tb -o "$out/shift.vvp" tb/scan_shift_tb.sv "$simulated" "$out"/models/*.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog could not compile $simulated"; }
timeout "$timeout" vvp -n "$out/shift.vvp" +chains="$out/trace.txt" +extra=256 +seed=1 > "$out/sim.log" 2>&1
sim_status=$?
grep -E "^(FAIL|chain|shifting|scan shift)" "$out/sim.log" | head -100
if ((sim_status == 124)); then
  fail "simulation did not finish in $timeout s"
elif ((sim_status != 0)); then
  tail -5 "$out/sim.log"
  fail "vvp stopped with status $sim_status"
fi
grep -q "^scan shift finished" "$out/sim.log" || fail "simulation ended without its summary"

# summary
lengths=$(awk 'NR > 1 { printf "%s%s", sep, $2; sep = " " }' "$out/trace.txt")
if ((trace_status == 0)) && ! grep -q "^FAIL" "$out/sim.log"; then
  echo "scan shift PASS: 16 chains, scan flops $lengths"
  exit 0
fi
echo "scan shift FAIL: 16 chains, scan flops $lengths"
exit 1
