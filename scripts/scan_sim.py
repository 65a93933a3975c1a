#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and shifts a pattern through every one in the simulator."""

import argparse
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM"}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?df\w+)$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)", re.S)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text, re.M))
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if not net or net.startswith("{") or "'" in net:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.master[name] = master
            self.pins[name] = pins

    def port_bit(self, net):
        bus = net.split("[")[0]
        return net if bus in self.ports else None

    def source(self, net):
        """The flip-flop output or port behind a net, through buffers and
        inverters, with the number of inversions on the way."""
        inversions = 0
        for _ in range(64):
            if net in self.driver:
                inst, pin = self.driver[net]
                master = self.master[inst]
                if BUFFER.match(master) or INVERTER.match(master):
                    inversions += 1 if INVERTER.match(master) else 0
                    net = self.pins[inst].get("A")
                    continue
                return inst, pin, inversions
            return None, self.port_bit(net) if net else None, inversions
        return None, None, inversions

    def clock_root(self, net, cache):
        start = net
        if start in cache:
            return cache[start]
        root = None
        for _ in range(64):
            if net is None:
                break
            if net not in self.driver:
                root = self.port_bit(net)
                break
            inst, _pin = self.driver[net]
            net = self.pins[inst].get("CLK") or self.pins[inst].get("A")
        cache[start] = root
        return root


def trace_chains(netlist, count, link_chains):
    """Follows each dft_so[k] back to the scan input that feeds it. Returns
    the chains as {k: (length, source port, domain)} and the faults found."""
    faults = []
    chains = {}
    placed = set()
    cache = {}
    for index in range(count):
        port = f"dft_so[{index}]"
        if port not in netlist.driver and port not in netlist.loads:
            faults.append(f"{port} is on no net")
            chains[index] = (0, None, None)
            continue
        flops, domains, inversions = [], set(), 0
        inst, pin, flips = netlist.source(port)
        inversions += flips
        while inst is not None:
            if not SCAN_FLOP.match(netlist.master[inst]) or pin != "Q":
                faults.append(f"chain {index} is driven by {netlist.master[inst]} {inst} ({pin}) after {len(flops)} flip-flops")
                break
            if inst in placed:
                faults.append(f"chain {index} runs into {inst} a second time")
                break
            placed.add(inst)
            flops.append(inst)
            domains.add(netlist.clock_root(netlist.pins[inst].get("CLK"), cache))
            inst, pin, flips = netlist.source(netlist.pins[inst].get("SCD"))
            inversions += flips
        source = pin if inst is None else None
        if inst is None and source != f"dft_si[{index}]":
            faults.append(f"{port} is fed from {source or 'no port'} through {len(flops)} flip-flops")
        expected = "clk_link" if index in link_chains else "clk_core"
        if domains != {expected}:
            faults.append(f"chain {index} is clocked by {sorted(map(str, domains))}, not {expected} alone")
        if inversions % 2:
            faults.append(f"chain {index} inverts its data")
        if not flops:
            faults.append(f"chain {index} holds no flip-flop")
        chains[index] = (len(flops), source, expected)

    scan_flops = [name for name, master in netlist.master.items() if SCAN_FLOP.match(master)]
    stray = [name for name in scan_flops if name not in placed]
    if stray:
        faults.append(f"{len(stray)} scan flip-flops are on no chain, such as {stray[0]}")
    # Spare flip-flops stay out of the chains by plan (specification, Spare cells)
    plain = [name for name, master in netlist.master.items()
             if re.match(r"sky130_fd_sc_hd__df", master) and not re.fullmatch(r"spare_c\d+_\d+", name)]
    if plain:
        faults.append(f"{len(plain)} flip-flops have no scan twin, such as {plain[0]}")
    return chains, faults


def chain_package(chains, path):
    lengths = ", ".join(str(chains[index][0]) for index in sorted(chains))
    link = ", ".join("1'b1" if chains[index][2] == "clk_link" else "1'b0" for index in sorted(chains))
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_sim.py from the traced netlist\n"
                     "package scan_chains_pkg;\n"
                     f"  localparam int CHAINS = {len(chains)};\n"
                     f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                     f"  localparam bit ON_LINK [CHAINS] = '{{{link}}};\n"
                     "endpackage\n")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(root, "build/layout/3_2_scan.v"))
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", default=os.path.join(root, "build/checks/scan"))
    parser.add_argument("--settings", default=os.path.join(root, "flow/floorplan.toml"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-failure", action="store_true", help="pass only when the check fails")
    args = parser.parse_args()

    start = time.time()
    if not os.path.isfile(args.netlist):
        print(f"scan: not run, no netlist {args.netlist}")
        sys.exit(2)
    rules = tomllib.load(open(args.settings, "rb"))["scan"]
    netlist = Netlist(args.netlist)
    chains, faults = trace_chains(netlist, rules["chains"], set(rules["link_chains"]))
    print(f"scan: {args.netlist}, {sum(length for length, *_ in chains.values())} flip-flops on {len(chains)} chains")
    for index, (length, source, domain) in sorted(chains.items()):
        print(f"  chain {index:2d}  {length:5d} flip-flops  {domain}  from {source}")
    for fault in faults:
        print(f"  fault: {fault}")

    # The bench runs on the traced lengths even after a fault, so that the
    # simulation shows the fault as well.
    os.makedirs(args.out, exist_ok=True)
    package = os.path.join(args.out, "scan_chains_pkg.sv")
    chain_package(chains, package)
    bench = os.path.join(root, "tests/scan_shift_tb.sv")
    sources = simulation.CELL_MODELS + simulation.SRAM_MODELS + [args.netlist, package, bench]
    outcome = simulation.run(args.simulator, "scan_shift_tb", sources, args.out, "scan", args.timeout)
    if faults and outcome.status == "passed":
        outcome.status, outcome.reason = "failed", f"{len(faults)} faults in the netlist"
    code = simulation.report(outcome, "scan", args.expect_failure)
    print(f"scan: {time.time() - start:.0f} s")
    sys.exit(code)


if __name__ == "__main__":
    main()
