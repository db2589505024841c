#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SLICE_UTILIZATION = 0.53
# Share of the rows that the clock tree and hold repair take after placement
TREE_SHARE = 0.055
UTILIZATION_TOLERANCE = 0.03
KEEP_OUT = 1.0
GRID_X = 1.728
GRID_Y = 2.16
SLICE_SIZE = (105.408, 164.16)
EDGE_CHANNEL = 3.456
SLICE_CHANNEL = 6.912
STRIP_HEIGHT = 56.16
BAND_HEIGHT = 4.32
TOP_SIZE = (2 * EDGE_CHANNEL + 4 * SLICE_SIZE[0] + 3 * SLICE_CHANNEL, STRIP_HEIGHT + SLICE_SIZE[1] + BAND_HEIGHT)
SLICE_ORIGINS = [(EDGE_CHANNEL + index * (SLICE_SIZE[0] + SLICE_CHANNEL), STRIP_HEIGHT) for index in range(4)]
MACROS = {"tru_slice": {"fakeram7_64x256": 3, "fakeram7_128x64": 1},
          "tru": {"fakeram_256x64": 2, "tru_slice": 4}}
LAYER_LIMIT = {"tru_slice": "M5", "tru": "M7"}
CHAINS = {"tru_slice": ["clk"] * 8, "tru": ["clk"] * 8 + ["cfg_clk"]}
CLOCK_CORNER = 5.0
STEP = 1e-6


# Extraction, run inside openroad -python

def extract(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{odb_path}: no block in the database")
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return round(value / dbu, 4)

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    def is_supply(mterm):
        return mterm.getSigType() in ("POWER", "GROUND")

    def layer_name(level):
        if level is None or level <= 0:
            return None
        layer = tech.findRoutingLayer(level)
        return layer.getName() if layer else None

    facts = {
        "design": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "routing_layers": [layer_name(block.getMinRoutingLayer()), layer_name(block.getMaxRoutingLayer())],
        "rows": [box(row.getBBox()) for row in block.getRows()],
    }

    # standard cells
    cell_area = 0.0
    cells = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() == "CORE_SPACER":
            continue
        cell_area += um(master.getWidth()) * um(master.getHeight())
        if inst.isPlaced():
            cells.append(box(inst.getBBox()))
        else:
            unplaced += 1
    facts["cell_area"] = round(cell_area, 3)
    facts["unplaced_cells"] = unplaced

    # macros
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        outline = box(inst.getBBox())
        pins = [iterm.getBBox() for iterm in inst.getITerms() if not is_supply(iterm.getMTerm())]
        pin_center = None
        if pins:
            pin_center = [um(sum((p.xMin() + p.xMax()) / 2 for p in pins) / len(pins)),
                          um(sum((p.yMin() + p.yMax()) / 2 for p in pins) / len(pins))]
        logic = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or is_supply(iterm.getMTerm()):
                continue
            for other in net.getITerms():
                peer = other.getInst()
                if peer.getMaster().isBlock() or not peer.isPlaced():
                    continue
                rect = peer.getBBox()
                logic.append(((rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2))
        logic_center = None
        if logic:
            logic_center = [um(sum(x for x, _ in logic) / len(logic)), um(sum(y for _, y in logic) / len(logic))]
        margin = KEEP_OUT + 0.5
        near = [c for c in cells if c[2] > outline[0] - margin and c[0] < outline[2] + margin
                and c[3] > outline[1] - margin and c[1] < outline[3] + margin]
        layers = set()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is not None:
                        layers.add(shape.getTechLayer().getName())
        for shape in master.getObstructions():
            if shape.getTechLayer() is not None:
                layers.add(shape.getTechLayer().getName())
        macros.append({
            "name": inst.getName(),
            "master": master.getName(),
            "box": outline,
            "location": [um(value) for value in inst.getLocation()],
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "pin_center": pin_center,
            "logic_center": logic_center,
            "cells_near": near,
            "layers": sorted(layers),
        })
    facts["macros"] = macros

    # top-level blockages
    facts["obstructions"] = []
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        layer = shape.getTechLayer()
        facts["obstructions"].append({"layer": layer.getName() if layer else None, "box": box(shape)})

    # ports
    ports = []
    for bterm in block.getBTerms():
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        entry = {"name": bterm.getName(), "direction": bterm.getIoType(), "sig": bterm.getSigType()}
        if shapes:
            entry["center"] = [um(sum((s.xMin() + s.xMax()) / 2 for s in shapes) / len(shapes)),
                               um(sum((s.yMin() + s.yMax()) / 2 for s in shapes) / len(shapes))]
            entry["layers"] = sorted({s.getTechLayer().getName() for s in shapes})
        ports.append(entry)
    facts["ports"] = ports

    # scan chains
    def output_iterm(inst):
        outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
        return outputs[0] if len(outputs) == 1 else None

    def is_repeater(inst):
        name = inst.getMaster().getName()
        return re.match(r"(BUF|INV|HB)", name) is not None

    def clock_of(iterm):
        net = iterm.getNet() if iterm is not None else None
        for _ in range(64):
            if net is None:
                return None
            bterms = list(net.getBTerms())
            if bterms:
                return bterms[0].getName()
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if len(drivers) != 1:
                return None
            inst = drivers[0].getInst()
            source = None
            for pin in ("CLK", "A"):
                candidate = inst.findITerm(pin)
                if candidate is not None and candidate.getNet() is not None:
                    source = candidate
                    break
            if source is None:
                return None
            net = source.getNet()
        return None

    def successors(net, depth=0):
        found = []
        if net is None or depth > 16:
            return found
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster()
            if master.getName().startswith("SDF") and pin == "SI":
                found.append(("flop", inst, None))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", inst, pin[len("scan_in"):]))
            elif not master.isBlock() and is_repeater(inst):
                output = output_iterm(inst)
                if output is not None:
                    found.extend(successors(output.getNet(), depth + 1))
        return found

    def ends(net, depth=0):
        names = []
        if net is None or depth > 16:
            return names
        names += [bt.getName() for bt in net.getBTerms() if bt.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and not inst.getMaster().isBlock() and is_repeater(inst):
                output = output_iterm(inst)
                if output is not None:
                    names += ends(output.getNet(), depth + 1)
        return names

    chained = set()
    chains = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in"):
            continue
        chain = {"input": name, "output": None, "flops": 0, "blocks": [], "clocks": [], "fault": None}
        net = bterm.getNet()
        clocks = set()
        for _ in range(200000):
            outputs = [end for end in ends(net) if end.startswith("scan_out")]
            following = successors(net)
            if outputs and not following:
                chain["output"] = outputs[0]
                break
            if len(following) != 1:
                chain["fault"] = f"{len(following)} chain successors after {chain['flops']} flops"
                break
            kind, inst, index = following[0]
            if inst.getName() in chained and kind == "flop":
                chain["fault"] = f"{inst.getName()} is in two chains"
                break
            if kind == "flop":
                chained.add(inst.getName())
                chain["flops"] += 1
                clocks.add(clock_of(inst.findITerm("CLK")))
                output = inst.findITerm("QN") or inst.findITerm("Q")
            else:
                chain["blocks"].append(inst.getName() + "/scan_in" + index)
                clocks.add(clock_of(inst.findITerm("clk")))
                output = inst.findITerm("scan_out" + index)
            net = output.getNet() if output is not None else None
        chain["clocks"] = sorted(str(clock) for clock in clocks)
        chains.append(chain)
    facts["chains"] = sorted(chains, key=lambda chain: chain["input"])
    scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    facts["scan_flops"] = len(scan_flops)
    facts["unchained_flops"] = sorted(set(scan_flops) - chained)[:20]
    facts["unchained_count"] = len(set(scan_flops) - chained)

    with open(out_path, "w") as file:
        json.dump(facts, file, indent=1)


# Checks

class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < STEP * 1000


def side_of(center, die):
    x, y = center
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check_outline(facts, level, report):
    width = facts["die"][2] - facts["die"][0]
    height = facts["die"][3] - facts["die"][1]
    planned = SLICE_SIZE if level == "tru_slice" else TOP_SIZE
    report.item("outline", abs(width - planned[0]) < 0.001 and abs(height - planned[1]) < 0.001,
                f"{width:.3f} x {height:.3f} um, planned {planned[0]:.3f} x {planned[1]:.3f}")


def check_utilization(facts, level, report):
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in facts["rows"])
    if row_area <= 0:
        report.item("utilization", False, "no rows")
        return
    utilization = facts["cell_area"] / row_area
    detail = f"{100 * utilization:.1f}% ({facts['cell_area']:.0f} um2 of cells in {row_area:.0f} um2 of rows)"
    if level == "tru_slice":
        placed = SLICE_UTILIZATION - TREE_SHARE
        ok = abs(utilization - placed) <= UTILIZATION_TOLERANCE
        report.item("utilization", ok, detail + f", placed target {100 * placed:.1f} +- {100 * UTILIZATION_TOLERANCE:.0f}"
                    f" ({100 * SLICE_UTILIZATION:.0f} with the clock tree and repair)")
    else:
        report.item("utilization", utilization < 1.0, detail)
    report.item("placed", facts["unplaced_cells"] == 0, f"{facts['unplaced_cells']} cells unplaced")


def overlaps(a, b):
    return a[0] < b[2] - STEP and b[0] < a[2] - STEP and a[1] < b[3] - STEP and b[1] < a[3] - STEP


def check_macro_count(facts, level, report):
    for master, count in MACROS[level].items():
        found = sum(1 for m in facts["macros"] if m["master"] == master)
        report.item(f"macros {master}", found == count, f"{found} of {count}")


def check_keep_outs(facts, report):
    for macro in facts["macros"]:
        outline = macro["box"]
        zone = [outline[0] - KEEP_OUT, outline[1] - KEEP_OUT, outline[2] + KEEP_OUT, outline[3] + KEEP_OUT]
        rows = [r for r in facts["rows"] if overlaps(r, zone)]
        cells = [c for c in macro["cells_near"] if overlaps(c, zone)]
        report.item(f"keep-out {macro['name']}", not rows and not cells,
                    f"{len(rows)} rows and {len(cells)} cells within {KEEP_OUT} um")


def check_orientation(facts, report):
    for macro in facts["macros"]:
        if macro["master"] == "tru_slice":
            continue
        pin, logic, outline = macro["pin_center"], macro["logic_center"], macro["box"]
        if pin is None or logic is None:
            report.item(f"orientation {macro['name']}", False, "no signal pins or no placed logic on them")
            continue
        edge = side_of(pin, outline)
        center = [(outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2]
        toward = {"west": logic[0] < center[0], "east": logic[0] > center[0],
                  "south": logic[1] < center[1], "north": logic[1] > center[1]}[edge]
        report.item(f"orientation {macro['name']}", toward,
                    f"{macro['orient']}, pins on the {edge} edge, logic centre at {logic[0]:.1f}, {logic[1]:.1f}")


def check_slices(facts, report):
    slices = sorted((m for m in facts["macros"] if m["master"] == "tru_slice"), key=lambda m: m["box"][0])
    for index, macro in enumerate(slices):
        x, y = macro["location"]
        planned = SLICE_ORIGINS[index] if index < len(SLICE_ORIGINS) else (None, None)
        report.item(f"origin {macro['name']}", planned[0] is not None and abs(x - planned[0]) < 0.001
                    and abs(y - planned[1]) < 0.001, f"planned {planned[0]:.3f}, {planned[1]:.3f}")
        width = macro["box"][2] - macro["box"][0]
        height = macro["box"][3] - macro["box"][1]
        ok = on_grid(x, GRID_X) and on_grid(y, GRID_Y) and on_grid(width, GRID_X) and on_grid(height, GRID_Y)
        report.item(f"grid {macro['name']}", ok and macro["orient"] == "R0",
                    f"origin {x:.3f}, {y:.3f}, {width:.3f} x {height:.3f} um, {macro['orient']}")
        metals = [name for name in macro["layers"] if layer_number(name) is not None]
        report.item(f"layers {macro['name']}", metals and max(layer_number(name) for name in metals) <= 5,
                    f"abstract uses {', '.join(metals) or 'no metal'}")
        blocked = {o["layer"] for o in facts["obstructions"]
                   if o["box"][0] <= macro["box"][0] + STEP and o["box"][2] >= macro["box"][2] - STEP
                   and overlaps(o["box"], macro["box"])}
        missing = [f"M{level}" for level in range(1, 6) if f"M{level}" not in blocked]
        report.item(f"blockage {macro['name']}", not missing,
                    "M1 to M5 blocked" if not missing else "no blockage on " + ", ".join(missing))
    return slices


def port_groups(level, slices):
    if level == "tru_slice":
        return [(r"(rf|iss)_.*", "north", None)]
    groups = [(r"(ret|rsq)_.*", "south", None), (r"l1_.*", "south", None), (r"(clk|rst_n)", "south", None),
              (r"(cfg_.*|scan_.*|test_mode)", "west", None)]
    for index, macro in enumerate(slices):
        groups.append((rf"(rf|iss){index}_.*", "north", macro["box"]))
    return groups


def check_pins(facts, level, slices, report):
    die = facts["die"]
    ports = [p for p in facts["ports"] if p["sig"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in ports if "center" not in p]
    report.item("pins placed", not unplaced, f"{len(unplaced)} without a shape" if unplaced else f"{len(ports)} pins")
    placed = [p for p in ports if "center" in p]
    limit = layer_number(LAYER_LIMIT[level])
    high = [p["name"] for p in placed if any((layer_number(l) or 99) > limit for l in p["layers"])]
    report.item("pin layers", not high, f"{len(high)} pins above {LAYER_LIMIT[level]}" if high else f"all at or below {LAYER_LIMIT[level]}")

    grouped = set()
    for pattern, edge, window in port_groups(level, slices):
        members = [p for p in placed if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", p["name"]))]
        grouped.update(p["name"] for p in members)
        wrong = [p["name"] for p in members if side_of(p["center"], die) != edge]
        if window is not None:
            wrong += [p["name"] for p in members if not window[0] - STEP <= p["center"][0] <= window[2] + STEP]
        report.item(f"pins {pattern}", members and not wrong,
                    f"{len(members)} pins, {len(wrong)} off the {edge} edge" + (" or outside the slice" if window else ""))
    if level == "tru_slice":
        others = [p for p in placed if p["name"] not in grouped]
        wrong = [p["name"] for p in others if side_of(p["center"], die) != "south"]
        report.item("pins south", not wrong, f"{len(others)} pins, {len(wrong)} off the south edge")
        clock = [p for p in placed if p["name"] == "clk"]
        middle = (die[0] + die[2]) / 2
        report.item("clock pin", clock and abs(clock[0]["center"][0] - middle) < CLOCK_CORNER,
                    f"x = {clock[0]['center'][0]:.2f}, middle {middle:.2f}" if clock else "missing")
        return
    texture = [p["center"][0] for p in placed if re.match(r"(ret|rsq)_", p["name"])]
    feedback = [p["center"][0] for p in placed if p["name"].startswith("l1_")]
    if texture and feedback:
        middle = (die[0] + die[2]) / 2
        centered = abs((min(texture) + max(texture)) / 2 - middle) < 0.25 * (die[2] - die[0])
        report.item("texture pins in the middle", centered, f"{min(texture):.1f} to {max(texture):.1f} um")
        report.item("L1 pins east of them", min(feedback) > max(texture),
                    f"{min(feedback):.1f} to {max(feedback):.1f} um")
    clock = [p for p in placed if p["name"] == "clk"]
    report.item("clock pin at the southwest corner",
                clock and clock[0]["center"][0] - die[0] < CLOCK_CORNER and clock[0]["center"][1] - die[1] < CLOCK_CORNER,
                f"at {clock[0]['center'][0]:.2f}, {clock[0]['center'][1]:.2f}" if clock else "missing")


def check_chains(facts, level, slices, report):
    expected = CHAINS[level]
    chains = {chain["input"]: chain for chain in facts["chains"]}
    report.item("chain count", len(chains) == len(expected), f"{len(chains)} of {len(expected)}")
    for index, clock in enumerate(expected):
        chain = chains.get(f"scan_in[{index}]")
        if chain is None:
            report.item(f"chain {index}", False, "no scan_in port")
            continue
        problems = []
        if chain["fault"]:
            problems.append(chain["fault"])
        if chain["output"] != f"scan_out[{index}]":
            problems.append(f"ends at {chain['output']}")
        if chain["clocks"] != [clock]:
            problems.append(f"clocks {', '.join(chain['clocks']) or 'none'}")
        if level == "tru" and clock == "clk":
            seen = sorted(entry.split("/")[0] for entry in chain["blocks"])
            if seen != sorted(m["name"] for m in slices):
                problems.append(f"passes {len(seen)} slices")
        report.item(f"chain {index}", not problems,
                    "; ".join(problems) or f"{chain['flops']} flops, {len(chain['blocks'])} slices, on {clock}")
    report.item("every scan flop chained", facts["unchained_count"] == 0 and facts["scan_flops"] > 0,
                f"{facts['scan_flops']} scan flops, {facts['unchained_count']} outside a chain")


def check_routing_layers(facts, level, report):
    low, high = facts["routing_layers"]
    limit = LAYER_LIMIT[level]
    ok = high is not None and layer_number(high) <= layer_number(limit) and layer_number(low) >= 1
    report.item("routing layers", ok, f"set to {low} to {high}, limit {limit}" if high else "no routing layer setting")


def check(facts, level):
    report = Report()
    print(f"Checking {facts['design']} as {level}")
    if facts["design"] != level:
        report.item("design", False, f"database holds {facts['design']}")
    check_outline(facts, level, report)
    check_utilization(facts, level, report)
    check_macro_count(facts, level, report)
    check_keep_outs(facts, report)
    check_orientation(facts, report)
    slices = check_slices(facts, report) if level == "tru" else []
    check_pins(facts, level, slices, report)
    check_routing_layers(facts, level, report)
    check_chains(facts, level, slices, report)
    print(f"{report.passed} passed, {len(report.failed)} failed")
    return report.failed


def main():
    if "--extract" in sys.argv:
        index = sys.argv.index("--extract")
        extract(sys.argv[index + 1], sys.argv[index + 2])
        return 0

    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets")
    parser.add_argument("level", choices=sorted(LAYER_LIMIT))
    parser.add_argument("database", nargs="?", help="placed .odb of the level")
    parser.add_argument("--facts", help="read the facts from this JSON file instead of a database")
    parser.add_argument("--save", help="write the facts read from the database to this JSON file")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if exactly the items under expected_failures in the facts fail")
    args = parser.parse_args()

    if args.facts:
        with open(args.facts) as file:
            facts = json.load(file)
    elif args.database:
        if not os.path.isfile(args.database):
            print(f"FAIL cannot read {args.database}")
            return 1
        with tempfile.TemporaryDirectory() as folder:
            out = args.save or os.path.join(folder, "facts.json")
            print(f"Reading {args.database}")
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                                     "--extract", args.database, out], capture_output=True, text=True)
            if result.returncode != 0 or not os.path.isfile(out):
                print(result.stdout[-2000:] + result.stderr[-2000:])
                print(f"FAIL openroad could not read {args.database}")
                return 1
            with open(out) as file:
                facts = json.load(file)
    else:
        parser.error("give a database or --facts")

    try:
        failed = check(facts, args.level)
    except (KeyError, TypeError, ValueError) as error:
        print(f"FAIL facts are incomplete: {error!r}")
        return 1
    if args.expect_fail:
        expected = facts.get("expected_failures")
        if not expected:
            print("FAIL no expected_failures in the facts")
            return 1
        if sorted(failed) != sorted(expected):
            print(f"FAIL expected to fail on {sorted(expected)}, failed on {sorted(failed)}")
            return 1
        print(f"Detected all {len(expected)} planted faults")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
