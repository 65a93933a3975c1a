#!/usr/bin/env python3
"""Checks a placed DEF against the floorplan rules: utilization, keep-outs, pins, macros, scan chains, layers."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM"}
SKIPPED_AREA = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_ef_sc_hd__decap_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match is None:
                continue
            block = re.search(r"CLASS BLOCK", body) is not None
            sizes[name] = (float(match.group(1)), float(match.group(2)), block)
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in box.groups()]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        xs, ys, x1s, y1s = [], [], [], []
        for x, y, orient, count_x, count_y, step_x, step_y in rows:
            x, y = int(x) / self.dbu, int(y) / self.dbu
            xs.append(x)
            ys.append(y)
            x1s.append(x + int(count_x) * int(step_x) / self.dbu)
            y1s.append(y + 2.72)
        self.core = [min(xs), min(ys), max(x1s), max(y1s)]

        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            x = y = None
            orient = None
            if placed:
                x, y, orient = int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu, placed.group(3)
            self.components[name] = (master, x, y, orient)

        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", item)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\S+)", item)
            if placed:
                self.pins[name] = (layer.group(1) if layer else None, int(placed.group(1)) / self.dbu,
                                   int(placed.group(2)) / self.dbu, use.group(1) if use else "SIGNAL")

        self.nets = {}
        self.net_of = {}
        self.wire_layers = defaultdict(set)
        for item in statements(section(text, "NETS")):
            name = item.split()[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            self.nets[name] = pins
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", item):
                self.wire_layers[name].add(layer)


def check_utilization(layout, sizes, rules, faults, notes):
    cells = macros = 0.0
    for master, *_ in layout.components.values():
        width, height, block = sizes[master]
        if block:
            macros += width * height
        elif not master.startswith(SKIPPED_AREA):
            cells += width * height
    x0, y0, x1, y1 = layout.core
    free = (x1 - x0) * (y1 - y0) - macros
    utilization = 100 * cells / free
    target, tolerance = rules["target_pct"], rules["tolerance_pct"]
    notes.append(f"utilization {utilization:.1f}% (cells and taps {cells:.0f} um2 over {free:.0f} um2 of core "
                 f"outside the macros), target {target}%")
    if abs(utilization - target) > tolerance:
        if rules.get("known_miss"):
            notes.append(f"utilization off target, a known miss: {rules['known_miss']}")
        else:
            faults.append(f"utilization {utilization:.1f}% is off the target of {target}%")


def check_macros(layout, sizes, rules, faults, notes):
    x0, y0, x1, y1 = layout.core
    keepout = rules["edge_keepout_um"]
    count = 0
    for name, (master, x, y, orient) in layout.components.items():
        width, height, block = sizes[master]
        if not block:
            continue
        count += 1
        expected = rules["orientation"].get(name.replace("\\", ""))
        if expected is None:
            faults.append(f"macro {name} has no orientation in the rules")
        elif orient != expected:
            faults.append(f"macro {name} is in orientation {orient}, not {expected}")
        for edge, gap in (("west", x - x0), ("south", y - y0), ("east", x1 - x - width), ("north", y1 - y - height)):
            if gap < -1e-6:
                faults.append(f"macro {name} crosses the {edge} core edge")
            elif 1e-6 < gap < keepout:
                faults.append(f"macro {name} is {gap:.2f} um from the {edge} core edge: flush or {keepout} um at least")
    boxes = [(name, x, y, x + sizes[m][0], y + sizes[m][1]) for name, (m, x, y, o) in layout.components.items()
             if sizes[m][2]]
    for name, (master, x, y, orient) in layout.components.items():
        width, height, block = sizes[master]
        if block or x is None:
            continue
        for macro, mx0, my0, mx1, my1 in boxes:
            if x < mx1 and x + width > mx0 and y < my1 and y + height > my0:
                faults.append(f"cell {name} lies on macro {macro}")
    notes.append(f"{count} macros checked")


def channel_key(name):
    match = re.match(r"ch(\d+)_(si|so|se|ce)(?:\\?\[(\d+)\\?\])?$", name)
    return int(match.group(1)), ["si", "so", "se", "ce"].index(match.group(2)), int(match.group(3) or 0)


def check_pins(layout, rules, faults, notes):
    dx0, dy0, dx1, dy1 = layout.die
    sides = {}
    for name, (layer, x, y, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        side = ("west" if abs(x - dx0) < 1 else "east" if abs(x - dx1) < 1 else
                "south" if abs(y - dy0) < 1 else "north" if abs(y - dy1) < 1 else None)
        if side is None:
            faults.append(f"pin {name} is on no die edge")
            continue
        sides[name] = side
        expected_layer = rules["north_south_layer"] if side in ("north", "south") else rules["east_west_layer"]
        if layer != expected_layer:
            faults.append(f"pin {name} is on {layer}, not {expected_layer}")

    channel_pins = [name for name in sides if name.startswith("ch")]
    channels = len({channel_key(name)[0] for name in channel_pins})
    north = (channels + 2) // 3
    east = (channels - north + 1) // 2
    for name in sides:
        plain = name.replace("\\", "")
        if name in channel_pins:
            channel = channel_key(name)[0]
            expected = "north" if channel < north else "east" if channel < north + east else "south"
        elif any(fnmatch.fnmatch(plain, pattern) for pattern in rules["west"]):
            expected = "west"
        else:
            faults.append(f"pin {name} has no side in the rules")
            continue
        if sides[name] != expected:
            faults.append(f"pin {name} is on the {sides[name]} edge, not the {expected}")

    # Along each edge in channel order: north west to east, east north to south, south east to west
    travel = {"north": lambda p: p[1], "east": lambda p: -p[2], "south": lambda p: -p[1]}
    for side, position in travel.items():
        names = [name for name in channel_pins if sides[name] == side]
        placed = sorted(names, key=lambda name: position(layout.pins[name]))
        wanted = sorted(names, key=channel_key)
        if placed != wanted:
            first = next(index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b)
            faults.append(f"channel pins on the {side} edge are out of order from {placed[first]} (expected {wanted[first]})")
    notes.append(f"{len(sides)} signal pins checked, {channels} channels ({north}, {east}, {channels - north - east})")


def driver(layout, net, masters):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins.get(pin) is not None or pin in layout.pins:
                return ("PIN", pin)
        elif pin in OUTPUT_PINS:
            return (inst, pin)
    return None


def clock_root(layout, net, cache):
    start = net
    if start in cache:
        return cache[start]
    root = None
    for _ in range(64):
        source = driver(layout, net, None)
        if source is None:
            break
        inst, pin = source
        if inst == "PIN":
            root = pin
            break
        net = layout.net_of.get((inst, "CLK")) or layout.net_of.get((inst, "A"))
        if net is None:
            break
    cache[start] = root
    return root


def check_scan(layout, rules, faults, notes):
    cache = {}
    link_chains = set(rules["link_chains"])
    lengths = defaultdict(list)
    for index in range(rules["chains"]):
        net = layout.net_of.get(("PIN", f"dft_si[{index}]")) or layout.net_of.get(("PIN", f"dft_si\\[{index}\\]"))
        if net is None:
            faults.append(f"dft_si[{index}] is on no net")
            continue
        flops, domains, inversions = [], set(), 0
        seen = set()
        reached = False
        while net and not reached:
            # From a flip-flop's output, through buffers and inverters, to the
            # next scan input or to the scan-out port
            found, frontier = None, [(net, 0)]
            while frontier and found is None and not reached:
                current, flips = frontier.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in layout.nets.get(current, []):
                    if inst == "PIN" and pin.replace("\\", "") == f"dft_so[{index}]":
                        reached = True
                        inversions += flips
                    elif inst != "PIN" and pin == "SCD":
                        found = inst
                        inversions += flips
                        break
                    elif inst != "PIN" and pin == "A":
                        master = layout.components[inst][0]
                        kind = re.match(r"sky130_fd_sc_hd__(inv|clkinv|bufinv|buf|clkbuf|dlygate)", master)
                        if kind and "inv" in kind.group(1):
                            frontier.append((layout.net_of.get((inst, "Y")), flips + 1))
                        elif kind:
                            frontier.append((layout.net_of.get((inst, "X")), flips))
            if reached or found is None:
                break
            flops.append(found)
            domains.add(clock_root(layout, layout.net_of.get((found, "CLK")), cache))
            net = layout.net_of.get((found, "Q"))
        if not reached:
            faults.append(f"chain {index} does not reach dft_so[{index}] ({len(flops)} flip-flops traced)")
            continue
        if not flops:
            faults.append(f"chain {index} holds no flip-flop")
            continue
        expected = "clk_link" if index in link_chains else "clk_core"
        if domains != {expected}:
            faults.append(f"chain {index} is clocked by {sorted(map(str, domains))}, not {expected} alone")
        if rules["first_stage"] in flops[-1]:
            faults.append(f"chain {index} ends on a synchronizer's first stage, {flops[-1]}")
        if inversions % 2:
            notes.append(f"chain {index} inverts its data between scan-in and scan-out")
        lengths[expected].append(len(flops))
    for domain, values in lengths.items():
        if max(values) - min(values) > 1:
            faults.append(f"{domain} chains are unbalanced: {min(values)} to {max(values)} flip-flops")
        notes.append(f"{len(values)} {domain} chains of {min(values)} to {max(values)} flip-flops")
    # Spare flip-flops stay out of the chains by plan (specification, Spare cells)
    plain = [name for name, (master, *_) in layout.components.items() if re.match(r"sky130_fd_sc_hd__df", master)]
    swapped = [name for name in plain if not re.fullmatch(r"spare_c\d+_\d+", name)]
    if len(plain) > len(swapped):
        notes.append(f"{len(plain) - len(swapped)} spare flip-flops outside the chains")
    if swapped:
        faults.append(f"{len(swapped)} flip-flops have no scan twin, such as {swapped[0]}")


def check_layers(layout, rules, faults, notes):
    allowed = set(rules["signal_layers"])
    for name, layers in layout.wire_layers.items():
        if layers - allowed:
            faults.append(f"net {name} is routed on {sorted(layers - allowed)}")
    for name, (layer, x, y, use) in layout.pins.items():
        if use not in ("POWER", "GROUND") and layer not in allowed:
            faults.append(f"pin {name} is on {layer}")
    notes.append(f"{len(layout.wire_layers)} routed signal nets checked for layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    rules = tomllib.load(open(args.settings, "rb"))
    lefs = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        "build/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
        "build/platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
    ]
    sizes = lef_sizes(lefs)
    layout = Layout(args.def_file, sizes)
    faults, notes = [], []
    check_utilization(layout, sizes, rules["utilization"], faults, notes)
    check_macros(layout, sizes, rules["macros"], faults, notes)
    check_pins(layout, rules["pins"], faults, notes)
    check_scan(layout, rules["scan"], faults, notes)
    check_layers(layout, rules["routing"], faults, notes)
    for note in notes:
        print(f"note: {note}")
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"{len(faults)} faults in {args.def_file}")
    print(f"PASS: {args.def_file}")


if __name__ == "__main__":
    main()
