#!/usr/bin/env python3
import argparse
import os
import sys

CHAINS = 16
LIMIT_PERCENT = 10.0


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            if not line.strip():
                continue
            row = dict(zip(header, line.split()))
            chains[int(row["chain"])] = (int(row["flops"]), int(row["latches"]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--chains", default="build/scan-shift/trace.txt", help="chain list written by scan_trace.py")
    source.add_argument("--netlist", help="trace the chains of this netlist instead")
    parser.add_argument("--out", default="build/scan-shift/chains.txt")
    args = parser.parse_args()

    problems = []
    if args.netlist:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import scan_trace

        if not os.path.isfile(args.netlist):
            print(f"FAIL netlist {args.netlist} not found")
            return 1
        traced, _, trace_problems = scan_trace.trace(args.netlist, scan_trace.KIT)
        chains = {entry["chain"]: (len(entry["flops"]), len(entry["latches"])) for entry in traced}
        problems += trace_problems
        source_name = args.netlist
    else:
        try:
            chains = read_chains(args.chains)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL cannot read the chain list {args.chains}: {error}")
            return 1
        source_name = args.chains

    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"{source_name} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    if not chains:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    lengths = [flops for flops, _ in chains.values()]
    longest = max(lengths)
    shortest = min(lengths)
    spread = longest - shortest
    allowed = LIMIT_PERCENT / 100.0 * longest
    share = 100.0 * spread / longest if longest else 100.0
    if longest == 0 or spread > allowed:
        problems.append(f"spread {spread} scan flops is {share:.1f}% of the longest chain, limit {LIMIT_PERCENT:.0f}%")

    lines = [f"{'chain':>5}  {'scan flops':>10}  {'lockup latches':>14}"]
    for chain in sorted(chains):
        flops, latches = chains[chain]
        lines.append(f"{chain:>5}  {flops:>10}  {latches:>14}")
    lines.append("")
    lines.append(f"longest {longest}, shortest {shortest}, spread {spread} ({share:.2f}% of the longest, limit {LIMIT_PERCENT:.0f}%)")
    lines.append(f"scan flops {sum(lengths)}, lockup latches {sum(latches for _, latches in chains.values())}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"chain balance {verdict}: {len(chains)} chains of {shortest} to {longest} scan flops")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
