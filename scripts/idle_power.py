#!/usr/bin/env python3
"""Standard-cell power with the link idle against the sustained workload, from gate-level activity."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The design description whose bench drives the netlist, set from --design
DESIGN = [os.path.join(ROOT, "design.json")]
SCOPE = "power_trace/bench/dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class CheckError(Exception):
    pass


def bench_sources(netlist, design_path):
    design = json.load(open(design_path))
    package = os.path.join(ROOT, "rtl/scb_tables_pkg.sv")
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    wrapper = os.path.join(ROOT, "scripts/power_trace.sv")
    return simulation.CELL_MODELS + simulation.SRAM_MODELS + [netlist, package] + bench + [wrapper]


def simulate(command, netlist, test, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    prelude = os.path.join(folder, "prelude.v")
    with open(prelude, "w") as handle:
        handle.write(simulation.PRELUDE)
    sources = bench_sources(netlist, DESIGN[0])
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {missing[0]}")
    vcd = os.path.join(folder, "run.vcd")
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        lines = [prelude] + sources + [f"+test={test}", f"+vcd={vcd}"]
        handle.write("\n".join(os.path.abspath(line) if not line.startswith("+") else line for line in lines) + "\n")

    log = os.path.join(folder, "sim.log")
    argv = shlex.split(command.format(top="power_trace", files=files))
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{test}: no result within {timeout} s (see {log})")
    text = open(log, errors="replace").read()
    if finished.returncode != 0 or "BENCH PASS" not in text:
        raise CheckError(f"{test}: the bench did not pass on the netlist (exit {finished.returncode}, see {log})")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise CheckError(f"{test}: no activity dump {vcd}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M)}
    return vcd, figures


def read_header(handle):
    header = []
    scale = None
    for line in handle:
        header.append(line)
        match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", line.strip())
        if match:
            scale = int(match[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match[2]]
        if line.startswith("$enddefinitions"):
            break
    if scale is None:
        raise CheckError("no $timescale in the dump")
    return header, scale


def shift_window(vcd):
    """From the first rise to the last fall of any chN_se port."""
    with open(vcd) as handle:
        header, scale = read_header(handle)
        ids = set()
        depth = 0
        for line in header:
            words = line.split()
            if words[:1] == ["$scope"]:
                depth += 1
            elif words[:1] == ["$upscope"]:
                depth -= 1
            elif words[:1] == ["$var"] and depth == 3 and re.fullmatch(r"ch\d+_se", words[4]):
                ids.add(words[3])
        if not ids:
            raise CheckError(f"no chN_se ports in {vcd}")
        time = 0
        first = last = None
        for line in handle:
            if line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in "01" and line[1:].strip() in ids:
                if line[0] == "1" and first is None:
                    first = time
                if line[0] == "0" and first is not None:
                    last = time
    if first is None or last is None:
        raise CheckError(f"no shift seen in {vcd}")
    return first * scale, last * scale


def cut(vcd, start_ns, end_ns, target):
    """Copies the window of a dump, retimed to start at zero with every value set there."""
    with open(vcd) as handle, open(target, "w") as out:
        header, scale = read_header(handle)
        out.writelines(header)
        start = round(start_ns / scale)
        end = round(end_ns / scale)
        values = {}
        inside = False
        time = 0
        for line in handle:
            if line.startswith("#"):
                time = int(line[1:])
                if time > end:
                    break
                if not inside and time >= start:
                    inside = True
                    out.write("#0\n$dumpvars\n")
                    out.writelines(f"{value}\n" for value in values.values())
                    out.write("$end\n")
                if inside and time > start:
                    out.write(f"#{time - start}\n")
                continue
            words = line.split()
            if not words or words[0].startswith("$"):
                continue
            if inside:
                out.write(line)
            elif words[0][0] in "bBrR":
                values[words[1]] = line.rstrip("\n")
            else:
                values[words[0][1:]] = line.rstrip("\n")
        if time < end:
            raise CheckError(f"{vcd} ends at {time * scale:.0f} ns, before the window's end at {end_ns:.0f} ns")
        out.write(f"#{end - start}\n")


def power(args, vcd, folder):
    report = os.path.join(folder, "power.txt")
    environment = dict(os.environ, POWER_CELL_LIB=args.cell_lib, POWER_SRAM_LIBS=" ".join(args.sram_lib),
                       POWER_NETLIST=args.netlist, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                       POWER_SCOPE=SCOPE, POWER_VCD=vcd)
    with open(report, "w") as handle:
        finished = subprocess.run(shlex.split(args.sta) + [os.path.join(ROOT, "scripts/activity_power.tcl")],
                                  stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = open(report, errors="replace").read()
    if finished.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"the power run failed (see {report})")

    # Activity must reach most cell pins, or the figure is the tool's default
    # activity rather than the simulation's.
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation summary in {report}")
    annotated, pins = int(annotated[1]), int(annotated[1]) + int(unannotated[1])
    if pins == 0 or annotated / pins < args.min_annotated:
        raise CheckError(f"{annotated} of {pins} pins annotated from {vcd} (see {report})")

    groups = {}
    for name in GROUPS:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {name} row in {report}")
        groups[name] = float(match[4])
    cells = sum(groups[name] for name in CELL_GROUPS)
    return cells, groups, annotated / pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--cell-lib", required=True, help="typical Liberty of the cells")
    parser.add_argument("--sram-lib", action="append", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description of the bench")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power_rc/idle_power"))
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle to workload ratio")
    parser.add_argument("--min-annotated", type=float, default=0.9)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-failure", action="store_true", help="pass only when the check fails")
    args = parser.parse_args()
    DESIGN[0] = args.design
    args.netlist = os.path.abspath(args.netlist)
    args.spef = os.path.abspath(args.spef)

    try:
        for path in [args.netlist, args.spef, args.cell_lib, args.sdc] + args.sram_lib:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        results = {}
        for test in ("workload", "idle"):
            folder = os.path.join(args.out, test)
            vcd, figures = simulate(args.simulator, args.netlist, test, folder, args.timeout)
            if test == "idle":
                if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
                    raise CheckError(f"idle: the bench gave no idle window (see {folder}/sim.log)")
                window = figures["idle_start_ns"], figures["idle_end_ns"]
                how = "idle_start_ns to idle_end_ns"
            else:
                window = shift_window(vcd)
                how = "first to last shift (any chN_se)"
            if window[1] - window[0] <= 0:
                raise CheckError(f"{test}: empty window {window}")
            window_vcd = os.path.join(folder, "window.vcd")
            cut(vcd, window[0], window[1], window_vcd)
            os.remove(vcd)
            cells, groups, annotated = power(args, window_vcd, folder)
            results[test] = cells
            print(f"{test:9s} {window[0]:9.0f} to {window[1]:9.0f} ns ({how})")
            print(f"          cells {cells * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, "
                  f"combinational {groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), "
                  f"macros {groups['Macro'] * 1e3:.3f} mW left out; {annotated:.1%} of pins annotated")
    except CheckError as error:
        print(f"idle-power: not measured, {error}")
        return 2

    if results["workload"] <= 0:
        print("idle-power: not measured, zero workload power")
        return 2
    ratio = results["idle"] / results["workload"]
    passed = ratio <= args.limit
    print(f"idle / workload {ratio:.1%}, limit {args.limit:.1%}: {'PASS' if passed else 'FAIL'}")
    if args.expect_failure:
        print("idle-power: " + ("failed on the bad input as expected" if not passed else "passed on a bad input"))
        return 0 if not passed else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
