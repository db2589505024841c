#!/usr/bin/env python3
"""Break one scan flop of a netlist, for the failing case of the shift check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_chains as chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("cut", "enable"), required=True,
                        help="cut: tie the flop's SI low; enable: tie its SE low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pick the middle flop of the chain
    modules = chains.parse_netlist([args.netlist])
    directions, buffers = chains.read_cell_ports(args.models)
    tracer = chains.Tracer(modules, directions, buffers)
    _, flops, _ = tracer.trace(args.top, f"scan_out[{args.chain}]")
    victim = flops[len(flops) // 2][0]
    if "/" in victim:
        sys.exit(f"mutate: FAIL flop {victim} is inside a block; mutate the block's own netlist")

    with open(args.netlist) as handle:
        text = handle.read()
    reference = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_]", victim) else victim
    match = re.search(r"^(\s*SDF\w+\s+)" + re.escape(reference) + r"\s*\(", text, flags=re.M)
    if not match:
        sys.exit(f"mutate: FAIL instance {victim} not found in {args.netlist}")
    end = text.index(");", match.end())
    instance = text[match.start():end]
    pin = "SI" if args.mode == "cut" else "SE"
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}(scan_mutant_low)", instance)
    if count != 1:
        sys.exit(f"mutate: FAIL pin {pin} of {victim} not found")

    # Tie the pin low with a cell of its own, declared ahead of the flop
    tie = "wire scan_mutant_low;\n TIELOx1_ASAP7_75t_R scan_mutant_tie (.L(scan_mutant_low));\n"
    text = text[:match.start()] + "\n" + tie + changed + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"mutate: {args.mode}: {pin} of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain "
          f"{args.chain}, tied low in {args.out}")


if __name__ == "__main__":
    main()
