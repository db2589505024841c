#!/usr/bin/env python3
# Flat timing and clock checks of both levels

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION_SCRIPT = os.path.join(HERE, "flat_timing.tcl")
SHARED_SDC = "/opt/signoff/sdc.tcl"
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

SETUP_CORNERS = ("ss",)
HOLD_CORNERS = ("ss", "ff")
CLOCK_CORNER = "ss"
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
STAGE_CORNERS = ("ss", "ff")
SLICES = 4

TIMING_FIGURES = ["no_spef", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
PARASITIC_FIGURES = ["unannotated_drivers", "partially_annotated_drivers"]
CLOCK_FIGURES = ["clock_sinks", "clock_insertion_ps", "clock_earliest_ps", "clock_skew_ps", "slices_mean_ps",
                 "top_registers", "top_offset_min_ps", "top_offset_max_ps", "stage_registers", "stage_offset_min_ps",
                 "stage_offset_max_ps", "stage_registers_outside", "stage_registers_other_clock"] + \
    [f"slice{index}_{name}" for index in range(SLICES)
     for name in ("clock_pin_ps", "insertion_ps", "skew_ps", "mean_ps")]

LATENCY_RULE = ("Latency is the propagated arrival of the rising edge of clk from the clk port, taken midway"
                " between the early and late arrivals, with the SDC's derates as loaded.")


class Failure(Exception):
    pass


def fingerprint(paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(path.encode())
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def stamp(path):
    info = os.stat(path)
    return [os.path.abspath(path), info.st_size, info.st_mtime_ns]


def check_inputs(args):
    inputs = {"top netlist": args.top_netlist, "slice netlist": args.slice_netlist, "func SDC": args.sdc,
              "slice SDC": args.slice_sdc}
    if not args.no_spef:
        inputs.update({"top SPEF": args.top_spef, "slice SPEF": args.slice_spef})
    missing = [f"{what} {path}" for what, path in inputs.items() if not path or not os.path.isfile(path)
               or os.path.getsize(path) == 0]
    for tool in ("sta",):
        if not any(os.access(os.path.join(folder, tool), os.X_OK) for folder in os.environ["PATH"].split(os.pathsep)):
            missing.append(f"tool {tool}")
    if missing:
        raise Failure("missing: " + ", ".join(missing))


def constraint_files(sdc):
    # The mode file sources the common one beside it.
    folder = os.path.dirname(sdc)
    files = [sdc]
    with open(sdc) as file:
        for name in re.findall(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", file.read()):
            files.append(os.path.join(folder, name))
    files.append(SHARED_SDC)
    return [path for path in files if os.path.isfile(path)]


# The bound on the top's south stage and the slice's south ports, as the
# slice's constraints set them
def stage_settings(args):
    with open(args.slice_sdc) as file:
        text = file.read()
    bound = re.search(r"^set stage_offset ([0-9.]+)\s*$", text, re.MULTILINE)
    ports = {name: re.search(rf"^set {name} {{([^}}]*)}}\s*$", text, re.MULTILINE)
             for name in ("south_ports", "scan_ports")}
    missing = [name for name, match in [("stage_offset", bound)] + list(ports.items()) if not match]
    if missing:
        raise Failure(f"{args.slice_sdc} sets no {', '.join(missing)}")
    patterns = args.south_ports or " ".join(match.group(1) for match in ports.values()).split()
    return float(bound.group(1)), patterns


def session_key(args, corner):
    inputs = [args.top_netlist, args.slice_netlist]
    if not args.no_spef:
        inputs += [args.top_spef, args.slice_spef]
    return {
        "corner": corner,
        "no_spef": args.no_spef,
        "inputs": [stamp(path) for path in inputs],
        "scripts": fingerprint([SESSION_SCRIPT] + constraint_files(args.sdc)),
        "stage": list(args.stage),
    }


def run_session(args, corner):
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "session.log")
    key_path = os.path.join(folder, "session.json")
    key = session_key(args, corner)

    # Reuse a complete session on the same inputs
    if not args.fresh and os.path.isfile(key_path) and os.path.isfile(log_path):
        with open(key_path) as file:
            saved = json.load(file)
        if saved.get("key") == key and saved.get("complete"):
            print(f"flat_timing: {corner}: reusing the session of {saved['finished']} on the same inputs ({log_path})",
                  flush=True)
            return log_path
    if os.path.exists(key_path):
        os.remove(key_path)

    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_OUT=folder, PLATFORM_DIR=PLATFORM_DIR,
                       TOP_NETLIST=args.top_netlist, SLICE_NETLIST=args.slice_netlist,
                       TOP_SPEF=args.top_spef or "", SLICE_SPEF=args.slice_spef or "",
                       NO_SPEF="1" if args.no_spef else "0", FUNC_SDC=args.sdc,
                       STAGE_OFFSET=f"{args.stage[0]:g}", SOUTH_PORTS=" ".join(args.stage[1]))
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), SESSION_SCRIPT]
    print(f"flat_timing: {corner}: running {' '.join(command)} (log {log_path})", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(("flat_timing:", "Error")):
                    print(f"  {corner} {time.time() - start:5.0f} s  {line.rstrip()}", flush=True)
            status = process.wait()
        finally:
            watchdog.cancel()
    if time.time() - start >= args.timeout:
        raise Failure(f"{corner} session passed its time-out of {args.timeout} s")
    complete = status == 0 and "flat_timing: session complete" in open(log_path).read()
    if not complete:
        with open(log_path) as file:
            errors = [line.rstrip() for line in file if line.startswith("Error")]
        raise Failure(f"{corner} session did not complete (exit {status}"
                      + (f", {errors[-1]}" if errors else "") + f"), see {log_path}")
    with open(key_path, "w") as file:
        json.dump({"key": key, "complete": True, "finished": time.strftime("%Y-%m-%d %H:%M:%S")}, file, indent=1)
    print(f"flat_timing: {corner}: session took {time.time() - start:.0f} s", flush=True)
    return log_path


def read_session(log_path, corner, needed):
    figures = {}
    paths = []
    stage_lines = []
    complete = False
    with open(log_path) as file:
        for line in file:
            if line.startswith("figure"):
                match = re.fullmatch(r"figure (\w+) (-?[0-9.]+(?:e[-+]?\d+)?)", line.strip())
                if not match:
                    raise Failure(f"{corner}: unreadable figure line '{line.strip()}' in {log_path}")
                figures[match.group(1)] = float(match.group(2))
            elif line.startswith("path "):
                fields = line.split()
                if len(fields) != 7:
                    raise Failure(f"{corner}: unreadable path line '{line.strip()}' in {log_path}")
                paths.append(fields[1:])
            elif line.startswith("flat_timing: stage register"):
                stage_lines.append(line.strip())
            elif line.startswith("flat_timing: session complete"):
                complete = True
    if not complete:
        raise Failure(f"{corner}: the session log {log_path} has no closing line")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"{corner}: figures missing from {log_path}: {', '.join(missing)}")
    return figures, paths, stage_lines


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)

    def info(self, name, detail):
        print(f"info {name}: {detail}", flush=True)


def judge_timing(sessions, report):
    for corner, (figures, paths, _) in sessions.items():
        if figures["no_spef"] == 0:
            report.item(f"parasitics {corner}", figures["unannotated_drivers"] == 0
                        and figures["partially_annotated_drivers"] == 0,
                        f"{figures['unannotated_drivers']:.0f} loaded drivers without parasitics, "
                        f"{figures['partially_annotated_drivers']:.0f} partially annotated")
        for check, corners in (("setup", SETUP_CORNERS), ("hold", HOLD_CORNERS)):
            wns = figures[f"{check}_wns_ps"]
            tns = figures[f"{check}_tns_ps"]
            detail = f"worst slack {wns:.1f} ps, TNS {tns:.1f} ps"
            if corner in corners:
                report.item(f"{check} {corner}", wns >= 0.0, detail + ", limit 0")
            else:
                report.info(f"{check} {corner}", detail)
            for rank, slack, clock, start, end in (p[1:] for p in paths if p[0] == check):
                print(f"     {check} {corner} #{rank} {float(slack):9.1f} ps  {clock}  {start} -> {end}")


def judge_clock(sessions, report, bound):
    print(f"flat_timing: {LATENCY_RULE}")
    for corner, (figures, _, stage_lines) in sessions.items():
        detail = (f"latest {figures['clock_insertion_ps']:.1f} ps, earliest {figures['clock_earliest_ps']:.1f} ps "
                  f"over {figures['clock_sinks']:.0f} flop and SRAM clock pins")
        if corner == CLOCK_CORNER:
            report.item(f"insertion {corner}", figures["clock_insertion_ps"] <= INSERTION_LIMIT,
                        f"{figures['clock_insertion_ps']:.1f} ps, limit {INSERTION_LIMIT:.0f} ps")
            report.item(f"skew {corner}", figures["clock_skew_ps"] <= SKEW_LIMIT,
                        f"{figures['clock_skew_ps']:.1f} ps ({detail}), limit {SKEW_LIMIT:.0f} ps")
        else:
            report.info(f"insertion {corner}", f"{figures['clock_insertion_ps']:.1f} ps")
            report.info(f"skew {corner}", f"{figures['clock_skew_ps']:.1f} ps ({detail})")
        for index in range(SLICES):
            report.info(f"slice u_slice{index} {corner}",
                        f"clock pin at {figures[f'slice{index}_clock_pin_ps']:.1f} ps, insertion from it "
                        f"{figures[f'slice{index}_insertion_ps']:.1f} ps, skew "
                        f"{figures[f'slice{index}_skew_ps']:.1f} ps, mean {figures[f'slice{index}_mean_ps']:.1f} ps")
        report.info(f"top registers {corner}",
                    f"{figures['top_registers']:.0f} flops from {figures['top_offset_min_ps']:+.1f} to "
                    f"{figures['top_offset_max_ps']:+.1f} ps off the slices' mean of {figures['slices_mean_ps']:.1f} ps")
        stage_detail = (f"{figures['stage_registers']:.0f} registers from {figures['stage_offset_min_ps']:+.1f} to "
                        f"{figures['stage_offset_max_ps']:+.1f} ps off the slices' mean, "
                        f"{figures['stage_registers_outside']:.0f} beyond {bound:g} ps, "
                        f"{figures['stage_registers_other_clock']:.0f} not on clk")
        if corner in STAGE_CORNERS:
            report.item(f"stage registers {corner}", figures["stage_registers"] > 0
                        and figures["stage_registers_outside"] == 0 and figures["stage_registers_other_clock"] == 0,
                        stage_detail + f", limit {bound:g} ps")
            for line in stage_lines:
                print(f"     {corner} {line.removeprefix('flat_timing: ')}")
        else:
            report.info(f"stage registers {corner}", stage_detail)
    for corner in STAGE_CORNERS:
        if corner not in sessions:
            report.item(f"stage registers {corner}", False,
                        f"no {corner} session, so the south stage is unchecked there")


def main():
    parser = argparse.ArgumentParser(description="Time the top with its four slices flattened")
    parser.add_argument("check", choices=["timing", "clock"])
    parser.add_argument("--corners", nargs="+", choices=["ss", "ff"], default=["ss", "ff"])
    parser.add_argument("--top-netlist", default="build/tru/8_final.v")
    parser.add_argument("--slice-netlist", default="build/tru_slice/8_final.v")
    parser.add_argument("--top-spef", default="build/tru/8_final.spef")
    parser.add_argument("--slice-spef", default="build/tru_slice/8_final.spef")
    parser.add_argument("--sdc", default="constraints/tru_func.sdc")
    parser.add_argument("--slice-sdc", default="constraints/tru_slice.sdc",
                        help="sets the bound on the top's south stage and the slice's south ports")
    parser.add_argument("--south-ports", nargs="+", help="slice port patterns in place of the slice SDC's south and scan ports")
    parser.add_argument("--no-spef", action="store_true", help="development only: time without parasitics")
    parser.add_argument("--out", default="build/flat_checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner's session")
    parser.add_argument("--fresh", action="store_true", help="run the sessions even if their inputs are unchanged")
    args = parser.parse_args()

    name = f"flat-{args.check}"
    if args.no_spef:
        print("*" * 72)
        print(f"{name}: NO_SPEF=1, DEVELOPMENT RUN WITHOUT PARASITICS: wires have no delay")
        print("*" * 72)
    print(f"{name}: top {args.top_netlist}, slice {args.slice_netlist}, corners {' '.join(args.corners)}")
    if not args.no_spef:
        print(f"{name}: top SPEF {args.top_spef}, slice SPEF {args.slice_spef} (read into each slice)")

    needed = TIMING_FIGURES + ([] if args.no_spef else PARASITIC_FIGURES) + CLOCK_FIGURES
    report = Report()
    try:
        check_inputs(args)
        args.stage = stage_settings(args)
        print(f"{name}: south stage within {args.stage[0]:g} ps of the slices' mean, slice ports {' '.join(args.stage[1])}")
        sessions = {}
        for corner in args.corners:
            sessions[corner] = read_session(run_session(args, corner), corner, needed)
        if args.check == "timing":
            judge_timing(sessions, report)
        else:
            judge_clock(sessions, report, args.stage[0])
    except Failure as error:
        print(f"FAIL {error}")
        print(f"{name}: FAIL")
        return 1

    if report.failed:
        print(f"{name}: FAIL ({len(report.failed)} items: {', '.join(report.failed)})"
              + (" [NO_SPEF=1, without parasitics]" if args.no_spef else ""))
        return 1
    if args.no_spef:
        print(f"{name}: PASS WITHOUT PARASITICS (NO_SPEF=1, development only, not a sign-off result)")
    else:
        print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
