#!/usr/bin/env python3
"""Checks that the setup margin of each layout stage covers the slack lost at the next one."""

import argparse
import os
import re
import sys

# Stage, report and setup margin. The routed and eco stages repair to no
# margin of their own here, so they only take part as the next stage.
STAGES = [
    ("placed", "placed_timing.txt", 1.0),
    ("cts", "cts_timing.txt", 0.6),
    ("grt", "grt_timing.txt", 0.3),
    ("routed", "routed_timing.txt", None),
    ("eco", "eco_timing.txt", None),
]

NUMBER = r"(-?\d+(?:\.\d+)?)"
# The placed stage is timed at the slow corner alone; later stages give a line a corner.
SINGLE = re.compile(rf"^worst setup slack {NUMBER} ns, total negative slack {NUMBER} ns$")
CORNER = re.compile(rf"^(slow|fast): worst setup {NUMBER} ns, total negative {NUMBER} ns, worst hold {NUMBER} ns$")
KNOWN = [
    re.compile(rf"^against the {NUMBER} ns placement margin: worst {NUMBER} ns$"),
    re.compile(r"^antenna nets after repair: \d+$"),
    re.compile(r"^$"),
]


class CheckError(Exception):
    pass


def slow_wns(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    found = []
    for number, line in enumerate(open(path, errors="replace"), start=1):
        line = line.strip()
        single = SINGLE.match(line)
        corner = CORNER.match(line)
        if single:
            found.append(float(single[1]))
        elif corner:
            if corner[1] == "slow":
                found.append(float(corner[2]))
        elif not any(pattern.match(line) for pattern in KNOWN):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} slow-corner setup figures, expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the layout's reports")
    parser.add_argument("--expect-short", metavar="STAGE", help="pass only when this stage's margin is short")
    args = parser.parse_args()

    try:
        wns = [slow_wns(os.path.join(args.reports, report)) for _, report, _ in STAGES]
    except CheckError as error:
        print(f"stage-margins: not measured, {error}")
        return 2

    print(f"{'stage':8s} {'WNS ns':>8s} {'margin ns':>10s} {'next':>8s} {'loss ns':>8s}  covered")
    failed = []
    for index, (stage, _, margin) in enumerate(STAGES):
        if index + 1 == len(STAGES):
            print(f"{stage:8s} {wns[index]:+8.3f} {'-':>10s} {'-':>8s} {'-':>8s}  -")
            continue
        loss = wns[index] - wns[index + 1]
        if margin is None:
            print(f"{stage:8s} {wns[index]:+8.3f} {'-':>10s} {STAGES[index + 1][0]:>8s} {loss:+8.3f}  -")
            continue
        covered = loss <= margin
        if not covered:
            failed.append(stage)
        print(f"{stage:8s} {wns[index]:+8.3f} {margin:10.2f} {STAGES[index + 1][0]:>8s} {loss:+8.3f}  "
              f"{'yes' if covered else 'NO'}")

    passed = not failed
    print("stage-margins: " + ("PASS" if passed else "FAIL, margin short at " + ", ".join(failed)))
    if args.expect_short:
        found = args.expect_short in failed
        print(f"stage-margins: {args.expect_short} margin " + ("short on the bad input as expected" if found else "not found short on a bad input"))
        return 0 if found else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
