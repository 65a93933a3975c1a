#!/usr/bin/env python3
"""Holds a metal-only change's li1 to the base: every contact that it adds or removes sits on a pin of its net."""
import argparse
import re
import sys
from collections import Counter

from spare_check import InputError, read_def
from splice_routes import nets_section, statements

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
STEP = 5


def read_li1(paths):
    """li1 rectangles of every via and of every cell pin, in microns."""
    vias = {}
    pins = {}
    sizes = {}
    for path in paths:
        via = macro = pin = None
        layer = None
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'VIA' and len(words) > 1 and macro is None:
                via, layer = words[1], None
            elif words[0] == 'MACRO':
                macro, pin, layer = words[1], None, None
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pin, layer = words[1], None
            elif words[0] == 'OBS':
                pin, layer = None, None
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT' and layer == 'li1':
                box = tuple(float(word) for word in words[1:5] if word != 'MASK')
                if via is not None and macro is None:
                    vias.setdefault(via, []).append(box)
                elif macro and pin:
                    pins.setdefault((macro, pin), []).append(box)
            elif words[0] == 'POLYGON' and layer == 'li1' and macro and pin:
                raise InputError(f'{path}: {macro}/{pin} has an li1 polygon, which this check does not read')
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return vias, pins, sizes


def contacts(path, vias):
    """Multiset of (net, via, x, y) of the contacts, and the net's li1 wires, in DEF units."""
    text = open(path).read()
    start, end = nets_section(text, path)
    found = Counter()
    wires = Counter()
    for name, statement in statements(text[start.end():end]).items():
        for segment in re.split(r'\b(?:ROUTED|NEW|FIXED|COVER)\s+', statement)[1:]:
            layer = segment.split()[0]
            x = y = None
            points = 0
            rest = segment[len(layer):]
            position = 0
            while True:
                match = POINT.search(rest, position)
                if not match:
                    break
                x = x if match.group(1) == '*' else int(match.group(1))
                y = y if match.group(2) == '*' else int(match.group(2))
                points += 1
                position = match.end()
                following = rest[position:].split(None, 1)
                if following and following[0] in vias:
                    found[name, following[0], x, y] += 1
            # A contact alone may stand as an li1 segment of one point
            if layer == 'li1' and (points > 1 or 'RECT' in segment):
                wires[name, segment.strip()] += 1
    return found, wires


def transform(box, place, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ('S', 'FN'):
        x1, x2 = width - x2, width - x1
    if orient in ('S', 'FS'):
        y1, y2 = height - y2, height - y1
    if orient not in ('N', 'S', 'FN', 'FS'):
        raise InputError(f'orientation {orient} is not read by this check')
    return (x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1])


def covered(box, shapes):
    # Every point of a 5 nm grid over the contact's li1 lies on one of the pin's shapes
    x1, y1, x2, y2 = box
    for x in range(x1, x2 + 1, STEP):
        for y in range(y1, y2 + 1, STEP):
            if not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in shapes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    try:
        vias, pins, sizes = read_li1(args.lef)
        vias = {name: boxes for name, boxes in vias.items() if name.startswith('L1M1')}
        if not vias:
            raise InputError('no li1 to met1 via in the LEFs')
        units, base_components, base_nets, _ = read_def(args.base)
        _, components, nets, _ = read_def(args.patched)
        base, base_wires = contacts(args.base, vias)
        patched, patched_wires = contacts(args.patched, vias)
    except (InputError, OSError) as error:
        sys.exit(f'contact check: {error}')

    added = patched - base
    removed = base - patched
    failures = []
    for kind, changes, placed, members_of in (('new', added, components, nets), ('removed', removed, base_components, base_nets)):
        for (net, via, x, y), count in sorted(changes.items()):
            shapes = []
            for instance, pin in members_of.get(net, []):
                if instance == 'PIN':
                    continue
                master, _, place_x, place_y, orient = placed[instance]
                size = tuple(round(value * units) for value in sizes[master])
                for box in pins.get((master, pin), []):
                    scaled = tuple(round(value * units) for value in box)
                    shapes.append(transform(scaled, (place_x, place_y), orient, size))
            for box in vias[via]:
                contact = (x + round(box[0] * units), y + round(box[1] * units),
                           x + round(box[2] * units), y + round(box[3] * units))
                if not covered(contact, shapes):
                    failures.append(f'{kind} contact {via} of {net} at ({x / units:.3f}, {y / units:.3f}) '
                                    'is not on an li1 pin of its net')
    for (net, segment), count in sorted((patched_wires - base_wires).items()):
        failures.append(f'new li1 wire on {net}: {segment[:80]}')
    for (net, segment), count in sorted((base_wires - patched_wires).items()):
        failures.append(f'removed li1 wire on {net}: {segment[:80]}')

    print(f'contact check: {args.patched} against {args.base}')
    print(f'{sum(added.values())} contacts added and {sum(removed.values())} removed, '
          f'{sum(patched_wires.values())} li1 wires in the patch and {sum(base_wires.values())} in the base')
    for line in failures:
        print(f'contact check: FAIL {line}')
    print(f'contact check: {"FAIL" if failures else "PASS"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
