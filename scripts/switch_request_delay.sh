#!/usr/bin/env bash
# usage: scripts/switch_request_delay.sh [-o OUTDIR] [SWITCH_RTL]
# Exits 1 when a phase is short and 2 when the check could not run, so that
# a bad input is seen to fail on the check itself.
set -uo pipefail

out=build/sims/switch_request_delay
while getopts o: option; do
  case $option in
    o) out=$OPTARG ;;
    *) echo "ERROR usage: $0 [-o OUTDIR] [SWITCH_RTL]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
switch=${1:-rtl/tsi_clock_switch.sv}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if [[ ! -f $switch ]]; then
  echo "ERROR $switch is missing"
  exit 2
fi
for tool in yosys python3 iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "ERROR $tool is not installed"
    exit 2
  fi
done
rm -rf "$out"
mkdir -p "$out/sdf" "$out/runs"

# yosys-abc can hang on a long TMPDIR
export TMPDIR=/tmp
scripts/sim_cells.sh "$out/asap7_cells.v" || exit 2

# the switch alone in ASAP7 cells, each request gate in a module of its own
if ! SWITCH=$switch NETLIST=$out/netlist.v yosys -c scripts/switch_request_synth.tcl > "$out/synth.log" 2>&1; then
  grep -m 5 -i error "$out/synth.log"
  echo "ERROR yosys could not map $switch, see $out/synth.log"
  exit 2
fi

# one SDF per input of each request gate and per delay, each with a single
# interconnect delay inside the 853.3 ps bound on the reference crossings
python3 scripts/switch_request_sdf.py "$out/netlist.v" "$out/sdf" 800 700 400 > "$out/sdf/list.txt" || {
  cat "$out/sdf/list.txt"
  exit 2
}

if ! iverilog -g2012 -gspecify -ginterconnect -o "$out/switch.vvp" -s switch_request_delay_tb \
    tb/switch_request_delay_tb.sv "$out/netlist.v" "$out/asap7_cells.v" > "$out/compile.log" 2>&1; then
  grep -v -e "sorry: ifnone" -e "Timing checks are not supported" "$out/compile.log" | head -20
  echo "ERROR iverilog could not compile $out/netlist.v, see $out/compile.log"
  exit 2
fi

# the run without a delay, then every delay, two at a time
runs=("none - 0 -")
mapfile -t -O 1 runs < "$out/sdf/list.txt"
for line in "${runs[@]}"; do
  read -r gate signal delay sdf <<< "$line"
  if [[ $gate == none ]]; then
    log=$out/runs/none.log
    arguments=()
  else
    log=$out/runs/${gate}_${signal}_$delay.log
    arguments=(+sdf="$sdf" +gate="$gate" +input="$signal" +delay="$delay")
  fi
  { vvp -n "$out/switch.vvp" "${arguments[@]}" > "$log" 2>&1; echo $? > "$log.status"; } &
  while [[ $(jobs -r | wc -l) -ge 2 ]]; do
    wait -n
  done
done
wait

# results
status=0
broken=0
for line in "${runs[@]}"; do
  read -r gate signal delay sdf <<< "$line"
  log=$out/runs/${gate}_${signal}_$delay.log
  [[ $gate == none ]] && log=$out/runs/none.log
  grep -E "^(switch_request_delay|FAIL|PASS)" "$log"

  # an interconnect that icarus could not place leaves the run without its delay
  if grep -q -e "SDF ERROR" -e "VPI error" "$log"; then
    grep -m 2 -e "SDF ERROR" -e "VPI error" "$log"
    echo "ERROR $sdf was not annotated"
    broken=1
  fi
  if [[ $(cat "$log.status" 2> /dev/null) != 0 ]] || ! grep -q -E "^(PASS|FAIL) [^:]*: [0-9]+ (runs|of|failures)" "$log"; then
    tail -3 "$log"
    echo "ERROR simulation ended without a result, see $log"
    broken=1
  elif grep -q "^FAIL" "$log"; then
    status=1
  fi
done
if [[ $broken -ne 0 ]]; then
  echo "switch_request_delay: ERROR $switch"
  exit 2
fi
if [[ $status -ne 0 ]]; then
  echo "switch_request_delay: FAIL $switch"
  exit 1
fi
echo "switch_request_delay: PASS $switch"
