#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--mode", choices=["tie", "cross"], default="tie",
                        help="tie the SI pin low, or move it onto the middle of another chain")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    out = args.out or f"build/scan-shift/cases/scan_break_{args.mode}.v"
    chains, _, problems = scan_trace.trace(args.netlist, scan_trace.KIT)
    if problems:
        print("\n".join(problems))
        print(f"{args.netlist} has broken chains already")
        return 1
    text, insts, _, _ = scan_trace.read_netlist(args.netlist)

    flops = chains[args.chain]["flops"]
    victim = flops[len(flops) // 2]
    if args.mode == "tie":
        net = "1'b0"
    else:
        other = chains[(args.chain + 8) % len(chains)]["flops"]
        net = insts[other[len(other) // 2]][1]["SI"]
        net = net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "

    _, _, first, last = insts[victim]
    statement, count = re.subn(r"\.SI\((?:[^()]|\\\S+)*\)", f".SI({net})", text[first:last])
    if count != 1:
        print(f"no single SI connection on {victim}")
        return 1
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text[:first] + statement + text[last:])
    print(f"chain {args.chain}: SI of {victim}, scan flop {len(flops) // 2 + 1} of {len(flops)}, now on {net.strip()}")
    print(f"written {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
