#!/usr/bin/env python3
# Physical targets of both levels

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 10.0
SLICE_COUNT = 4
SLVT_LIMIT = 35.0
SLICE_MASTER = "tru_slice"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT_NAME = re.compile(r"_SL$")

DEFAULTS = {
    "utilization": ["build/tru_slice/8_final.odb"],
    "channels": ["build/tru/8_final.odb"],
    "slvt": ["build/tru_slice/8_final.odb", "build/tru/8_final.odb"],
}


# Extraction, run inside openroad -python

def extract(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{odb_path}: no block in the database")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {
        "database": odb_path,
        "design": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "rows": [],
        "macros": [],
        "masters": {},
    }
    for row in block.getRows():
        site = row.getSite()
        facts["rows"].append({"box": box(row.getBBox()), "sites": row.getSiteCount(),
                              "site_area": site.getWidth() * site.getHeight() / dbu ** 2})

    # count instances by master
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            halo = inst.getHalo()
            facts["macros"].append({
                "name": inst.getName(),
                "master": name,
                "box": box(inst.getBBox()),
                "halo": [halo.xMin() / dbu, halo.yMin() / dbu, halo.xMax() / dbu, halo.yMax() / dbu] if halo else None,
                "placed": inst.isPlaced(),
            })
            continue
        entry = facts["masters"].setdefault(name, {
            "count": 0,
            "area": master.getWidth() * master.getHeight() / dbu ** 2,
            "type": master.getType(),
        })
        entry["count"] += 1

    with open(out_path, "w") as file:
        json.dump(facts, file, indent=1)


def read_facts(database, save=None):
    if not os.path.isfile(database):
        raise Failure(f"database {database} is missing")
    with tempfile.TemporaryDirectory() as folder:
        out = save or os.path.join(folder, "facts.json")
        print(f"Reading {database}", flush=True)
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                                     "--extract", database, out], capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"openroad could not read {database}: {error}")
        if result.returncode != 0 or not os.path.isfile(out):
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise Failure(f"openroad could not read {database}")
        with open(out) as file:
            return json.load(file)


def load_facts(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read facts {path}: {error}")


# Checks

class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)

    def info(self, name, detail):
        print(f"info {name}: {detail}", flush=True)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Failure(f"{what} is not a number: {value!r}")
    return float(value)


def rectangle(value, what):
    if not isinstance(value, list) or len(value) != 4:
        raise Failure(f"{what} is not a rectangle: {value!r}")
    return [number(v, what) for v in value]


def masters(facts):
    entries = facts.get("masters")
    if not isinstance(entries, dict) or not entries:
        raise Failure("no standard cells in the facts")
    for name, entry in entries.items():
        if not isinstance(entry, dict):
            raise Failure(f"master {name} is unreadable")
        for key in ("count", "area", "type"):
            if key not in entry:
                raise Failure(f"master {name} has no {key}")
        number(entry["count"], f"count of {name}")
        number(entry["area"], f"area of {name}")
    return entries


def is_physical(name, entry):
    return entry["type"] in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name) is not None


def check_utilization(facts, report):
    design = facts.get("design", "?")
    rows = facts.get("rows")
    if not isinstance(rows, list) or not rows:
        raise Failure("no rows in the facts")
    row_area = sum(number(row["sites"], "row sites") * number(row["site_area"], "site area") for row in rows)
    if row_area <= 0:
        raise Failure("the rows have no area")

    # Fill and decaps are left out; taps, clock and repair buffers count.
    cell_area = 0.0
    counted = 0
    for name, entry in masters(facts).items():
        if entry["type"] == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", name):
            continue
        cell_area += entry["count"] * entry["area"]
        counted += entry["count"]
    utilization = 100.0 * cell_area / row_area
    low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    report.item(f"utilization {design}", low <= utilization <= high,
                f"{utilization:.2f}% ({cell_area:.1f} um2 in {counted} cells over {row_area:.1f} um2 of rows), "
                f"target {UTILIZATION_TARGET:.0f}% +- {UTILIZATION_TOLERANCE:.0f} points")

    core = rectangle(facts.get("core"), "core")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for macro in facts.get("macros", []):
        outline = rectangle(macro["box"], f"outline of {macro.get('name')}")
        halo = macro.get("halo") or [0, 0, 0, 0]
        blocked += (outline[2] - outline[0] + halo[0] + halo[2]) * (outline[3] - outline[1] + halo[1] + halo[3])
    report.info("areas", f"core {core_area:.1f} um2, macros with their halos {blocked:.1f} um2, "
                f"rows {row_area:.1f} um2 (the rows are the denominator)")


def check_channels(facts, report):
    die = rectangle(facts.get("die"), "die")
    slices = [m for m in facts.get("macros", []) if m.get("master") == SLICE_MASTER]
    report.item("slice count", len(slices) == SLICE_COUNT, f"{len(slices)} {SLICE_MASTER} instances, {SLICE_COUNT} planned")
    if not slices:
        return
    boxes = sorted(((rectangle(m["box"], f"outline of {m['name']}"), m["name"]) for m in slices),
                   key=lambda entry: entry[0][0])
    unplaced = [m["name"] for m in slices if not m.get("placed", False)]
    report.item("slices placed", not unplaced, ", ".join(unplaced) + " not placed" if unplaced else "all placed")

    # Gaps in x from the west edge, between neighbours and to the east edge
    gaps = [("west edge", boxes[0][1], boxes[0][0][0] - die[0])]
    for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
        in_row = left[1] < right[3] and right[1] < left[3]
        report.item(f"row {left_name} {right_name}", in_row,
                    f"y {left[1]:.3f} to {left[3]:.3f} and {right[1]:.3f} to {right[3]:.3f}")
        gaps.append((f"{left_name} to", right_name, right[0] - left[2]))
    gaps.append(("east edge", boxes[-1][1], die[2] - boxes[-1][0][2]))
    for where, name, gap in gaps:
        report.item(f"channel {where} {name}", 0.0 <= gap <= CHANNEL_LIMIT,
                    f"{gap:.3f} um, limit {CHANNEL_LIMIT:.0f} um" + (" (overlap)" if gap < 0 else ""))


def slvt_counts(facts):
    total = 0
    slvt = 0
    for name, entry in masters(facts).items():
        if is_physical(name, entry):
            continue
        total += int(entry["count"])
        if SLVT_NAME.search(name):
            slvt += int(entry["count"])
    if total == 0:
        raise Failure("no logic cells in the facts")
    return slvt, total


def check_slvt(all_facts, report):
    print("Counting every standard cell with a logic function, clock and repair buffers and tie cells included;"
          " fillers, decaps, taps and macros left out. SLVT masters end in _SL.")
    counts = {}
    for facts in all_facts:
        design = facts.get("design", "?")
        slvt, total = slvt_counts(facts)
        counts[design] = (slvt, total, facts)
        share = 100.0 * slvt / total
        report.item(f"slvt {design}", share <= SLVT_LIMIT,
                    f"{share:.2f}% ({slvt} of {total} cells), limit {SLVT_LIMIT:.0f}%")

    # The block as built, with each slice counted once per instance
    if "tru" in counts and "tru_slice" in counts:
        copies = sum(1 for m in counts["tru"][2].get("macros", []) if m.get("master") == SLICE_MASTER)
        slvt = counts["tru"][0] + copies * counts["tru_slice"][0]
        total = counts["tru"][1] + copies * counts["tru_slice"][1]
        report.info("slvt block", f"{100.0 * slvt / total:.2f}% ({slvt} of {total} cells, {copies} slices)")


def main():
    if "--extract" in sys.argv:
        index = sys.argv.index("--extract")
        extract(sys.argv[index + 1], sys.argv[index + 2])
        return 0

    parser = argparse.ArgumentParser(description="Hold the databases to the utilization, channel and SLVT targets")
    parser.add_argument("target", choices=sorted(DEFAULTS))
    parser.add_argument("databases", nargs="*", help="OpenROAD databases (default: the final ones)")
    parser.add_argument("--facts", nargs="+", help="read facts from these JSON files instead of databases")
    parser.add_argument("--save", help="folder for the facts read from each database")
    args = parser.parse_args()

    report = Report()
    try:
        if args.facts:
            sources = args.facts
            all_facts = [load_facts(path) for path in sources]
        else:
            sources = args.databases or DEFAULTS[args.target]
            all_facts = []
            for database in sources:
                save = None
                if args.save:
                    os.makedirs(args.save, exist_ok=True)
                    save = os.path.join(args.save, os.path.basename(os.path.dirname(os.path.abspath(database)))
                                        + "_" + os.path.splitext(os.path.basename(database))[0] + ".json")
                all_facts.append(read_facts(database, save))
        if args.target == "utilization":
            for facts in all_facts:
                check_utilization(facts, report)
        elif args.target == "channels":
            for facts in all_facts:
                check_channels(facts, report)
        else:
            check_slvt(all_facts, report)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"{args.target}: FAIL")
        return 1
    except (KeyError, TypeError, ValueError) as error:
        print(f"FAIL facts are incomplete: {error!r}")
        print(f"{args.target}: FAIL")
        return 1

    if report.failed:
        print(f"{args.target}: FAIL ({len(report.failed)} items: {', '.join(report.failed)})")
        return 1
    print(f"{args.target}: PASS ({', '.join(sources)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
