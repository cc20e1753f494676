#!/usr/bin/env bash
# references drawn too short for the limit, and with a 20 ps pulse, which the
# rate-switch check must refuse as a short phase and as a glitch
# usage: tests/cases/rate_switch_short_reference.sh [NETLIST]
set -uo pipefail

netlist=${1:-build/flow/final.v}
out=build/sims/cases/rate_switch_short_reference
mkdir -p "$out/short" "$out/glitch"

scripts/rate_switch.sh -o "$out/short" "$netlist" +switches=2 +resets=0 +ref25_high=400 +ref25_low=400 > "$out/short.log" 2>&1 &
scripts/rate_switch.sh -o "$out/glitch" "$netlist" +switches=2 +resets=0 +ref25_high=20 +ref25_low=834 > "$out/glitch.log" 2>&1 &
wait

status=0
if ! grep -q "^FAIL high phase of 400 ps at the switch output" "$out/short.log" \
    || ! grep -q "^FAIL low phase of 400 ps at the register clock" "$out/short.log"; then
  cat "$out/short.log"
  echo "FAIL rate-switch check did not refuse ref25 drawn at 400/400 ps"
  status=1
fi
if ! grep -q "^FAIL glitch at the switch output, high phase of 20 ps" "$out/glitch.log" \
    || ! grep -q "^FAIL glitch at the register clock, high phase of 20 ps" "$out/glitch.log"; then
  cat "$out/glitch.log"
  echo "FAIL rate-switch check did not refuse a 20 ps pulse of ref25"
  status=1
fi
if [[ $status -eq 0 ]]; then
  grep -m 1 "^FAIL" "$out/short.log"
  grep -m 1 "^FAIL" "$out/glitch.log"
  echo "rate_switch_short_reference: PASS, the check refused both"
fi
exit $status
