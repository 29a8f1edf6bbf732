#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_modules  # noqa: E402
from scan_shift import cell_library, trace_design  # noqa: E402

# BROKEN NETLISTS
# si_rewired:  the middle flop of the chain takes its scan input from its own scan enable net. The
#              trace then ends at scan_en, and the chain shifts out a constant after that flop.
#              A functional net would be a weaker choice, since it may come from another flop and
#              so leave a shorter chain that still shifts.
# se_tied_low: the middle flop of the chain has its scan enable tied low, so its links are intact
#              and only the simulation can see that it captures D while shifting.
CASES = ("si_rewired", "se_tied_low")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one scan chain broken")
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {args.netlist}")
    pins, _, _ = cell_library(modules, "icarus")
    chain = next((c for c in trace_design(modules, pins, args.top).chains if c.index == args.chain), None)
    if chain is None or chain.error or len(chain.flops) < 3:
        raise NetlistError(f"chain {args.chain} of {args.top} cannot be traced, so there is nothing to break")
    middle = len(chain.flops) // 2
    victim = chain.flops[middle]

    with open(args.netlist) as handle:
        text = handle.read()
    found = list(re.finditer(r"\bSDF[HL]\w+\s+" + re.escape(victim) + r"\s*\((.*?)\);", text, re.S))
    if len(found) != 1:
        raise NetlistError(f"flop {victim} is written {len(found)} times in {args.netlist}")
    body = found[0].group(1)
    enable = re.search(r"\.SE\(([^()]*)\)", body)
    if enable is None or ".SI(" not in body:
        raise NetlistError(f"flop {victim} has no scan enable or scan input connected")
    if args.case == "si_rewired":
        broken = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({enable.group(1)})", body)
    else:
        broken = re.sub(r"\.SE\([^()]*\)", lambda _: ".SE(1'b0)", body)
    start, end = found[0].span(1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"{args.case}: flop {victim}, number {len(chain.flops) - middle} of {len(chain.flops)} on chain {args.chain}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"break_chain: {error}")
        sys.exit(1)
