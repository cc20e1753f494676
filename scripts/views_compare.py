#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

# ports compared, with their direction
PORTS = [
    ("ing0_data[0]", "input"),
    ("agg0_ready", "input"),
    ("agg0_data[0]", "output"),
    ("hwdata[0]", "input"),
    ("hrdata[0]", "output"),
]
MODE_CLOCKS = {"func25": "ref25", "func10": "ref10"}
CLOCK_PINS = {"ref25": "ref25_clk", "ref10": "ref10_clk", "hclk": "hclk"}
AHB_PORTS = ("hwdata", "hrdata")

# the hand-off SDC's output load, in fF
LOAD = 4.0


def liberty_pin(path, pin):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"{path} has no pin {pin}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError(f"{path}: pin {pin} is not closed")


def arcs(block):
    found = {}
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", block, re.S):
        body = timing.group(1)
        kind = re.search(r"timing_type : (\w+);", body).group(1)
        related = re.search(r'related_pin : "([^"]+)";', body).group(1)
        tables = {}
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", body, re.S):
            values = [float(value) for value in re.search(r'values\("([^"]*)"\)', table.group(3)).group(1).split(",")]
            index = re.search(r'index_1\("([^"]*)"\)', table.group(3))
            loads = [float(value) for value in index.group(1).split(",")] if index else None
            tables[table.group(1)] = (loads, values)
        found[(kind, related)] = tables
    return found


def at_load(table):
    loads, values = table
    if loads is None:
        return values[0]
    position = min(max(bisect.bisect_left(loads, LOAD), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (LOAD - low) / (high - low)


def signoff_facts(path):
    facts = {"slack": [], "reference": {}, "period": {}, "uncertainty": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                facts["slack"].append(fields[1:])
            elif fields[0] == "reference":
                facts["reference"][fields[1]] = float(fields[3]) * 1000.0
            elif fields[0] == "clock":
                facts["period"][fields[1]] = float(fields[2]) * 1000.0
            elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
                facts["uncertainty"][(fields[4], fields[2])] = float(fields[3]) * 1000.0
    return facts


def port_slack(facts, port, side, direction):
    slacks = []
    for side_name, kind, _, slack, end, start in facts["slack"]:
        if side_name != side:
            continue
        if direction == "input" and start == port and not kind.startswith("output"):
            slacks.append(float(slack) * 1000.0)
        if direction == "output" and end == port and kind.startswith("output"):
            slacks.append(float(slack) * 1000.0)
    return min(slacks) if slacks else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", default="func25")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    rows = []
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            lib = os.path.join(args.views, f"tarsier_tsi_{mode}_{corner}.lib")
            facts = signoff_facts(os.path.join(args.signoff, mode, corner, "sta.tsv"))
            for port, direction in PORTS:
                clock = "hclk" if port.startswith(AHB_PORTS) else MODE_CLOCKS[mode]
                period = facts["period"][clock]
                reference = facts["reference"][clock]
                setup_margin = facts["uncertainty"].get((clock, "-setup"), 0.0)
                hold_margin = facts["uncertainty"].get((clock, "-hold"), 0.0)
                budget = 0.4 * period if port.startswith("ing") else 0.65 * period
                if port.startswith(AHB_PORTS):
                    budget = 2000.0
                model = arcs(liberty_pin(lib, port))
                clock_pin = CLOCK_PINS[clock]
                setup_slack = port_slack(facts, port, "max", direction)
                hold_slack = port_slack(facts, port, "min", direction)
                # sign-off keeps the worst path of each endpoint, which for some registers
                # starts elsewhere than at the port, so a port can lack a slack
                if direction == "input":
                    setup = model[("setup_rising", clock_pin)]
                    hold = model[("hold_rising", clock_pin)]
                    model_late = max(setup["rise_constraint"][1][0], setup["fall_constraint"][1][0])
                    model_early = max(hold["rise_constraint"][1][0], hold["fall_constraint"][1][0])
                    signoff_late = None if setup_slack is None else period - setup_margin - reference - budget - setup_slack
                    signoff_early = None if hold_slack is None else reference - hold_margin - hold_slack
                    names = ("setup", "hold")
                else:
                    edge = model[("rising_edge", clock_pin)]
                    model_late = max(at_load(edge["cell_rise"]), at_load(edge["cell_fall"]))
                    model_early = min(at_load(edge["cell_rise"]), at_load(edge["cell_fall"]))
                    signoff_late = None if setup_slack is None else period + reference - budget - setup_margin - setup_slack
                    signoff_early = None if hold_slack is None else reference + hold_margin + hold_slack
                    names = ("clock to output, late", "clock to output, early")
                for name, model_value, signoff_value, slack in (
                    (names[0], model_late, signoff_late, setup_slack),
                    (names[1], model_early, signoff_early, hold_slack),
                ):
                    rows.append((mode, corner, port, name, model_value, signoff_value, slack))

    print(".. list-table:: Liberty models against sign-off's port timing (generated by scripts/views_compare.py)")
    print("   :header-rows: 1")
    print("   :widths: 10 8 16 22 12 12 10 10")
    print()
    for heading in ("Mode", "Corner", "Port", "Arc", "Liberty (ps)", "Sign-off (ps)", "Difference", "Slack (ps)"):
        print(f"   {'* -' if heading == 'Mode' else '  -'} {heading}")
    for mode, corner, port, name, model_value, signoff_value, slack in rows:
        print(f"   * - {mode}")
        print(f"     - {corner}")
        print(f"     - ``{port}``")
        print(f"     - {name}")
        print(f"     - {model_value:.1f}")
        if signoff_value is None:
            print("     - none")
            print("     - none")
            print("     - none")
            continue
        print(f"     - {signoff_value:.1f}")
        print(f"     - {model_value - signoff_value:+.1f}")
        print(f"     - {slack:+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
