#!/usr/bin/env python3
"""Cell count and Vt mix of a synthesized netlist, from Yosys' stat -json."""

import json
import re
import sys


def main():
    with open(sys.argv[1]) as file:
        text = file.read()
    stat = json.loads(text[text.index("\n{") + 1:])
    design = stat["design"]
    cells = design.get("num_cells_by_type", {})
    groups = {"flops": 0, "clock gates": 0, "macros": 0, "tie and buffers": 0, "logic": 0}
    vt = {"L": 0, "R": 0, "SL": 0}
    modules = set(stat.get("modules", {}))
    modules |= {name.lstrip("\\") for name in modules}
    for name, count in cells.items():
        if name in modules or name.lstrip("\\") in modules:
            continue
        if name.startswith("$"):
            print(f"unmapped cell {name}: {count}")
            return 1
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not flavour:
            groups["macros"] += count
            continue
        vt[flavour.group(1)] += count
        if re.match(r"(DFF|SDF|ASYNC_DFF)", name):
            groups["flops"] += count
        elif name.startswith("ICG"):
            groups["clock gates"] += count
        elif re.match(r"(TIE|BUFx2_ASAP7_75t_L$)", name):
            groups["tie and buffers"] += count
        else:
            groups["logic"] += count
    cell_count = sum(vt.values())
    print(f"cells {cell_count} (without macros)")
    for group, count in groups.items():
        print(f"  {group:16s} {count}")
    for flavour, count in vt.items():
        share = 100.0 * count / cell_count if cell_count else 0.0
        print(f"  {flavour + 'VT':16s} {count} ({share:.1f}%)")
    print(f"area {design.get('area', 0.0):.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
