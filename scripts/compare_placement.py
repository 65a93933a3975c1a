#!/usr/bin/env python3
"""How much of one layout's placement another shares: of the cells that both
DEF files name (fill, decap and tap cells left out), the share at the same
position and within 1, 5, 20 and 50 um."""
import math
import re
import sys

SKIP = ('sky130_fd_sc_hd__fill', 'sky130_fd_sc_hd__decap', 'sky130_fd_sc_hd__tap', 'sky130_ef_sc_hd__decap')
COMPONENT = re.compile(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def positions(path):
    found, inside = {}, False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and not match.group(2).startswith(SKIP):
                found[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if not found:
        sys.exit(f'{path}: no placed component')
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_placement.py BEFORE.def AFTER.def')
    before, after = positions(sys.argv[1]), positions(sys.argv[2])
    common = [name for name in before if name in after]
    if not common:
        sys.exit('no cell name in common')
    moved = [math.dist(before[name], after[name]) / 1000 for name in common]
    print(f'cells: {len(before)} and {len(after)}, {len(common)} in both')
    for limit in (0, 1, 5, 20, 50):
        print(f'within {limit} um: {sum(distance <= limit for distance in moved) / len(moved):.1%}')


if __name__ == '__main__':
    main()
