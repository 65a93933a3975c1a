#!/usr/bin/env python3
"""Power and area of the routed netlist by class of cell, over the workload window of the idle-power check."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_classes  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCOPE = "power_trace/bench/dut"
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
STAGES = ("placement", "clock tree", "global route", "routed", "ECO")
VOLTAGE = 1.8
TOLERANCE = 0.005
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr])")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal)")
CLASSES = ("registers", "combinational logic from synthesis", "cells added by repair", "hold cells",
           "clock network", "spare cells", "tie cells", "antenna diodes", "tap cells", "fill cells", "decap cells")
LEVELS = ("root buffer", "root gate and copies", "branch buffers", "tap buffers", "balance buffers", "delay buffers",
          "unit clock gates and copies", "leaf drivers", "tree builder buffers", "other clock cells", "link clock")


# Spare cells and their tie cells (the specification, Spare cells)
SPARE = re.compile(r"spare_c\d+_(\d+|tie)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def sta_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_liberty(path, cells):
    """Area of each cell and capacitance (pF) of each of its pins."""
    scale = None
    stack = []
    cell = pin = None
    for line in open(path):
        line = line.strip()
        unit = re.match(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?', line)
        if unit:
            scale = float(unit[1]) * {"pf": 1.0, "ff": 1e-3}[unit[2].lower()]
        if "{" in line:
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', line)
            kind = group[1] if group else ""
            stack.append(kind)
            if kind == "cell":
                cell = cells[group[2]] = {"area": None, "pins": {}, "library": path}
            elif kind == "pin":
                # Pins of a test_cell group repeat the cell's own pin names
                pin = cell["pins"].setdefault(group[2], {}) if stack[-2] in ("cell", "bus") else None
        elif stack[-1:] == ["cell"] or (stack[-1:] == ["pin"] and pin is not None):
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and stack[-1] == "cell" and attribute[1] == "area":
                cell["area"] = float(attribute[2])
            elif attribute and stack[-1] == "pin" and attribute[1] == "capacitance":
                pin["capacitance"] = attribute[2]
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    if scale is None:
        raise CheckError(f"no capacitive_load_unit in {path}")
    for cell in cells.values():
        if cell["library"] == path:
            for pin in cell["pins"].values():
                if "capacitance" in pin:
                    pin["capacitance"] = float(pin["capacitance"]) * scale


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return names
        elif inside and line.lstrip().startswith("- "):
            names.add(plain(line.split()[1]))
    raise CheckError(f"no COMPONENTS section in {path}")


def read_spef_caps(path):
    """Total capacitance of each net (pF)."""
    names = {}
    caps = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                caps[plain(names.get(words[1], words[1]))] = float(words[2])
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                number, name = line.split(None, 1)
                names[number] = name.strip()
    if scale is None or not caps:
        raise CheckError(f"no C_UNIT or no D_NET in {path}")
    return {net: cap * scale for net, cap in caps.items()}


def group_totals(text, source):
    groups = {}
    for name in CELL_GROUPS + ("Macro", "Total"):
        match = re.search(rf"^{name}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", text, re.M)
        if not match:
            raise CheckError(f"no {name} row in {source}")
        groups[name] = [float(value) for value in match.groups()]
    return groups


def run_sta(args, folder, clock_pins):
    pin_list = os.path.join(folder, "clock_pins.txt")
    with open(pin_list, "w") as handle:
        handle.write("\n".join(sta_name(pin) for pin in clock_pins) + "\n")
    instances = os.path.join(folder, "instances_power.txt")
    activity = os.path.join(folder, "clock_activity.txt")
    log = os.path.join(folder, "sta.log")
    environment = dict(os.environ, POWER_CELL_LIB=args.cell_lib, POWER_SRAM_LIBS=" ".join(args.sram_lib),
                       POWER_NETLIST=args.netlist, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                       POWER_SCOPE=SCOPE, POWER_VCD=args.vcd, POWER_INSTANCES=instances,
                       POWER_CLOCK_PINS=pin_list, POWER_ACTIVITY=activity)
    with open(log, "w") as handle:
        finished = subprocess.run(shlex.split(args.sta) + [os.path.join(ROOT, "scripts/power_breakdown.tcl")],
                                  stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = open(log, errors="replace").read()
    if finished.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"the power run failed (see {log})")

    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation summary in {log}")
    pins = int(annotated[1]) + int(unannotated[1])
    if pins == 0 or int(annotated[1]) / pins < 0.9:
        raise CheckError(f"{annotated[1]} of {pins} pins annotated from {args.vcd} (see {log})")

    power = {}
    for line in open(instances):
        words = line.split()
        if len(words) == 5 and re.fullmatch(NUMBER, words[0]):
            power[plain(words[4])] = [float(value) for value in words[:4]]
    toggles = {}
    for line in open(activity):
        words = line.split()
        if len(words) < 2 or not re.fullmatch(NUMBER, words[1]):
            raise CheckError(f"cannot read '{line.rstrip()}' in {activity}")
        toggles[plain(words[0])] = float(words[1])
    return group_totals(text, log), power, toggles


def record_hold_classes(netlist):
    """Class of each hold buffer, as hold_classes.classify finds it."""
    # classify() returns counts alone. A counter that records each key it is
    # given yields the class of every hold buffer, in the netlist's order.
    keys = []

    class Recorder(collections.Counter):
        def __setitem__(self, key, value):
            keys.append(key)
            super().__setitem__(key, value)

    saved = hold_classes.collections
    hold_classes.collections = types.SimpleNamespace(Counter=Recorder, defaultdict=collections.defaultdict)
    try:
        counts = hold_classes.classify(netlist)
    finally:
        hold_classes.collections = saved
    holds = [name for name in hold_classes.read_netlist(netlist)[2] if re.fullmatch(r"hold\d+", name)]
    if len(holds) != len(keys) or collections.Counter(keys) != counts:
        raise CheckError("the hold classes could not be matched to their buffers")
    return dict(zip(holds, keys))


def trace_clocks(masters, drivers, loads, out_nets):
    """Clock cells between the clock ports and the register clock pins, with their clock and driver."""
    members = {}
    endpoints = []
    for clock in ("clk_core", "clk_link"):
        queue = collections.deque([clock])
        while queue:
            net = queue.popleft()
            for inst, pin in loads.get(net, []):
                master = masters[inst]
                if REGISTER.match(master) or master.startswith("sky130_sram"):
                    endpoints.append((inst, pin))
                elif inst not in members:
                    members[inst] = (clock, drivers[net][0] if net in drivers else net)
                    queue.extend(out_nets[inst])
    return members, endpoints


def clock_level(name, master, clock, root_gates):
    if clock == "clk_link":
        return "link clock"
    if name == "clock_root_buffer":
        return "root buffer"
    if name in root_gates or any(name.startswith(gate + "_") for gate in root_gates):
        return "root gate and copies"
    for prefix, level in (("clock_branch_", "branch buffers"), ("clock_tap_", "tap buffers"),
                          ("clock_leaf_", "leaf drivers"), ("clock_sram_", "leaf drivers"),
                          ("clock_free_", "leaf drivers")):
        if name.startswith(prefix):
            return level
    if CLOCK_GATE.match(master):
        return "unit clock gates and copies"
    for prefix, level in (("clk_core_balance", "balance buffers"), ("clkbuf_", "tree builder buffers"),
                          ("clock_delay", "delay buffers")):
        if name.startswith(prefix):
            return level
    return "other clock cells"


def repair_prefix(name):
    for prefix in ("port_load_buffer_", "port_buffer_"):
        if name.startswith(prefix):
            return prefix
    return re.sub(r"\d.*$", "", name) or name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--cell-lib", required=True, help="typical Liberty of the cells")
    parser.add_argument("--sram-lib", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="sizes of cells with no Liberty area")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    parser.add_argument("--stages", nargs=len(STAGES), required=True, metavar="DEF",
                        help="placed, clock tree, global route, routed and ECO layouts")
    parser.add_argument("--window", required=True, help="idle-power workload folder (window.vcd, power.txt)")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power_rc/breakdown"))
    args = parser.parse_args()
    args.netlist = os.path.abspath(args.netlist)
    args.spef = os.path.abspath(args.spef)
    args.vcd = os.path.abspath(os.path.join(args.window, "window.vcd"))
    reference_report = os.path.join(args.window, "power.txt")
    started = time.time()

    try:
        inputs = [args.netlist, args.spef, args.cell_lib, args.sdc, args.synth, args.vcd, reference_report]
        for path in inputs + args.sram_lib + args.lef + args.stages:
            if not os.path.isfile(path):
                after = " (made by make idle-power)" if path in (args.vcd, reference_report) else ""
                raise CheckError(f"missing {path}{after}")
        os.makedirs(args.out, exist_ok=True)
        report = build_report(args, reference_report)
    except CheckError as error:
        print(f"power-breakdown: not measured, {error}")
        return 2

    text = "\n".join(report.lines) + "\n"
    with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"power-breakdown: {time.time() - started:.0f} s, written to {os.path.join(args.out, 'breakdown.txt')}")
    if report.failures:
        for failure in report.failures:
            print(f"power-breakdown: FAIL, {failure}")
        return 1
    print("power-breakdown: PASS")
    return 0


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, line=""):
        self.lines.append(line)

    def table(self, title, heading, rows):
        self.add(title)
        self.add(heading)
        self.lines.extend(rows)
        self.add()


def mw(values):
    return " ".join(f"{value * 1e3:10.4f}" for value in values)


def build_report(args, reference_report):
    # Cell data
    cells = {}
    read_liberty(args.cell_lib, cells)
    for path in args.sram_lib:
        read_liberty(path, cells)
    lef_sizes = read_lef_sizes(args.lef)
    _, _, masters, drivers, loads = hold_classes.read_netlist(args.netlist)
    masters = {plain(name): master for name, master in masters.items()}
    drivers = {plain(net): (plain(inst), pin) for net, (inst, pin) in drivers.items()}
    loads = {plain(net): [(plain(inst), pin) for inst, pin in pins] for net, pins in loads.items()}
    out_nets = collections.defaultdict(list)
    for net, (inst, _) in drivers.items():
        out_nets[inst].append(net)

    area = {}
    from_lef = collections.Counter()
    for name, master in masters.items():
        if master in cells and cells[master]["area"] is not None:
            area[name] = cells[master]["area"]
        elif master in lef_sizes:
            area[name] = lef_sizes[master]
            from_lef[master] += 1
        else:
            raise CheckError(f"no area for {master} ({name}) in the Liberty or LEF files")

    # Stage of origin
    synthesized = {plain(name) for name in hold_classes.read_netlist(args.synth)[2]}
    stage_names = [read_components(path) for path in args.stages]
    stage = {}
    for name in masters:
        if name in synthesized:
            stage[name] = "synthesis"
        else:
            stage[name] = next((title for title, names in zip(STAGES, stage_names) if name in names), None)
            if stage[name] is None:
                raise CheckError(f"{name} is in none of the stage layouts")

    # Clock network from the clock ports
    members, endpoints = trace_clocks(masters, drivers, loads, out_nets)
    root_out = out_nets.get("clock_root_buffer", [])
    root_gates = {inst for net in root_out for inst, pin in loads.get(net, [])
                  if CLOCK_GATE.match(masters[inst]) and pin == "CLK"}
    if not root_out or not root_gates:
        raise CheckError("no clock_root_buffer, or no clock gate on its output")

    holds = {plain(name): kind for name, kind in record_hold_classes(args.netlist).items()}

    # One class for every instance
    klass, level = {}, {}
    for name, master in masters.items():
        if master.startswith("sky130_sram"):
            klass[name] = "SRAM macros"
        elif SPARE.fullmatch(name):
            klass[name] = "spare cells"
        elif name.startswith("FILLER_"):
            klass[name] = "decap cells" if "decap" in master else "fill cells"
        elif "__decap" in master:
            klass[name] = "decap cells"
        elif name.startswith("TAP_") or "__tap" in master:
            klass[name] = "tap cells"
        elif name.startswith("ANTENNA_") or "__diode" in master:
            klass[name] = "antenna diodes"
        elif "__conb" in master:
            klass[name] = "tie cells"
        elif name in members:
            klass[name] = "clock network"
            level[name] = clock_level(name, master, members[name][0], root_gates)
        elif name in holds:
            klass[name] = "hold cells"
        elif REGISTER.match(master):
            klass[name] = "registers"
        elif name in synthesized:
            klass[name] = "combinational logic from synthesis"
        elif stage[name] in STAGES:
            klass[name] = "cells added by repair"
    unclassified = sorted(set(masters) - set(klass))

    # Power over the window
    clock_nets = sorted({net for inst in members for net in out_nets[inst]} | {"clk_core", "clk_link"})
    driver_pins = [f"{drivers[net][0]}/{drivers[net][1]}" if net in drivers else net for net in clock_nets]
    groups, power, activity = run_sta(args, args.out, driver_pins)
    missing_power = [name for name in masters if name not in power]
    if missing_power:
        raise CheckError(f"no power row for {len(missing_power)} instances, such as {missing_power[0]}")
    toggles = {net: activity.get(pin) for net, pin in zip(clock_nets, driver_pins)}
    reference = group_totals(open(reference_report).read(), reference_report)
    wire_caps = read_spef_caps(args.spef)

    def pin_cap(inst, pin):
        return cells.get(masters[inst], {"pins": {}})["pins"].get(pin, {}).get("capacitance", 0.0)

    with open(os.path.join(args.out, "instances.tsv"), "w") as handle:
        handle.write("instance\tmaster\tclass\tlevel\tstage\tarea_um2\tinternal_W\tswitching_W\tleakage_W\ttotal_W\n")
        for name, master in masters.items():
            values = "\t".join(f"{value:.7e}" for value in power[name])
            handle.write(f"{name}\t{master}\t{klass.get(name, '')}\t{level.get(name, '')}\t{stage[name]}\t"
                         f"{area[name]:.4f}\t{values}\n")

    report = Report()
    sta_cells = sum(groups[name][3] for name in CELL_GROUPS)
    reference_cells = sum(reference[name][3] for name in CELL_GROUPS)
    standard = [name for name in masters if klass.get(name) != "SRAM macros"]
    total = [sum(power[name][index] for name in standard) for index in range(4)]
    report.add(f"Power and area of {os.path.relpath(args.netlist, ROOT)} over {os.path.relpath(args.vcd, ROOT)}")
    report.add(f"Cells (standard-cell groups of report_power): {sta_cells * 1e3:.4f} mW, "
               f"per-instance sum {total[3] * 1e3:.4f} mW ({(total[3] / sta_cells - 1):+.4%})")
    report.add(f"idle-power workload figure: {reference_cells * 1e3:.4f} mW, "
               f"this run {(sta_cells / reference_cells - 1):+.4%}")
    report.add()

    def sums(names):
        return [sum(power[name][index] for name in names) for index in range(4)]

    def rows(groups_of, order, share=True):
        out = []
        for key in order:
            names = groups_of.get(key, [])
            values = sums(names)
            line = (f"{key:38s} {len(names):7d} {sum(area[name] for name in names):11.1f} {mw(values)}")
            if share:
                line += f" {values[3] / total[3]:7.2%}"
            out.append(line)
        return out

    heading = f"{'':38s} {'count':>7s} {'area um2':>11s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total mW':>10s}"
    by_class = collections.defaultdict(list)
    for name in masters:
        by_class[klass.get(name, "unclassified")].append(name)
    class_rows = rows(by_class, CLASSES)
    class_rows.append(rows({"standard cells": standard}, ["standard cells"])[0])
    class_rows.append(rows(by_class, ["SRAM macros"], share=False)[0] + "  (apart)")
    report.table("Classes", heading + "   share", class_rows)

    # Repair cells
    repair = by_class["cells added by repair"]
    by_prefix = collections.defaultdict(list)
    for name in repair:
        by_prefix[repair_prefix(name)].append(name)
    prefixes = sorted(by_prefix, key=lambda key: -sums(by_prefix[key])[3])
    prefix_rows = rows(by_prefix, prefixes)
    for index, key in enumerate(prefixes):
        others = sum(1 for name in by_prefix[key] if not BUFFER.match(masters[name]))
        if others:
            prefix_rows[index] += f"  ({others} not buffers or inverters)"
    report.table("Cells added by repair, by name prefix", heading + "   share", prefix_rows)
    by_stage = collections.defaultdict(list)
    for name in repair:
        by_stage[stage[name]].append(name)
    report.table("Cells added by repair, by stage of origin", heading + "   share", rows(by_stage, STAGES))

    # Hold cells
    hold_names = by_class["hold cells"]
    by_hold_class = collections.defaultdict(list)
    by_hold_master = collections.defaultdict(list)
    for name in hold_names:
        by_hold_class[holds[name]].append(name)
        by_hold_master[masters[name]].append(name)
    order = sorted(by_hold_class, key=lambda key: -sums(by_hold_class[key])[3])
    report.table("Hold cells, by path class", heading + "   share", rows(by_hold_class, order))
    report.table("Hold cells, by master", heading + "   share", rows(by_hold_master, sorted(by_hold_master)))

    # Clock network by level, each with the levels that drive it
    by_level = collections.defaultdict(list)
    for name in by_class["clock network"]:
        by_level[level[name]].append(name)
    levels = [key for key in LEVELS if key in by_level]
    level_rows = rows(by_level, levels)
    for index, key in enumerate(levels):
        parents = collections.Counter(level.get(members[name][1], members[name][1]) for name in by_level[key])
        level_rows[index] += "  from " + ", ".join(f"{parent} {count}" for parent, count in parents.most_common())
    report.table("Clock network, by level", heading + "   share", level_rows)
    other_prefixes = collections.Counter(repair_prefix(name) for name in by_level.get("other clock cells", []))
    if other_prefixes:
        report.add("Other clock cells by prefix: " + ", ".join(f"{key} {count}" for key, count in other_prefixes.items()))
        report.add()

    # Switched capacitance of each level's output nets. The wire and pin
    # powers are 0.5 C V^2 times the net's transition density, which can be
    # held against the switching power that report_power gives the level.
    net_rows = []
    unknown_toggles = 0
    level_switching = {}
    for key in levels:
        nets = [net for name in by_level[key] for net in out_nets[name]]
        wire = sum(wire_caps.get(net, 0.0) for net in nets)
        pins = sum(pin_cap(inst, pin) for net in nets for inst, pin in loads.get(net, []))
        wire_power = pin_power = weighted = 0.0
        for net in nets:
            if toggles.get(net) is None:
                unknown_toggles += 1
                continue
            net_pins = sum(pin_cap(inst, pin) for inst, pin in loads.get(net, []))
            wire_power += 0.5e-12 * VOLTAGE ** 2 * toggles[net] * wire_caps.get(net, 0.0)
            pin_power += 0.5e-12 * VOLTAGE ** 2 * toggles[net] * net_pins
            weighted += toggles[net] * (wire_caps.get(net, 0.0) + net_pins)
        level_switching[key] = (wire_power, pin_power)
        rate = f"{weighted / (wire + pins) / 2e6:9.2f}" if wire + pins else f"{'-':>9s}"
        net_rows.append(f"{key:38s} {len(nets):6d} {wire:9.3f} {pins:9.3f} {rate} {wire_power * 1e3:9.4f} "
                        f"{pin_power * 1e3:9.4f} {sums(by_level[key])[1] * 1e3:10.4f}")
    report.table("Clock nets driven by each level (rate in MHz of full cycles, weighted by capacitance)",
                 f"{'':38s} {'nets':>6s} {'wire pF':>9s} {'pins pF':>9s} {'rate MHz':>9s} {'wire mW':>9s} "
                 f"{'pins mW':>9s} {'switching':>10s}", net_rows)
    if unknown_toggles:
        report.add(f"{unknown_toggles} clock nets had no activity from the dump.")
        report.add()

    register_pins = collections.defaultdict(lambda: [0, 0.0])
    for inst, pin in endpoints:
        kind = "SRAM macro clock pins" if masters[inst].startswith("sky130_sram") else "register clock pins"
        register_pins[kind][0] += 1
        register_pins[kind][1] += pin_cap(inst, pin)
    for kind, (count, cap) in sorted(register_pins.items()):
        report.add(f"{kind}: {count}, {cap:.3f} pF in all")
    port_rows = [f"{net}: wire {wire_caps.get(net, 0.0):.3f} pF, pins "
                 f"{sum(pin_cap(i, p) for i, p in loads.get(net, [])):.3f} pF" for net in ("clk_core", "clk_link")]
    report.add("Port nets: " + "; ".join(port_rows))
    report.add()

    # Area sources and physical cells
    if from_lef:
        report.add("Areas from LEF (no Liberty cell): " + ", ".join(f"{key} {count}" for key, count in sorted(from_lef.items())))
        report.add()

    # Summary
    clock = sums(by_class["clock network"])
    wire_all = sum(wire for wire, _ in level_switching.values())
    pins_all = sum(pins for _, pins in level_switching.values())
    report.add("Summary")
    report.add(f"The clock network takes {clock[3] * 1e3:.3f} mW ({clock[3] / total[3]:.1%} of the cells): "
               f"cell internal {clock[0] * 1e3:.3f} mW and switching {clock[1] * 1e3:.3f} mW, of which about "
               f"{wire_all * 1e3:.3f} mW charges wires and {pins_all * 1e3:.3f} mW load pins.")
    registers = sums(by_class["registers"])
    report.add(f"The registers' own internal power ({registers[0] * 1e3:.3f} mW, with their clock pins' share) is "
               f"booked to the registers by report_power and is not split out here.")
    ranked = sorted(levels, key=lambda key: -sums(by_level[key])[3])
    report.add("Clock levels by power: " + ", ".join(
        f"{key} {sums(by_level[key])[3] * 1e3:.3f}" for key in ranked[:5]) + " mW.")
    by_area = sorted(list(CLASSES) + ["SRAM macros"], key=lambda key: -sum(area[name] for name in by_class[key]))
    all_area = sum(area.values())
    report.add("Area by class: " + ", ".join(
        f"{key} {sum(area[name] for name in by_class[key]) / all_area:.1%}" for key in by_area[:6])
        + f" of {all_area:.0f} um2.")
    report.add()

    # Verdict
    if unclassified:
        report.failures.append(f"{len(unclassified)} instances unclassified, such as {unclassified[0]}")
    if abs(total[3] / sta_cells - 1) > TOLERANCE:
        report.failures.append(f"per-instance sum off the report_power groups by {total[3] / sta_cells - 1:+.3%}")
    if abs(sta_cells / reference_cells - 1) > TOLERANCE:
        report.failures.append(f"cells off the idle-power figure by {sta_cells / reference_cells - 1:+.3%}")
    return report


if __name__ == "__main__":
    sys.exit(main())
