#!/usr/bin/env bash
# usage: scripts/rate_switch.sh [-o OUTDIR] [-s SDF] [NETLIST] [+plusarg ...]
set -uo pipefail

out=
sdf=
while getopts o:s: option; do
  case $option in
    o) out=$OPTARG ;;
    s) sdf=$OPTARG ;;
    *) echo "FAIL usage: $0 [-o OUTDIR] [-s SDF] [NETLIST] [+plusarg ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlist=build/flow/final.v
if [[ $# -gt 0 && $1 != +* ]]; then
  netlist=$1
  shift
fi
if [[ -z $out ]]; then
  out=build/sims/rate_switch
  [[ -n $sdf ]] && out=build/sims/rate_switch_$(basename "$sdf" .sdf)
fi

for file in "$netlist" ${sdf:+"$sdf"}; do
  if [[ ! -f $file ]]; then
    echo "FAIL $file is missing"
    exit 1
  fi
done
mkdir -p "$out"
scripts/sim_cells.sh "$out/asap7_cells.v" || exit 1

# the zero-delay run gives flops 1 ps to their output, the SDF run the
# SDF's delays on a copy of the netlist
options=(-g2012 -I "$out")
plusargs=("$@")
simulated=$netlist
python3 scripts/sim_netlist.py probes "$netlist" "$out/probes.svh" || exit 1
if [[ -n $sdf ]]; then
  python3 scripts/sim_netlist.py sdf "$netlist" "$sdf" "$out/netlist.v" || exit 1
  simulated=$out/netlist.v
  options+=(-DSDF -DSIM_CLOCK_TO_Q=0)
  plusargs+=("+sdf=$sdf")
  # the delayed netlist runs about three times slower, so 32 switches each way
  [[ " $* " == *" +switches="* ]] || plusargs+=(+switches=32)
fi

# compile
if ! iverilog "${options[@]}" -o "$out/rate_switch.vvp" -s rate_switch_tb \
    tb/rate_switch_tb.sv "$simulated" "$out/asap7_cells.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "FAIL iverilog could not compile $netlist, see $out/compile.log"
  exit 1
fi

# run
vvp -n "$out/rate_switch.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
grep -E "^(rate_switch|FAIL|PASS)" "$out/run.log"
if grep -q "^FAIL" "$out/run.log" || ! grep -q "^PASS rate_switch" "$out/run.log"; then
  grep -q "^FAIL" "$out/run.log" || echo "FAIL simulation ended without a result, see $out/run.log"
  echo "rate_switch: FAIL $netlist${sdf:+ with $sdf}"
  exit 1
fi
echo "rate_switch: PASS $netlist${sdf:+ with $sdf}"
