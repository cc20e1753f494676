#!/usr/bin/env bash
# usage: scripts/four_state.sh [-o OUTDIR] [NETLIST] [+plusarg ...]
set -uo pipefail

out=build/sims/four_state
while getopts o: option; do
  case $option in
    o) out=$OPTARG ;;
    *) echo "FAIL usage: $0 [-o OUTDIR] [NETLIST] [+plusarg ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlist=build/flow/final.v
if [[ $# -gt 0 && $1 != +* ]]; then
  netlist=$1
  shift
fi

if [[ ! -f $netlist ]]; then
  echo "FAIL netlist $netlist is missing"
  exit 1
fi
mkdir -p "$out"
scripts/sim_cells.sh "$out/asap7_cells.v" || exit 1

# compile
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    tb/four_state_tb.sv "$netlist" "$out/asap7_cells.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "FAIL iverilog could not compile $netlist, see $out/compile.log"
  exit 1
fi

# one run per strap value, side by side
for strap in 0 1; do
  vvp -n "$out/four_state.vvp" +rate_strap=$strap "$@" > "$out/strap$strap.log" 2>&1 &
done
wait

status=0
for strap in 0 1; do
  log=$out/strap$strap.log
  grep -E "^(four_state|FAIL|PASS)" "$log"
  if grep -q "^FAIL" "$log" || ! grep -q "^PASS four_state rate_strap $strap" "$log"; then
    grep -q "^FAIL" "$log" || echo "FAIL simulation of rate_strap $strap ended without a result, see $log"
    status=1
  fi
done

if [[ $status -eq 0 ]]; then
  echo "four_state: PASS $netlist"
else
  echo "four_state: FAIL $netlist"
fi
exit $status
