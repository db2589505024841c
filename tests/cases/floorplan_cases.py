#!/usr/bin/env python3
# Floorplan check cases

import importlib.util
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")

spec = importlib.util.spec_from_file_location("check_floorplan", SCRIPT)
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)


def rounded(value):
    return round(value, 3)


def good_case():
    width, height = check.TOP_SIZE
    slice_width, slice_height = check.SLICE_SIZE
    strip = check.STRIP_HEIGHT
    slice_top = strip + slice_height

    # Feedback SRAMs under slice 1's southeast and slice 2's southwest SRAMs, pins facing each other
    bank0_x = rounded(check.SLICE_ORIGINS[1][0] + slice_width - 1.08 - 16.72)
    bank1_x = rounded(check.SLICE_ORIGINS[2][0] + 1.08 + 33.25 - 16.72)
    writer_x = rounded((bank0_x + 16.72 + bank1_x) / 2)

    macros = []
    obstructions = []
    for index, (x, y) in enumerate(check.SLICE_ORIGINS):
        box = [rounded(x), y, rounded(x + slice_width), rounded(slice_top)]
        macros.append({"name": f"u_slice{index}", "master": "tru_slice", "box": box, "location": [rounded(x), y],
                       "orient": "R0", "status": "FIRM", "pin_center": [rounded(x + slice_width / 2), rounded(y + 0.2)],
                       "logic_center": [rounded(x + slice_width / 2), rounded(strip / 2)], "cells_near": [],
                       "layers": ["LVTN", "M1", "M2", "M3", "M4", "M5"]})
        for layer in range(1, 6):
            obstructions.append({"layer": f"M{layer}", "box": [box[0], rounded(y + 1.08), box[2], rounded(slice_top - 1.08)]})
    macros.append({"name": "u_feedback_bank0.u_macro", "master": "fakeram_256x64",
                   "box": [bank0_x, 4.32, rounded(bank0_x + 16.72), 46.32], "location": [rounded(bank0_x + 16.72), 4.32],
                   "orient": "MY", "status": "FIRM", "pin_center": [rounded(bank0_x + 16.708), 25.0],
                   "logic_center": [writer_x, 24.0], "cells_near": [[rounded(bank0_x + 18.0), 20.0, rounded(bank0_x + 19.0), 20.27]],
                   "layers": ["M1", "M2", "M3", "M4"]})
    macros.append({"name": "u_feedback_bank1.u_macro", "master": "fakeram_256x64",
                   "box": [bank1_x, 4.32, rounded(bank1_x + 16.72), 46.32], "location": [bank1_x, 4.32],
                   "orient": "R0", "status": "FIRM", "pin_center": [rounded(bank1_x + 0.012), 25.0],
                   "logic_center": [writer_x, 24.0], "cells_near": [[rounded(bank1_x - 3.0), 20.0, rounded(bank1_x - 2.0), 20.27]],
                   "layers": ["M1", "M2", "M3", "M4"]})

    def port(name, direction, x, y, layer, sig="SIGNAL"):
        return {"name": name, "direction": direction, "sig": sig, "center": [rounded(x), rounded(y)], "layers": [layer]}

    north = height - 0.05
    ports = [
        port("clk", "INPUT", 1.74, 0.096, "M5", "CLOCK"),
        port("rst_n", "INPUT", 2.892, 0.096, "M5"),
        port("ret_data[0]", "INPUT", width / 2 - 60, 0.05, "M5"),
        port("rsq_valid", "OUTPUT", bank0_x, 0.05, "M5"),
        port("l1_valid", "OUTPUT", writer_x, 0.05, "M5"),
        port("cfg_req", "INPUT", 0.05, 20.0, "M4"),
        port("cfg_clk", "INPUT", 0.05, 25.0, "M4", "CLOCK"),
        port("scan_in[0]", "INPUT", 0.05, 30.0, "M4"),
        port("test_mode", "INPUT", 0.05, 40.0, "M4"),
        port("VDD", "INOUT", 20.0, 100.0, "M9", "POWER"),
    ]
    for index, (x, _) in enumerate(check.SLICE_ORIGINS):
        ports.append(port(f"rf{index}_data[0]", "OUTPUT", x + 20, north, "M5"))
        ports.append(port(f"iss{index}_valid", "INPUT", x + 60, north, "M5"))

    chains = []
    for chain, clock in enumerate(check.CHAINS["tru"]):
        blocks = [f"u_slice{index}/scan_in[{chain}]" for index in range(4)] if clock == "clk" else []
        chains.append({"input": f"scan_in[{chain}]", "output": f"scan_out[{chain}]", "flops": 700 if blocks else 78,
                       "blocks": blocks, "clocks": [clock], "fault": None})

    return {
        "generated_by": "tests/cases/floorplan_cases.py",
        "design": "tru",
        "die": [0, 0, rounded(width), rounded(height)],
        "core": [0, 0.27, rounded(width), rounded(height - 0.27)],
        "routing_layers": ["M2", "M7"],
        "rows": [[0, 0.27, rounded(bank0_x - 2.0), 3.24], [rounded(bank0_x + 18.5), 0.27, rounded(bank1_x - 1.8), 3.24],
                 [0, rounded(slice_top + 1.08), rounded(width), rounded(height - 0.27)]],
        "cell_area": 1000.0,
        "unplaced_cells": 0,
        "macros": macros,
        "obstructions": obstructions,
        "ports": ports,
        "chains": chains,
        "scan_flops": 5678,
        "unchained_flops": [],
        "unchained_count": 0,
    }


def bad_case(good):
    bad = json.loads(json.dumps(good))
    bad["expected_failures"] = ["orientation u_feedback_bank0.u_macro", "origin u_slice1", "grid u_slice1",
                                "blockage u_slice1", "pins l1_.*", "L1 pins east of them", "routing layers", "chain 8"]

    # Turn bank 0 so that its pins face away from the writer.
    bank = next(m for m in bad["macros"] if m["name"] == "u_feedback_bank0.u_macro")
    bank["orient"] = "R0"
    bank["pin_center"] = [rounded(bank["box"][0] + 0.012), 25.0]

    # Shift slice 1 off the 1.728 um grid, away from its blockages.
    slice1 = next(m for m in bad["macros"] if m["name"] == "u_slice1")
    x = rounded(slice1["location"][0] + 0.048)
    slice1["location"][0] = x
    slice1["box"][0] = x
    slice1["box"][2] = rounded(x + check.SLICE_SIZE[0])

    # Move an L1 pin to the west edge, route up to M9, and put a cfg_clk flop on chain 8.
    next(p for p in bad["ports"] if p["name"] == "l1_valid")["center"] = [0.05, 45.0]
    bad["routing_layers"] = ["M2", "M9"]
    bad["chains"][8]["clocks"] = ["cfg_clk", "clk"]
    return bad


def main():
    good = good_case()
    for name, facts in (("floorplan_top_good.json", good), ("floorplan_top_bad.json", bad_case(good))):
        path = os.path.join(HERE, name)
        with open(path, "w") as file:
            json.dump(facts, file, indent=1)
            file.write("\n")
        print(f"Wrote {path}")


if __name__ == "__main__":
    main()
