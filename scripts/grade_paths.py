#!/usr/bin/env python3
"""Setup slack by path class from the report of scripts/grade_paths.tcl: registers by unit, chain ports with
the parts of their paths, SRAM reads, reset bounds, crossings and link ports."""

import argparse
import re
import sys
from collections import defaultdict

SECTIONS = ["header", "registers", "register_worst", "chain_inputs", "chain_outputs", "sram_reads", "sram_worst",
            "resets", "crossings", "link_inputs", "link_outputs", "end"]
PORT_COUNTS = {"chain_inputs": 14 * 64, "chain_outputs": 14 * 66, "link_inputs": 66, "link_outputs": 66, "resets": 2,
               "crossings": 2}
# The flow's setup margins at each stage against the period
STAGE_MARGINS = {"placed": 1.0, "cts": 0.6, "grt": 0.3}
CHAIN_MARGIN = 0.3

GROUP = re.compile(r"^max_delay/setup group (.+)$")
END_ROW = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
END_HEAD = re.compile(r"^(\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([\^v]) )?\s*(\S.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


class ReportError(Exception):
    pass


def split_sections(lines):
    sections = {}
    name = None
    for number, line in enumerate(lines, 1):
        if line.startswith("== "):
            name = line[3:].strip()
            if name in sections:
                raise ReportError(f"line {number}: section {name} appears twice")
            sections[name] = []
        elif name is None:
            if line.strip():
                raise ReportError(f"line {number}: text before the first section")
        else:
            sections[name].append((number, line))
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ReportError(f"missing sections: {', '.join(missing)}")
    return sections


def endpoint_table(lines):
    """(group, endpoint, slack) of each row of a report in the 'end' format."""
    rows = []
    group = None
    for number, line in lines:
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            continue
        if END_HEAD.match(line):
            continue
        match = END_ROW.match(line)
        if not match or group is None:
            raise ReportError(f"line {number}: not an endpoint row: {line.strip()}")
        rows.append((group, match.group(1), float(match.group(5))))
    return rows


def parse_paths(lines):
    """Full paths, each a dict with its start, end, group, arrival and required lines and slack."""
    paths = []
    path = None
    part = None
    for number, line in lines:
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if text.startswith("Startpoint: "):
            path = {"start": text.split()[1], "start_kind": text.partition(" (")[2].rstrip(")"), "end": None,
                    "end_kind": "", "group": None, "arrival": [], "required": [], "slack": None, "line": number}
            paths.append(path)
            part = "start"
            continue
        if path is None:
            raise ReportError(f"line {number}: path text before any Startpoint: {text}")
        if text.startswith("Endpoint: "):
            path["end"] = text.split()[1]
            path["end_kind"] = text.partition(" (")[2].rstrip(")")
            part = "end"
        elif text.startswith("(") and text.endswith(")") and part in ("start", "end"):
            path[f"{part}_kind"] = text[1:-1]
        elif text.startswith("Path Group: "):
            path["group"] = text[len("Path Group: "):]
        elif text.startswith("Path Type: "):
            if text != "Path Type: max":
                raise ReportError(f"line {number}: not a setup path: {text}")
        elif re.match(r"^Delay\s+Time\s+Description$", text):
            part = "arrival"
        else:
            match = PATH_LINE.match(line)
            if not match or part not in ("arrival", "required", "slack"):
                raise ReportError(f"line {number}: not a path line: {text}")
            increment, time, edge, description = match.groups()
            entry = (float(increment) if increment else None, float(time), edge, description)
            if description == "data arrival time" and part == "arrival":
                path["arrival_time"] = float(time)
                part = "required"
            elif description == "data required time" and part == "required":
                path["required_time"] = float(time)
                part = "slack"
            elif part == "slack" and description in ("data required time", "data arrival time"):
                pass
            elif part == "slack" and re.match(r"^slack \((MET|VIOLATED)\)$", description):
                path["slack"] = float(time)
                part = "done"
            else:
                path[part].append(entry)
    for path in paths:
        if path["slack"] is None or path["end"] is None or path["group"] is None:
            raise ReportError(f"line {path['line']}: path from {path['start']} is incomplete")
    return paths


def port_paths(lines, what):
    """The worst path of each port block ('-- NAME'), or None where the timer found none."""
    blocks = {}
    name = None
    for number, line in lines:
        if line.startswith("-- "):
            name = line[3:].strip()
            blocks[name] = []
        elif name is None:
            if line.strip():
                raise ReportError(f"line {number}: {what} text before the first port")
        else:
            blocks[name].append((number, line))
    worst = {}
    for name, block in blocks.items():
        if any(line.strip() == "No paths found." for _, line in block):
            if any(line.strip() and line.strip() != "No paths found." for _, line in block):
                raise ReportError(f"{what} {name}: paths and 'No paths found.' together")
            worst[name] = None
            continue
        paths = parse_paths(block)
        if not paths:
            raise ReportError(f"{what} {name}: no path and no 'No paths found.'")
        worst[name] = min(paths, key=lambda path: path["slack"])
    return worst


def pins(lines):
    """(time, pin) of each line of a path part that names a pin."""
    found = []
    for _, time, _, description in lines:
        match = PIN.match(description)
        if match and not description.startswith("clock "):
            found.append((time, match.group(1)))
    return found


def line_value(lines, prefix, field=0):
    for increment, time, _, description in lines:
        if description.startswith(prefix):
            return increment if field == 0 else time
    return None


def unit_of(endpoint):
    name = endpoint.split("/")[0]
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def summary(values):
    slacks = [value for value in values if value is not None]
    if not slacks:
        return None, 0.0, 0
    return min(slacks), sum(value for value in slacks if value < 0), sum(1 for value in slacks if value < 0)


def chain_split(name, path, period, mean):
    """Parts of a chain port's path in the time between the mean clock arrival and the port's budget."""
    arrival, required = path["arrival"], path["required"]
    uncertainty = -(line_value(required, "clock uncertainty") or 0.0)
    if path["start_kind"].startswith("input port"):
        external = line_value(arrival, "input external delay")
        network = line_value(required, "clock network delay")
        setup = line_value(required, "library setup time")
        port_time = line_value(arrival, "input external delay", 1)
        if None in (external, network, setup, port_time):
            raise ReportError(f"chain input {name}: the path lacks an external delay, clock or setup line")
        # An early capture clock takes time from the budget
        clock_cost, cell = mean - network, -setup
        wire = path["arrival_time"] - port_time
    else:
        external = -(line_value(required, "output external delay") or 0.0)
        launch = pins(arrival)
        edge = line_value(arrival, "clock ", 1)
        if len(launch) < 2 or edge is None or not external:
            raise ReportError(f"chain output {name}: the path lacks a launching register or an external delay")
        clock_cost = launch[0][0] - edge - mean
        cell = launch[1][0] - launch[0][0]
        wire = path["arrival_time"] - launch[1][0]
    # Hold repair's delay cells, which are named hold*, counted apart from the wire and buffers
    hold = sum(increment for increment, _, _, description in arrival
               if increment is not None and description.startswith("hold") and PIN.match(description))
    budget = period - uncertainty - external
    used = budget - path["slack"]
    return {"port": name, "slack": path["slack"], "budget": budget, "clock": clock_cost, "cell": cell,
            "hold": hold, "wire": wire - hold, "other": used - clock_cost - cell - wire, "used": used,
            "register": (path["end"] if path["start_kind"].startswith("input port") else path["start"])}


def measure(text, stage, worst_ports):
    sections = split_sections(text.split("\n"))
    header = {}
    for number, line in sections["header"]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("period", "mean_arrival") and len(words) == 3:
            header[(words[0], words[1])] = float(words[2])
        elif len(words) >= 2:
            header[words[0]] = " ".join(words[1:])
        else:
            raise ReportError(f"line {number}: not a header line: {line}")
    for key in [("period", "clk_core"), ("mean_arrival", "clk_core"), "layout", "constraints", "clocks"]:
        if key not in header:
            raise ReportError(f"header: no {key}")
    period, mean = header[("period", "clk_core")], header[("mean_arrival", "clk_core")]
    out = []

    def table(title, head, rows):
        out.append(title)
        widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
        for row in [head] + rows:
            out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        out.append("")

    out.append(f"layout {header['layout']}")
    out.append(f"constraints {header['constraints']}, clocks {header['clocks']}, stage {stage}, "
               f"clk_core {period:.3f} ns, mean arrival {mean:.3f} ns")
    out.append("")

    # Registers by unit; the crossings' group is counted below
    rows = [row for row in endpoint_table(sections["registers"]) if row[0] != "path delay"]
    if not rows:
        raise ReportError("registers: no endpoint")
    units = defaultdict(list)
    for group, endpoint, slack in rows:
        units[unit_of(endpoint)].append((slack, endpoint))
    margin = STAGE_MARGINS[stage]
    unit_rows = []
    for unit, ends in sorted(units.items(), key=lambda item: min(item[1])[0]):
        worst, total, failing = summary([slack for slack, _ in ends])
        short = sum(1 for slack, _ in ends if slack < margin)
        unit_rows.append([unit, len(ends), f"{worst:+.3f}", f"{total:.3f}", failing, short, min(ends)[1]])
    table("register paths by unit (worst endpoint per unit)",
          ["unit", "endpoints", "worst", "TNS", "failing", f"under {margin}", "worst endpoint"], unit_rows)
    worst_paths = [path for path in parse_paths(sections["register_worst"]) if path["group"] != "path delay"]
    if not worst_paths:
        raise ReportError("register_worst: no register path")
    worst = min(worst_paths, key=lambda path: path["slack"])
    out.append(f"worst register path: {worst['start']} to {worst['end']} ({worst['group']}), "
               f"slack {worst['slack']:+.3f} ns, arrival {worst['arrival_time']:.3f} ns")
    out.append("")
    classes = [["registers", len(rows), *summary([slack for _, _, slack in rows])]]

    # Chain ports
    splits = {}
    for section in ("chain_inputs", "chain_outputs", "link_inputs", "link_outputs"):
        ports = port_paths(sections[section], section.replace("_", " "))
        if len(ports) != PORT_COUNTS[section]:
            raise ReportError(f"{section}: {len(ports)} ports, {PORT_COUNTS[section]} expected")
        untimed = [name for name, path in ports.items() if path is None]
        if untimed:
            raise ReportError(f"{section}: no path at {', '.join(untimed[:5])}")
        classes.append([section.replace("_", " "), len(ports), *summary([path["slack"] for path in ports.values()])])
        if section.startswith("chain"):
            splits[section] = [chain_split(name, path, period, mean) for name, path in ports.items()]
    for section, title in (("chain_inputs", "chain inputs, port to first register"),
                           ("chain_outputs", "chain outputs, last register to port")):
        ranked = sorted(splits[section], key=lambda split: split["slack"])[:worst_ports]
        cell = "setup" if section == "chain_inputs" else "clk-to-Q"
        table(f"{title}: the {len(ranked)} worst ports, ns (used = budget less slack; clock = what the register's "
              "clock arrival against the mean costs; other = derates on the reference arrival and CRPR)",
              ["port", "slack", "budget", "clock", cell, "wire+buf", "hold", "other", "used", f"vs {CHAIN_MARGIN} margin",
               "register"],
              [[split["port"], f"{split['slack']:+.3f}", f"{split['budget']:.3f}", f"{split['clock']:+.3f}",
                f"{split['cell']:.3f}", f"{split['wire']:.3f}", f"{split['hold']:.3f}", f"{split['other']:+.3f}",
                f"{split['used']:.3f}",
                f"{split['slack'] - CHAIN_MARGIN:+.3f}", split["register"]] for split in ranked])
        held = [split["hold"] for split in splits[section] if split["hold"] > 0]
        short = sum(1 for split in splits[section] if split["slack"] < CHAIN_MARGIN)
        out.pop()
        out.append(f"{len(held)} of {len(splits[section])} ports pass hold cells"
                   + (f" ({sum(held) / len(held):.3f} ns on average, {max(held):.3f} ns at most)" if held else "")
                   + f"; {short} have less than the {CHAIN_MARGIN} ns margin")
        out.append("")

    # SRAM reads
    reads = endpoint_table(sections["sram_reads"])
    if not reads:
        raise ReportError("sram_reads: no endpoint")
    classes.append(["SRAM reads", len(reads), *summary([slack for _, _, slack in reads])])
    sram = min(parse_paths(sections["sram_worst"]), key=lambda path: path["slack"])
    launch = pins(sram["arrival"])
    if len(launch) < 2:
        raise ReportError("sram_worst: no macro clock and output pin")
    out.append(f"worst SRAM read: {launch[1][1]} to {sram['end']}, slack {sram['slack']:+.3f} ns, "
               f"launched at {launch[0][0]:.3f} ns, clock to output {launch[1][0] - launch[0][0]:.3f} ns")
    out.append("")

    # Reset pins and crossings
    for section, label in (("resets", "reset"), ("crossings", "crossing")):
        ports = port_paths(sections[section], section)
        if len(ports) != PORT_COUNTS[section] or None in ports.values():
            raise ReportError(f"{section}: {len(ports)} timed, {PORT_COUNTS[section]} expected")
        for name, path in ports.items():
            bound = line_value(path["required"], "max_delay", 1)
            classes.append([f"{label} {name.replace(' ', ' to ')}", 1, path["slack"],
                            min(path["slack"], 0.0), int(path["slack"] < 0)])
            if bound is None:
                raise ReportError(f"{section} {name}: the worst path has no max_delay bound")
            out.append(f"{label} {name.replace(' ', ' to ')}: bound {bound:.3f} ns, slack {path['slack']:+.3f} ns, "
                       f"{path['start']} to {path['end']}")
    out.append("")

    table("setup slack by class, ns", ["class", "count", "worst", "TNS", "failing", f"vs {margin} margin"],
          [[name, count, f"{worst:+.3f}", f"{total:.3f}", failing, f"{worst - margin:+.3f}"]
           for name, count, worst, total, failing in classes])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of scripts/grade_paths.tcl")
    parser.add_argument("--stage", choices=sorted(STAGE_MARGINS), required=True,
                        help="stage of the database, for its setup margin")
    parser.add_argument("--ports", type=int, default=5, help="chain ports shown with their parts, in each direction")
    parser.add_argument("--out", help="write the tables to this file as well")
    args = parser.parse_args()
    try:
        text = measure(open(args.report).read(), args.stage, args.ports)
    except (OSError, ReportError, ValueError) as error:
        print(f"grade paths: FAIL {error}")
        return 1
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
