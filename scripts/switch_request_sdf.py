#!/usr/bin/env python3
# usage: scripts/switch_request_sdf.py NETLIST OUTDIR DELAY_PS...

import re
import sys

GATES = ("request25", "request10")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")

# the enable of the 10G branch keeps the name of the output port that it drives
SIGNAL_NAMES = {"rate_10g": "enable10"}

module_pattern = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def instances(body):
    cells = {}
    for cell, name, pins in instance_pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin.strip(): net.strip() for pin, net in pin_pattern.findall(pins)}
        cells[name.strip().lstrip("\\")] = (cell, connections)
    return cells


def main():
    if len(sys.argv) < 4:
        fail("usage: switch_request_sdf.py NETLIST OUTDIR DELAY_PS...")
    netlist, out = sys.argv[1:3]
    delays = [int(delay) for delay in sys.argv[3:]]
    modules = dict(module_pattern.findall(open(netlist).read()))
    if "tsi_clock_switch" not in modules:
        fail(f"{netlist} has no tsi_clock_switch")
    top = instances(modules["tsi_clock_switch"])

    drivers = {}
    for name, (cell, connections) in top.items():
        for pin in OUTPUT_PINS:
            if pin in connections:
                drivers[connections[pin]] = f"{name}.{pin}"

    for gate in GATES:
        cells = {name: connections for name, (_, connections) in top.items() if name.startswith(f"{gate}_cell")}
        if not cells:
            fail(f"{netlist} has no cells of the {gate} gate")
        internal = {net for connections in cells.values() for pin, net in connections.items() if pin in OUTPUT_PINS}
        sinks = {}
        for name, connections in sorted(cells.items()):
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS and net not in internal:
                    sinks.setdefault(net, []).append(f"{name}.{pin}")

        for net, pins in sorted(sinks.items()):
            if net not in drivers:
                fail(f"{gate} input {net} has no driving cell in {netlist}")
            signal = SIGNAL_NAMES.get(net, net)
            for delay in delays:
                path = f"{out}/{gate}_{signal}_{delay}.sdf"
                with open(path, "w") as sdf:
                    sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "tsi_clock_switch")\n')
                    sdf.write(" (DIVIDER .)\n (TIMESCALE 1ps)\n")
                    sdf.write(' (CELL\n  (CELLTYPE "tsi_clock_switch")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
                    for pin in pins:
                        sdf.write(f"    (INTERCONNECT {drivers[net]} {pin} ({delay}) ({delay}))\n")
                    sdf.write("   )\n  )\n )\n)\n")
                print(f"{gate} {signal} {delay} {path}")

if __name__ == "__main__":
    main()
