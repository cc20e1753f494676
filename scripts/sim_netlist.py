#!/usr/bin/env python3
# usage: scripts/sim_netlist.py probes NETLIST OUT.svh
#        scripts/sim_netlist.py sdf NETLIST SDF OUT.v

import re
import sys

SWITCH_OUTPUT = "u_clock_switch.u_join.u_cell"
TREE_ROOT = "u_core_test_mux.u_cell"
REGISTER_PREFIX = "gen_port[0].u_ingress."
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "rd_out")
REGISTERS = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC", "fakeram")
INVERTING = ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI")
NON_UNATE = ("XOR", "XNOR")

instance_pattern = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*)\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_cells(text):
    cells = {}
    driver = {}
    for match in instance_pattern.finditer(text):
        cell, name, pins = match.group(2), match.group(4), match.group(6)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in pin_pattern.findall(pins)}
        cells[name] = (cell, connections)
        for pin in OUTPUT_PINS:
            if pin in connections:
                driver[connections[pin]] = name
    return cells, driver


# buffers and inverters back to the tree root, none through a clock gate
def clock_path(cells, driver, name):
    path = []
    net = cells[name][1].get("CLK")
    while net in driver:
        source = driver[net]
        cell, connections = cells[source]
        path.append(cell)
        if source == TREE_ROOT:
            return path
        if not cell.startswith(("BUF", "INV", "CKINV", "HB")):
            return None
        net = connections.get("A")
    return None


def reference(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def probes(netlist, out_path):
    cells, driver = read_cells(open(netlist).read())
    if SWITCH_OUTPUT not in cells:
        fail(f"{netlist} has no {SWITCH_OUTPUT}")
    candidates = sorted(name for name, (cell, _) in cells.items()
                        if cell.startswith("SDFH") and name.startswith(REGISTER_PREFIX))
    for name in candidates:
        path = clock_path(cells, driver, name)
        if path is not None:
            break
    else:
        fail(f"no scan flop under {REGISTER_PREFIX} is clocked from {TREE_ROOT} without a clock gate")

    inverters = sum(1 for cell in path if cell.startswith(("INV", "CKINV")))
    with open(out_path, "w") as out:
        out.write(f"`define SWITCH_OUTPUT_CLOCK dut.{reference(SWITCH_OUTPUT)}.Y\n")
        out.write(f"`define CORE_REGISTER_CLOCK dut.{reference(name)}.CLK\n")
        out.write(f'`define CORE_REGISTER_NAME "{name}"\n')
    print(f"core register {name}, {len(path)} cells to the tree root, {inverters} of them inverters")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# rise and fall of an SDF entry, each the largest figure of its triple
def rise_fall(values):
    figures = []
    for triple in re.findall(r"\(([^()]*)\)", values):
        parts = [float(part) for part in triple.split(":") if part]
        figures.append(max(parts) if parts else 0.0)
    if len(figures) == 1:
        figures.append(figures[0])
    return tuple(figures[:2])


def worst(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]))


# arcs per instance, each a list of its condition and delays, and wire
# delays per sink pin
def read_sdf(path):
    arcs = {}
    wires = {}
    instance = ""
    condition = None
    in_checks = False
    pin_split = re.compile(r"^(.*[^\\])\.([^.]+)$")
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if in_checks:
                in_checks = stripped != ")"
                continue
            if stripped.startswith("(DIVIDER"):
                divider = re.escape(stripped[len("(DIVIDER"):].strip(" )"))
                pin_split = re.compile(rf"^(.*[^\\]){divider}([^{divider}]+)$")
            elif stripped.startswith("(TIMINGCHECK"):
                in_checks = True
            elif stripped.startswith("(COND"):
                condition = stripped[len("(COND"):].strip()
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].strip(" )"))
            elif stripped.startswith("(INTERCONNECT"):
                _, _, sink, values = stripped.split(" ", 3)
                split = pin_split.match(sink)
                if split:
                    wires[(unescape(split.group(1)), split.group(2))] = rise_fall(values)
            elif stripped.startswith("(IOPATH"):
                _, source, sink, values = stripped.split(" ", 3)
                sink = re.sub(r"\[\d+\]$", "", sink)
                arcs.setdefault(instance, {}).setdefault((source, sink), []).append((condition, rise_fall(values)))
                condition = None
    return arcs, wires


# test pins held in functional mode, through buffers, inverters and ties
def static_values(cells):
    values = {"test_mode": False, "scan_en": False, "scan_clk": False}
    changed = True
    while changed:
        changed = False
        for cell, connections in cells.values():
            if cell.startswith("TIEHI"):
                net, value = connections.get("H"), True
            elif cell.startswith("TIELO"):
                net, value = connections.get("L"), False
            elif cell.startswith(("BUF", "HB", "INV", "CKINV")) and connections.get("A") in values:
                value = values[connections["A"]] != cell.startswith(("INV", "CKINV"))
                net = connections.get("Y")
            else:
                continue
            if net is not None and net not in values:
                values[net] = value
                changed = True
    return values


# the entry whose condition holds for the cell's static inputs, else the
# unconditional one, else the worst of them
def choose_arc(entries, connections, values):
    for condition, delay in entries:
        if condition is None:
            continue
        names = set(re.findall(r"[A-Za-z_]\w*", condition))
        if not all(connections.get(name) in values for name in names):
            continue
        expression = condition.replace("~", " not ").replace("&", " and ").replace("|", " or ")
        if eval(expression, {}, {name: values[connections[name]] for name in names}):
            return delay
    for condition, delay in entries:
        if condition is None:
            return delay
    delay = entries[0][1]
    for _, other in entries[1:]:
        delay = worst(delay, other)
    return delay


def delay_text(delay):
    return f"#({delay[0]:.3f}, {delay[1]:.3f})"


def connection_nets(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection.strip("{}").split(",")]
    return [connection]


def net_text(net):
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


# the SDF's delays put into a copy of the netlist as delayed assignments,
# because icarus annotates a flat netlist of this size far too slowly. A
# register's arcs go on its output and a gate's on each input, turned round
# for an inverting gate, together with the wire delay to that input.
def sdf(netlist, sdf_path, out_path):
    arcs, wires = read_sdf(sdf_path)
    text = open(netlist).read()
    cells, _ = read_cells(text)
    values = static_values(cells)
    declarations = []
    assignments = []
    annotated = set()

    def new_wire():
        name = f"sdf_delay_{len(declarations)}"
        declarations.append(f" wire {name};\n")
        return name

    def rewrite(match):
        cell, name = match.group(2), match.group(4).strip().lstrip("\\")
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            return match.group(0)
        connections = cells[name][1]
        if name in arcs:
            annotated.add(name)
        cell_arcs = {key: choose_arc(entries, connections, values) for key, entries in arcs.get(name, {}).items()}
        register = cell.startswith(REGISTERS)

        def rewrite_pin(pin_match):
            pin, connection = pin_match.groups()
            nets = connection_nets(connection)
            if pin in OUTPUT_PINS:
                delays = [delay for (source, sink), delay in cell_arcs.items() if sink == pin]
                if not register or not delays:
                    return pin_match.group(0)
                delay = delays[0]
                for other in delays[1:]:
                    delay = worst(delay, other)
                replaced = []
                for net in nets:
                    wire = new_wire()
                    assignments.append(f" assign {delay_text(delay)} {net_text(net)} = {wire};\n")
                    replaced.append(wire)
                joined = ", ".join(replaced)
                return f".{pin}({{{joined}}})" if len(replaced) > 1 else f".{pin}({joined})"

            if len(nets) != 1 or "'" in nets[0] or not nets[0]:
                return pin_match.group(0)
            delay = wires.get((name, pin), (0.0, 0.0))
            if not register:
                arc = next((value for (source, _), value in cell_arcs.items() if source == pin), None)
                if arc is not None:
                    if cell.startswith(NON_UNATE):
                        arc = (max(arc), max(arc))
                    elif cell.startswith(INVERTING):
                        arc = (arc[1], arc[0])
                    delay = (delay[0] + arc[0], delay[1] + arc[1])
            if delay == (0.0, 0.0):
                return pin_match.group(0)
            wire = new_wire()
            assignments.append(f" assign {delay_text(delay)} {wire} = {net_text(nets[0])};\n")
            return f".{pin}({wire})"

        pins = pin_pattern.sub(rewrite_pin, match.group(6))
        return f"{match.group(1)}{cell}{match.group(3)}{match.group(4)}{match.group(5)}({pins});"

    text = instance_pattern.sub(rewrite, text)
    if len(annotated) < 0.9 * len(cells):
        fail(f"{sdf_path} gives delays for {len(annotated)} of the {len(cells)} cells of {netlist}")
    header_end = text.index(");") + 2
    body_end = text.rindex("endmodule")
    with open(out_path, "w") as out:
        out.write("`timescale 1ps/1fs\n")
        out.write(text[:header_end] + "\n")
        out.writelines(declarations)
        out.write(text[header_end:body_end])
        out.writelines(assignments)
        out.write(text[body_end:])
    print(f"sdf: delays of {len(annotated)} of {len(cells)} cells and {len(wires)} wires as {len(assignments)} delayed assignments")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "probes":
        probes(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "sdf":
        sdf(*sys.argv[2:5])
    else:
        fail("usage: sim_netlist.py probes NETLIST OUT.svh | sdf NETLIST SDF OUT.v")
