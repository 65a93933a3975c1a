#!/usr/bin/env python3
"""Runs the bridge from X through both resets in the simulator and checks that no control output is unknown after the handshake."""

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="flat netlist; the RTL of the design description without it")
    parser.add_argument("--design", default=os.path.join(root, "design.json"), help="design description")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", default=None)
    parser.add_argument("--reset-ns", type=float, default=80.0, help="length of both resets from time 0")
    parser.add_argument("--metal-revision", type=int, default=0, help="ID bits 15:12 of the layout")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-failure", action="store_true", help="pass only when the check fails")
    args = parser.parse_args()

    start = time.time()
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print(f"xprop: not run, no netlist {args.netlist}")
            sys.exit(2)
        design = [args.netlist]
    else:
        design = [os.path.join(root, path) for path in json.load(open(args.design))["files"]]
    out = args.out or os.path.join(root, "build/checks", "xprop_netlist" if args.netlist else "xprop_rtl")
    print(f"xprop: {args.netlist or 'RTL of ' + args.design}, both resets for {args.reset_ns:g} ns")

    sources = simulation.CELL_MODELS + simulation.SRAM_MODELS + design + [os.path.join(root, "tests/xprop_tb.sv")]
    defines = {"RESET_NS": f"{args.reset_ns:.3f}", "METAL_REVISION": str(args.metal_revision)}
    outcome = simulation.run(args.simulator, "xprop_tb", sources, out, "xprop", args.timeout, defines)
    code = simulation.report(outcome, "xprop", args.expect_failure)
    print(f"xprop: {time.time() - start:.0f} s")
    sys.exit(code)


if __name__ == "__main__":
    main()
