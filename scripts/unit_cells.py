#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
UNIT_NAMES = {
    "u_ingress": "ingress port",
    "u_queue": "descriptor queue",
    "u_buffer": "frame buffer",
    "u_merge": "merge",
    "u_time_counter": "time counter",
    "u_registers": "register file",
    "u_register_bridge": "register bridge",
    "u_ahb_slave": "AHB slave",
    "u_clock_switch": "clock switch",
    "u_core_test_mux": "test clock muxes",
    "u_hclk_test_mux": "test clock muxes",
}
UNIT_ORDER = [
    "ingress port",
    "descriptor queue",
    "frame buffer",
    "merge",
    "time counter",
    "register file",
    "register bridge",
    "AHB slave",
    "clock switch",
    "reset synchronizers",
    "test clock muxes",
    "top level",
]
PATH = re.compile(r"^(?:gen_(?:port|merge)\[(\d+)\]\.)?(u_\w+?)(?:\.|\[|\$|$)(.*)$")
PART = re.compile(r"^(?:gen_\w+\[\d+\]\.)?(u_\w+)")
ANONYMOUS = re.compile(r"^_\d+_$")
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]+)\s*\)")


def net_key(text):
    return text.strip().lstrip("\\").replace(" ", "")


def place(name):
    match = PATH.match(name.lstrip("\\"))
    if not match:
        return None
    copy, instance, rest = match.groups()
    if instance.endswith("reset_sync"):
        return ("reset synchronizers", copy, instance, "")
    unit = UNIT_NAMES.get(instance)
    if unit is None:
        return None
    part = PART.match(rest)
    return (unit, copy, instance, part.group(1) if part else "")


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for statement in text.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S)
        match = STATEMENT.match(statement)
        if not match:
            continue
        kind, name, pins = match.groups()
        if kind in {"module", "input", "output", "inout", "wire", "assign", "reg"}:
            continue
        connections = CONNECTION.findall(pins)
        outputs = [net_key(net) for pin, net in connections if pin in OUTPUT_PINS or pin.startswith("rd_out")]
        inputs = [net_key(net) for pin, net in connections if not (pin in OUTPUT_PINS or pin.startswith("rd_out"))]
        cells.append({"kind": kind, "name": name.lstrip("\\"), "outputs": outputs, "inputs": inputs})
    return cells


def attribute(cells):
    readers = collections.defaultdict(list)
    drivers = {}
    for index, cell in enumerate(cells):
        for net in cell["inputs"]:
            readers[net].append(index)
        for net in cell["outputs"]:
            drivers[net] = index

    # named cells, and cells that drive a named net
    owner = [None] * len(cells)
    how = collections.Counter()
    for index, cell in enumerate(cells):
        found = place(cell["name"])
        if found:
            owner[index] = found
            how["instance name"] += 1
            continue
        if not ANONYMOUS.match(cell["name"]):
            owner[index] = ("top level", None, None, "")
            how["instance name"] += 1
            continue
        for net in cell["outputs"]:
            found = place(net)
            if found:
                owner[index] = found
                how["output net name"] += 1
                break

    # unnamed logic joins the unit whose cells read it, else the unit that feeds it
    for step, neighbours in (("read by", lambda cell: [i for net in cell["outputs"] for i in readers[net]]),
                             ("fed from", lambda cell: [drivers[net] for net in cell["inputs"] if net in drivers])):
        changed = True
        while changed:
            changed = False
            for index, cell in enumerate(cells):
                if owner[index]:
                    continue
                votes = collections.Counter(owner[i] for i in neighbours(cell) if owner[i])
                if votes:
                    owner[index] = votes.most_common(1)[0][0]
                    how[f"{step} its unit"] += 1
                    changed = True
    for index in range(len(cells)):
        if owner[index] is None:
            owner[index] = ("top level", None, None, "")
            how["none"] += 1
    return owner, how


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/results/asap7/tarsier_tsi/base/1_2_yosys.v")
    parser.add_argument("--parts", default="merge", help="unit whose parts are also listed")
    args = parser.parse_args()

    try:
        cells = read_cells(args.netlist)
    except OSError as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1
    macros = [cell for cell in cells if not cell["kind"].endswith(("_L", "_R", "_SL"))]
    cells = [cell for cell in cells if cell["kind"].endswith(("_L", "_R", "_SL"))]
    if not cells:
        print(f"FAIL no standard cells found in {args.netlist}")
        return 1

    owner, how = attribute(cells)
    totals = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    copies = collections.defaultdict(set)
    parts = collections.Counter()
    part_flops = collections.Counter()
    for cell, (unit, copy, instance, part) in zip(cells, owner):
        totals[unit] += 1
        copies[unit].add((copy, instance))
        flop = bool(FLOP.match(cell["kind"]))
        flops[unit] += flop
        gates[unit] += bool(GATE.match(cell["kind"]))
        if unit == args.parts:
            parts[part or "own logic"] += 1
            part_flops[part or "own logic"] += flop

    print(f"{'unit':<20} {'copies':>6} {'cells':>8} {'per copy':>8} {'flops':>7} {'gates':>6}")
    for unit in UNIT_ORDER:
        if unit not in totals:
            continue
        count = len(copies[unit])
        print(f"{unit:<20} {count:>6} {totals[unit]:>8,} {round(totals[unit] / count):>8,} {flops[unit]:>7,} {gates[unit]:>6,}")
    print(f"{'all':<20} {'':>6} {sum(totals.values()):>8,} {'':>8} {sum(flops.values()):>7,} {sum(gates.values()):>6,}")
    print(f"SRAM macros {len(macros)}")
    print()
    print(f"{args.parts} parts, all copies")
    for part, count in parts.most_common():
        print(f"  {part:<18} {count:>8,} {part_flops[part]:>7,}")
    print()
    print("cells counted by " + ", ".join(f"{step} {count:,}" for step, count in how.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
