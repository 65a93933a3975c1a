#!/usr/bin/env python3
"""Holds a metal-only change's li1 to the base: every contact that it adds or removes sits on a pin of its net."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from spare_check import InputError, read_def
from splice_routes import nets_section, statements

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
# Words that may follow a point in a routing statement, other than a via
ROUTE_WORDS = {'NEW', 'RECT', 'VIRTUAL', 'TAPER', 'TAPERRULE', 'STYLE', '+', ';', '('}


def read_lefs(paths):
    """li1 rectangles of every LEF via (an empty list for a via without li1) and of every cell pin, in microns."""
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
                vias.setdefault(via, [])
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
                box = tuple(float(word) for word in words[1:] if word not in ('MASK', ';'))[-4:]
                if via is not None and macro is None:
                    vias[via].append(box)
                elif macro and pin:
                    pins.setdefault((macro, pin), []).append(box)
            elif words[0] == 'POLYGON' and layer == 'li1' and (pin or via):
                raise InputError(f'{path}: an li1 polygon ({macro or via}), which this check does not read')
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return vias, pins, sizes


def def_vias(text, path, units):
    """li1 rectangles of the vias that the DEF defines, in microns."""
    vias = {}
    section = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', text, re.M | re.S)
    if not section:
        return vias
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', section.group(1), re.M | re.S):
        name, body = match.group(1), match.group(2)
        boxes = []
        for rect in re.finditer(r'\+ RECT li1 (?:\+ MASK \d+ )?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', body):
            x1, y1, x2, y2 = (int(value) / units for value in rect.groups())
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', body)
        if layers and layers.group(1) == 'li1':
            numbers = {}
            for key, count in (('CUTSIZE', 2), ('CUTSPACING', 2), ('ENCLOSURE', 4), ('ROWCOL', 2),
                               ('ORIGIN', 2), ('OFFSET', 4)):
                found = re.search(r'\+ ' + key + r'((?:\s+-?\d+){' + str(count) + '})', body)
                numbers[key] = [int(value) for value in found.group(1).split()] if found else None
            if numbers['CUTSIZE'] is None or numbers['CUTSPACING'] is None or numbers['ENCLOSURE'] is None:
                raise InputError(f'{path}: via {name} on li1 lacks its cut size, spacing or enclosure')
            rows, columns = numbers['ROWCOL'] or (1, 1)
            width = columns * numbers['CUTSIZE'][0] + (columns - 1) * numbers['CUTSPACING'][0]
            height = rows * numbers['CUTSIZE'][1] + (rows - 1) * numbers['CUTSPACING'][1]
            origin_x, origin_y = numbers['ORIGIN'] or (0, 0)
            offset_x, offset_y = (numbers['OFFSET'] or (0, 0, 0, 0))[:2]
            x_center, y_center = origin_x + offset_x, origin_y + offset_y
            enclosure_x, enclosure_y = numbers['ENCLOSURE'][:2]
            boxes.append(tuple(value / units for value in (
                x_center - width / 2 - enclosure_x, y_center - height / 2 - enclosure_y,
                x_center + width / 2 + enclosure_x, y_center + height / 2 + enclosure_y)))
        elif 'li1' in body and not boxes:
            raise InputError(f'{path}: via {name} touches li1 in a form that this check does not read')
        vias[name] = boxes
    return vias


def contacts(path, lef_vias, units):
    """Multiset of (net, via, x, y) of the contacts, and the li1 wires, in DEF units."""
    text = open(path).read()
    vias = dict(lef_vias)
    vias.update(def_vias(text, path, units))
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
                following = rest[position:].split()
                if following[:1] == ['MASK']:
                    following = following[2:]
                if not following or following[0].startswith('(') or following[0] in ROUTE_WORDS:
                    continue
                if following[0] not in vias:
                    raise InputError(f'{path}: net {name}: cannot read {following[0]!r} after a point')
                if vias[following[0]]:
                    found[name, following[0], x, y] += 1
            # A contact alone may stand as an li1 segment of one point
            if layer == 'li1' and (points > 1 or 'RECT' in segment):
                wires[name, segment.strip()] += 1
    special = re.search(r'^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS', text, re.M | re.S)
    return found, wires, vias, special.group(1) if special else None


def transform(box, place, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient not in ('N', 'S', 'FN', 'FS'):
        raise InputError(f'orientation {orient} is not read by this check')
    if orient in ('S', 'FN'):
        x1, x2 = width - x2, width - x1
    if orient in ('S', 'FS'):
        y1, y2 = height - y2, height - y1
    return (x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1])


def pin_shapes(components, nets, pins, sizes, units):
    """li1 pin shapes of every placed cell with the net on each, in bins of 10 um."""
    net_of = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[instance, pin] = net
    by_master = defaultdict(list)
    for (master, pin), boxes in pins.items():
        by_master[master].append((pin, boxes))
    step = 10 * units
    bins = defaultdict(list)
    for instance, (master, _, place_x, place_y, orient) in components.items():
        if place_x is None or master not in by_master:
            continue
        size = tuple(round(value * units) for value in sizes[master])
        for pin, boxes in by_master[master]:
            for box in boxes:
                shape = transform(tuple(round(value * units) for value in box), (place_x, place_y), orient, size)
                for column in range(shape[0] // step, shape[2] // step + 1):
                    for row in range(shape[1] // step, shape[3] // step + 1):
                        bins[column, row].append((shape, instance, pin, net_of.get((instance, pin))))
    return bins, step


def pins_under(box, bins, step):
    """Instance, pin and net of every li1 pin shape that overlaps box."""
    found = set()
    for column in range(box[0] // step, box[2] // step + 1):
        for row in range(box[1] // step, box[3] // step + 1):
            for shape, instance, pin, net in bins.get((column, row), []):
                if shape[0] < box[2] and box[0] < shape[2] and shape[1] < box[3] and box[1] < shape[3]:
                    found.add((instance, pin, net))
    return sorted(found, key=lambda item: (item[0], item[1]))


def uncovered(box, shapes):
    """What is left of box once every shape is taken out of it, as rectangles."""
    left = [box]
    for sx1, sy1, sx2, sy2 in shapes:
        pieces = []
        for x1, y1, x2, y2 in left:
            if sx1 >= x2 or sx2 <= x1 or sy1 >= y2 or sy2 <= y1:
                pieces.append((x1, y1, x2, y2))
                continue
            if x1 < sx1:
                pieces.append((x1, y1, sx1, y2))
            if sx2 < x2:
                pieces.append((sx2, y1, x2, y2))
            middle_x1, middle_x2 = max(x1, sx1), min(x2, sx2)
            if y1 < sy1:
                pieces.append((middle_x1, y1, middle_x2, sy1))
            if sy2 < y2:
                pieces.append((middle_x1, sy2, middle_x2, y2))
        left = pieces
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    failures = []
    try:
        lef_vias, pins, sizes = read_lefs(args.lef)
        if not any(boxes for boxes in lef_vias.values()):
            raise InputError('no via with li1 in the LEFs')
        units, base_components, base_nets, _ = read_def(args.base)
        _, components, nets, _ = read_def(args.patched)
        base, base_wires, base_vias, base_special = contacts(args.base, lef_vias, units)
        patched, patched_wires, patched_vias, patched_special = contacts(args.patched, lef_vias, units)
        if not base or not patched:
            raise InputError('no contact found in the base or the patched DEF')
        if base_special != patched_special:
            failures.append('the special nets differ from the base')

        added = patched - base
        removed = base - patched
        indexes = {}
        for kind, changes, placed, members_of, vias in (('new', added, components, nets, patched_vias),
                                                        ('removed', removed, base_components, base_nets, base_vias)):
            for (net, via, x, y), count in sorted(changes.items()):
                shapes = []
                for instance, pin in members_of.get(net, []):
                    if instance == 'PIN':
                        continue
                    master, _, place_x, place_y, orient = placed[instance]
                    if master not in sizes:
                        raise InputError(f'no LEF size for {master}')
                    size = tuple(round(value * units) for value in sizes[master])
                    for box in pins.get((master, pin), []):
                        scaled = tuple(round(value * units) for value in box)
                        shapes.append(transform(scaled, (place_x, place_y), orient, size))
                for box in vias[via]:
                    contact = (x + round(box[0] * units), y + round(box[1] * units),
                               x + round(box[2] * units), y + round(box[3] * units))
                    if uncovered(contact, shapes):
                        # Name any other net's pin under it, because that is a short and not only a
                        # changed li1 mask. The index is built only when a contact fails.
                        if kind not in indexes:
                            indexes[kind] = pin_shapes(placed, members_of, pins, sizes, units)
                        foreign = [f'{instance}/{pin} of {other or "no net"}'
                                   for instance, pin, other in pins_under(contact, *indexes[kind]) if other != net]
                        failures.append(f'{kind} contact {via} of {net} at ({x / units:.3f}, {y / units:.3f}) '
                                        'is not on an li1 pin of its net'
                                        + (f' but on li1 pin {" and ".join(foreign)}' if foreign else ''))
    except (InputError, OSError) as error:
        sys.exit(f'contact check: FAIL {error}')

    for (net, segment), count in sorted((patched_wires - base_wires).items()):
        failures.append(f'new li1 wire on {net}: {segment[:80]}')
    for (net, segment), count in sorted((base_wires - patched_wires).items()):
        failures.append(f'removed li1 wire on {net}: {segment[:80]}')

    print(f'contact check: {args.patched} against {args.base}')
    print(f'{sum(added.values())} contacts added and {sum(removed.values())} removed '
          f'of {sum(patched.values())} in the patch, '
          f'{sum(patched_wires.values())} li1 wires in the patch and {sum(base_wires.values())} in the base')
    for line in failures:
        print(f'contact check: FAIL {line}')
    print(f'contact check: {"FAIL" if failures else "PASS"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
