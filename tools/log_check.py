#!/usr/bin/env python3
"""Fails on messages of gatesyn and laypnr that mean a constraint matched nothing."""

import re
import sys

# gatesyn reports an SDC line that it could not run as SDC-002. laypnr, like
# OpenSTA, warns of names that match nothing and of exceptions left empty.
FAULTS = [
    r"\[SDC-002\]",
    r"\[WARNING STA-03(4[5-9]|5\d|6\d)\].*not found",
    r"\[WARNING STA-0471\]",
]


def main():
    found = 0
    for log in sys.argv[1:]:
        with open(log, errors="replace") as handle:
            for line in handle:
                if any(re.search(pattern, line) for pattern in FAULTS):
                    print(f"{log}: {line.rstrip()}")
                    found += 1
    if found:
        sys.exit(f"{found} constraint lines matched nothing")


if __name__ == "__main__":
    main()
