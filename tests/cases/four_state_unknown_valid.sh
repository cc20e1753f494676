#!/usr/bin/env bash
# the cell that drives agg0_valid takes its input from a new undriven net,
# so agg0_valid is unknown after reset and the four-state check must refuse it
# usage: tests/cases/four_state_unknown_valid.sh [NETLIST]
set -uo pipefail

netlist=${1:-build/flow/final.v}
out=build/sims/cases/four_state_unknown_valid
mkdir -p "$out"

python3 - "$netlist" "$out/netlist.v" <<'PYTHON' || exit 1
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
driver = re.search(r"^\s*\w+\s+(\\\S+|\w+)\s*\(([^;]*?\.(?:Y|QN|Q)\(agg0_valid\)[^;]*?)\);", text, re.M | re.S)
if driver is None:
    sys.exit("FAIL no cell drives agg0_valid in " + source)
pins = driver.group(2)
first_input = re.search(r"\.(?!(?:Y|QN|Q)\()\w+\(([^()]*)\)", pins)
changed = pins[:first_input.start(1)] + "floating_agg0_valid" + pins[first_input.end(1):]
text = text[:driver.start(2)] + changed + text[driver.end(2):]
header_end = text.index(");") + 2
text = text[:header_end] + "\n wire floating_agg0_valid;" + text[header_end:]
open(target, "w").write(text)
print(f"case: {driver.group(1)} input {first_input.group(1).strip()} replaced by an undriven net")
PYTHON

if scripts/four_state.sh -o "$out" "$out/netlist.v" +cycles=200 > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "FAIL four-state check passed a netlist with agg0_valid undriven"
  exit 1
fi
if ! grep -q "^FAIL agg0_valid is unknown" "$out/check.log"; then
  cat "$out/check.log"
  echo "FAIL four-state check failed, but not on agg0_valid"
  exit 1
fi
grep -m 2 "^FAIL agg0_valid" "$out/check.log"
echo "four_state_unknown_valid: PASS, the check refused the netlist"
