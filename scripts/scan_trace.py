#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CHAINS = 16
KIT = "/opt/orfs/flow/platforms/asap7/verilog"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")


def base_cell(cell):
    return SUFFIX.sub("", cell)


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x\d", base_cell(cell)) is not None


def output_pins(model_dir):
    outputs = {}
    files = glob.glob(os.path.join(model_dir, "stdcell", "*.v")) + glob.glob(os.path.join(model_dir, "*.v"))
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                words = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b|\blogic\b", " ", declaration.group(1))
                pins.update(name.strip() for name in words.split(",") if name.strip())
            outputs[base_cell(match.group(1))] = pins
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    offsets = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.startswith(("//", "/*")):
            tokens.append(token)
            offsets.append(match.start())

    def name(token):
        return token[1:] if token.startswith("\\") else token

    insts = {}
    assigns = []
    ports = {}
    position = 0
    count = len(tokens)

    def expression(start):
        depth = 0
        index = start
        while True:
            token = tokens[index]
            if token in ("(", "{", "["):
                depth += 1
            elif token in (")", "}", "]"):
                if depth == 0:
                    break
                depth -= 1
            elif token in (",", ";", "=") and depth == 0:
                break
            index += 1
        return tokens[start:index], index

    def single_net(parts):
        if len(parts) == 1:
            return name(parts[0])
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
            return f"{name(parts[0])}[{parts[2]}]"
        return None

    while position < count:
        token = tokens[position]
        if token in ("module", "endmodule"):
            if token == "module":
                while tokens[position] != ";":
                    position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = position
            while tokens[end] != ";":
                end += 1
            if token != "wire":
                parts = tokens[position + 1:end]
                width = None
                if parts and parts[0] == "[":
                    width = (int(parts[1]), int(parts[3]))
                    parts = parts[5:]
                for part in parts:
                    if part != ",":
                        ports[name(part)] = (token, width)
            position = end + 1
        elif token == "assign":
            lhs, index = expression(position + 1)
            rhs, index = expression(index + 1)
            assigns.append((single_net(lhs), single_net(rhs)))
            position = index + 1
        else:
            cell = token
            inst = name(tokens[position + 1])
            index = position + 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = name(tokens[index + 1])
                parts, index = expression(index + 3)
                index += 1
                net = single_net(parts) if parts else None
                if net is None and parts:
                    net = "".join(parts)
                pins[pin] = net
            insts[inst] = (cell, pins, offsets[position], offsets[index + 1] + 1)
            position = index + 2
    return text, insts, assigns, ports


def trace(netlist, model_dir, cone_path=None):
    outputs = output_pins(model_dir)
    text, insts, assigns, ports = read_netlist(netlist)
    problems = []

    # nets joined by assign statements
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for lhs, rhs in assigns:
        if lhs is None or rhs is None:
            continue
        left, right = root(lhs), root(rhs)
        if left != right:
            alias[left] = right

    drivers = {}
    for port, (direction, width) in ports.items():
        if direction != "input":
            continue
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            drivers.setdefault(root(bit), []).append(("port", bit, None))
    unknown = set()
    for inst, (cell, pins, _, _) in insts.items():
        cell_outputs = outputs.get(base_cell(cell))
        if cell_outputs is None:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if net is not None and pin in cell_outputs:
                drivers.setdefault(root(net), []).append(("cell", inst, pin))

    for cell in sorted(unknown):
        problems.append(f"no model for cell {cell}")

    chains = []
    for chain in range(CHAINS):
        flops = []
        latches = []
        inversions = 0
        start = None
        error = None
        visited = set()
        net = root(f"scan_out[{chain}]")
        while True:
            if re.match(r"\d+'", net):
                error = f"reaches the constant {net}"
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                error = f"net {net} has {len(found)} drivers"
                break
            kind, inst, pin = found[0]
            if kind == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", inst)
                if match:
                    start = int(match.group(1))
                else:
                    error = f"reaches the input port {inst}"
                break
            if inst in visited:
                error = f"loops at {inst}"
                break
            visited.add(inst)
            cell, pins, _, _ = insts[inst]
            base = base_cell(cell)
            if is_scan_flop(cell) and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = pins.get("SI")
            elif re.match(r"DLLx\d", base) and pin == "Q":
                latches.append(inst)
                net = pins.get("D")
            elif re.match(r"(BUF|HB)\w*", base) and pin == "Y":
                net = pins.get("A")
            elif re.match(r"INV\w*", base) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            else:
                error = f"reaches {cell} {inst} pin {pin}"
                break
            if net is None:
                error = f"{inst} has its input unconnected"
                break
            net = root(net)
        flops.reverse()
        latches.reverse()
        if error is None and start != chain:
            error = f"starts at scan_in[{start}]"
        if error is not None:
            problems.append(f"chain {chain} {error}, {len(flops)} scan flops traced back from scan_out[{chain}]")
        chains.append({"chain": chain, "flops": flops, "latches": latches, "inverted": inversions % 2, "start": start})

    # every scan flop on exactly one chain
    seen = {}
    for entry in chains:
        for flop in entry["flops"]:
            seen.setdefault(flop, []).append(entry["chain"])
    all_flops = [inst for inst, (cell, _, _, _) in insts.items() if is_scan_flop(cell)]
    missing = [flop for flop in all_flops if flop not in seen]
    shared = [flop for flop, where in seen.items() if len(where) > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for flop in shared[:4]:
        problems.append(f"scan flop {flop} on chains {' '.join(str(c) for c in seen[flop])}")
    if len(shared) > 4:
        problems.append(f"{len(shared)} scan flops on more than one chain")

    # Everything that scan_out depends on in shift, with the D pins of the scan flops cut. A flop
    # that does not take SI then turns its chain to X, so the smaller netlist fails wherever the
    # whole one could.
    if cone_path is not None:
        keep = set()
        pending = [root(f"scan_out[{chain}]") for chain in range(CHAINS)]
        reached = set()
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for kind, inst, _ in drivers.get(net, []):
                if kind != "cell" or inst in keep:
                    continue
                keep.add(inst)
                cell, pins, _, _ = insts[inst]
                cell_outputs = outputs.get(base_cell(cell), set())
                for pin, input_net in pins.items():
                    if input_net is None or pin in cell_outputs or (pin == "D" and is_scan_flop(cell)):
                        continue
                    pending.append(root(input_net))
        removed = sorted((first, last) for inst, (_, _, first, last) in insts.items() if inst not in keep)
        with open(cone_path, "w") as handle:
            position = 0
            for first, last in removed:
                handle.write(text[position:first])
                position = last
            handle.write(text[position:])
        print(f"shift cone: {len(keep)} of {len(insts)} cells kept")

    return chains, len(all_flops), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scan-shift/trace.txt")
    parser.add_argument("--cone", help="write the netlist cut to what scan_out depends on in shift")
    parser.add_argument("--models", default=KIT)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"FAIL netlist {args.netlist} not found")
        return 1
    try:
        chains, total, problems = trace(args.netlist, args.models, args.cone)
    except (IndexError, ValueError, KeyError) as error:
        print(f"FAIL cannot read {args.netlist}: {error!r}")
        return 1

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("chain flops latches inverted start\n")
        for entry in chains:
            start = "-" if entry["start"] is None else entry["start"]
            handle.write(f"{entry['chain']} {len(entry['flops'])} {len(entry['latches'])} {entry['inverted']} {start}\n")

    for entry in chains:
        print(f"chain {entry['chain']:2d}: {len(entry['flops'])} scan flops, {len(entry['latches'])} lockup latches, "
              f"{'inverted' if entry['inverted'] else 'true'} at scan_out")
    on_chains = {flop for entry in chains for flop in entry["flops"]}
    print(f"scan flops in the netlist: {total}, on chains: {len(on_chains)}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
