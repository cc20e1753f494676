#!/usr/bin/env bash
# the 25G clock gate takes its enable from the first synchronizer stage, so a
# switch to 25G can start the new clock within a ref25 period of the last 10G
# pulse and the rate-switch check must refuse the netlist
# usage: tests/cases/rate_switch_bypass.sh [NETLIST]
set -uo pipefail

netlist=${1:-build/flow/final.v}
out=build/sims/cases/rate_switch_bypass
mkdir -p "$out"

python3 - "$netlist" "$out/netlist.v" <<'PYTHON' || exit 1
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
first = re.search(r"\\u_clock_switch\.u_sync25\.first_stage\S*\s*\(([^;]*?)\);", text, re.S)
gate = re.search(r"\\u_clock_switch\.u_gate25\.u_cell\s*\(([^;]*?)\);", text, re.S)
if first is None or gate is None:
    sys.exit("FAIL no 25G synchronizer first stage or clock gate in " + source)
first_qn = re.search(r"\.QN\(([^()]*)\)", first.group(1)).group(1).strip()
enable = re.search(r"\.ENA\(([^()]*)\)", gate.group(1))
text = text[:gate.start(1) + enable.start(1)] + "bypass_enable25" + text[gate.start(1) + enable.end(1):]
end = text.rindex("endmodule")
text = (text[:end]
        + f" INVx1_ASAP7_75t_R bypass_inverter (.A({first_qn} ), .Y(bypass_enable25));\n"
        + text[end:])
header_end = text.index(");") + 2
text = text[:header_end] + "\n wire bypass_enable25;" + text[header_end:]
open(target, "w").write(text)
print(f"case: 25G clock gate enabled from {first_qn}, the first stage's QN, through an inverter")
PYTHON

if scripts/rate_switch.sh -o "$out" "$out/netlist.v" +switches=32 > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "FAIL rate-switch check passed a netlist without break-before-make"
  exit 1
fi
if ! grep -q "^FAIL low phase of .* to 25G, under the limit" "$out/check.log"; then
  cat "$out/check.log"
  echo "FAIL rate-switch check failed, but not on a short low phase going to 25G"
  exit 1
fi
grep -m 3 "^FAIL" "$out/check.log"
echo "rate_switch_bypass: PASS, the check refused the netlist"
