#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: mix, ties, status, distance rule, reach of each type and budget."""
import argparse
import fnmatch
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
EXCLUDED = re.compile(r'__(fill|tap|decap)')
SPARE_NAME = re.compile(r'spare_([A-Za-z0-9]+)_(\d+|tie)$')
ESCAPED_TOKEN = re.compile(r'(?:\\.|[^\s\\])+')
PLACEMENTS = ('PLACED', 'FIXED', 'COVER', 'UNPLACED')
ROTATED = ('E', 'W', 'FE', 'FW')


class InputError(Exception):
    pass


def split_tokens(line):
    # A backslash can escape a blank inside a name, so such lines take the slower tokenizer
    if '\\' in line:
        return ESCAPED_TOKEN.findall(line)
    return line.split()


def short(master):
    return master.replace('sky130_fd_sc_hd__', '')


# LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == 'MACRO' and len(words) > 1:
                        macro = {'size': None, 'class': '', 'pins': {}}
                        macros[words[1]] = macro
                        macro_name = words[1]
                    continue
                if pin is not None:
                    if words[0] == 'END' and words[1:2] == [pin_name]:
                        pin = None
                    elif words[0] == 'DIRECTION':
                        pin['direction'] = words[1]
                    elif words[0] == 'USE':
                        pin['use'] = words[1]
                elif words[0] == 'END' and words[1:2] == [macro_name]:
                    if macro['size'] is None:
                        raise InputError(f'{path}:{number}: macro {macro_name} has no SIZE')
                    macro = None
                elif words[0] == 'CLASS':
                    macro['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif words[0] == 'SIZE':
                    try:
                        macro['size'] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f'{path}:{number}: cannot read {line.strip()!r}')
                elif words[0] == 'PIN':
                    pin_name = words[1]
                    pin = {'direction': None, 'use': 'SIGNAL'}
                    macro['pins'][pin_name] = pin
        if macro is not None:
            raise InputError(f'{path}: macro {macro_name} is not closed')
    if not macros:
        raise InputError('no macros in the LEFs')
    return macros


# DEF

def def_statements(path, units):
    """Yield (section, tokens) for every COMPONENTS and NETS statement.

    A net's tokens stop at its first '+' outside parentheses, so the routing
    of the signed-off DEF is skipped rather than tokenized.
    """
    section = None
    statement = []
    depth = 0
    skipping = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if section is None:
                words = line.split()
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units.append(int(words[3]))
                elif words[:1] in (['COMPONENTS'], ['NETS']):
                    section = words[0]
                    yield section, ['COUNT', words[1]], number
                continue
            if skipping and ';' not in line:
                continue
            for token in split_tokens(line):
                if not statement and token == 'END':
                    yield section, ['END'], number
                    section = None
                    break
                if token == ';' and depth == 0:
                    yield section, statement, number
                    statement = []
                    skipping = False
                    continue
                if skipping:
                    continue
                if token == '(':
                    depth += 1
                elif token == ')':
                    depth -= 1
                elif token == '+' and depth == 0 and section == 'NETS':
                    skipping = True
                    continue
                statement.append(token)
    if section is not None or statement:
        raise InputError(f'{path}: ends inside {section or "a statement"}')


def read_def(path):
    units = []
    components = {}
    nets = {}
    declared = {}
    spare_pins = {}
    for section, tokens, number in def_statements(path, units):
        where = f'{path}:{number}'
        if tokens[0] == 'COUNT':
            declared[section] = int(tokens[1])
            continue
        if tokens == ['END']:
            continue
        if len(tokens) < 2 or tokens[0] != '-':
            raise InputError(f'{where}: cannot read {section} statement {" ".join(tokens[:6])!r}')
        name = tokens[1]
        if section == 'COMPONENTS':
            if len(tokens) < 3:
                raise InputError(f'{where}: cannot read component {name}')
            if name in components:
                raise InputError(f'{where}: component {name} appears twice')
            status = x = y = orient = None
            for index, token in enumerate(tokens):
                if token in PLACEMENTS and tokens[index - 1] == '+':
                    status = token
                    if token != 'UNPLACED':
                        try:
                            if tokens[index + 1] != '(' or tokens[index + 4] != ')':
                                raise ValueError
                            x = int(tokens[index + 2])
                            y = int(tokens[index + 3])
                            orient = tokens[index + 5]
                        except (IndexError, ValueError):
                            raise InputError(f'{where}: cannot read the location of {name}')
            components[name] = (tokens[2], status, x, y, orient)
        else:
            if name in nets:
                raise InputError(f'{where}: net {name} appears twice')
            members = []
            index = 2
            while index < len(tokens):
                if tokens[index] != '(' or index + 2 >= len(tokens) or tokens[index + 1] == '*':
                    raise InputError(f'{where}: cannot read the connections of net {name}')
                instance, pin = tokens[index + 1], tokens[index + 2]
                close = tokens.index(')', index + 3) if ')' in tokens[index + 3:] else -1
                if close < 0:
                    raise InputError(f'{where}: unclosed connection in net {name}')
                members.append((instance, pin))
                if instance.startswith('spare_'):
                    if (instance, pin) in spare_pins:
                        raise InputError(f'{where}: {instance}/{pin} is on {spare_pins[instance, pin]} and {name}')
                    spare_pins[instance, pin] = name
                index = close + 1
            nets[name] = members
    if len(units) != 1:
        raise InputError(f'{path}: no UNITS DISTANCE MICRONS line')
    for section, found in (('COMPONENTS', components), ('NETS', nets)):
        if section not in declared:
            raise InputError(f'{path}: no {section} section')
        if declared[section] != len(found):
            raise InputError(f'{path}: {section} declares {declared[section]} and holds {len(found)}')
    return units[0], components, nets, spare_pins


# Checks

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, text=''):
        self.lines.append(text)

    def fail(self, text):
        self.failures += 1
        self.lines.append(f'spare check: FAIL {text}')


def cell_box(component, macros, units):
    master, _, x, y, orient = component
    width, height = macros[master]['size']
    if orient in ROTATED:
        width, height = height, width
    return x / units, y / units, width, height


def check(args, report):
    spares_settings = tomllib.load(open(args.spares, 'rb'))
    clusters = tomllib.load(open(args.clusters, 'rb'))['clusters']
    mix = Counter(spares_settings['mix'])
    tie_master = spares_settings['tie']['cell']
    high_patterns = spares_settings['tie']['high']
    radius = float(spares_settings['rule']['radius_um'])
    reach = args.per_type_radius
    if reach is not None and not 0 < reach < float('inf'):
        raise InputError(f'--per-type-radius {reach:g} is not a positive distance')
    budget_low, budget_high = (float(value) for value in spares_settings['rule']['budget_pct'])
    cluster_names = [cluster['name'] for cluster in clusters]
    if not cluster_names or len(set(cluster_names)) != len(cluster_names):
        raise InputError(f'{args.clusters}: no clusters or a repeated name')

    macros = read_lefs(args.lef)
    units, components, nets, spare_pins = read_def(args.def_file)
    unknown = sorted({master for master, *_ in components.values() if master not in macros})
    if unknown:
        raise InputError(f'masters missing from the LEFs: {", ".join(unknown[:5])}')
    for master in list(mix) + [tie_master]:
        if master not in macros:
            raise InputError(f'spare master {master} missing from the LEFs')
    report.say(f'spare check: {args.def_file}')
    report.say(f'{len(components)} components, {len(nets)} nets, {len(clusters)} clusters of '
               f'{sum(mix.values())} spares and a {short(tie_master)}')

    # Spares by cluster
    members = defaultdict(dict)
    strays = []
    for name in components:
        if not name.startswith('spare_'):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in cluster_names:
            strays.append(name)
            continue
        members[match.group(1)][match.group(2)] = name
    if strays:
        report.fail(f'{len(strays)} spare cells belong to no cluster of {args.clusters}: {", ".join(sorted(strays)[:4])}')

    # Status
    loose = [name for group in members.values() for name in group.values() if components[name][1] != 'FIXED']
    if loose:
        report.fail(f'{len(loose)} spare or tie cells not FIXED: {", ".join(sorted(loose)[:8])}')

    # Mix, ties and pins of each cluster
    complete = []
    used = defaultdict(list)
    unused = defaultdict(list)
    cover_radius = float(spares_settings['rule'].get('cover_radius_um', radius))
    planned = {cluster['name']: (float(cluster['x']), float(cluster['y'])) for cluster in clusters}
    other_nets = []
    diode_pins = Counter()
    for cluster in cluster_names:
        group = members.get(cluster)
        if not group:
            report.fail(f'cluster {cluster} has no cells')
            continue
        intact = True
        tie = group.get('tie')
        spares = {index: name for index, name in group.items() if index != 'tie'}
        found = Counter(components[name][0] for name in spares.values())
        if found != mix:
            extra = found - mix
            short_of = mix - found
            parts = [f'{count} {short(master)} over' for master, count in sorted(extra.items())]
            parts += [f'{count} {short(master)} short' for master, count in sorted(short_of.items())]
            report.fail(f'cluster {cluster} mix: {", ".join(parts)}')
            intact = False
        low_net, high_net = f'spare_{cluster}_lo', f'spare_{cluster}_hi'
        if tie is None or components[tie][0] != tie_master:
            report.fail(f'cluster {cluster} has no {short(tie_master)} named spare_{cluster}_tie')
            intact = False
        else:
            for pin, net in (('LO', low_net), ('HI', high_net)):
                if spare_pins.get((tie, pin)) != net:
                    report.fail(f'{tie}/{pin} is on {spare_pins.get((tie, pin), "no net")}, not {net}')
                    intact = False
            for net in (low_net, high_net):
                foreign = [f'{instance}/{pin}' for instance, pin in nets.get(net, [])
                           if not (instance == tie or instance in spares.values())]
                if foreign:
                    used[cluster].append(f'{tie} ({net} also reaches {", ".join(foreign[:3])})')
                    intact = False

        for index, name in sorted(spares.items()):
            master = components[name][0]
            if master not in mix:
                continue
            pins = macros[master]['pins']
            reasons = []
            ready = True
            for pin, shape in pins.items():
                if shape['use'] in ('POWER', 'GROUND'):
                    continue
                net = spare_pins.get((name, pin))
                if shape['direction'] == 'INPUT':
                    high = any(fnmatch.fnmatchcase(f'{master}/{pin}', pattern) for pattern in high_patterns)
                    wanted = high_net if high else low_net
                    if macros[master]['class'] == 'CORE ANTENNACELL':
                        diode_pins['open' if net is None else 'on LO' if net == low_net else 'elsewhere'] += 1
                        if net is None:
                            continue
                    if net is None:
                        report.fail(f'{name}/{pin} is open')
                        intact = False
                        ready = False
                    elif net != wanted:
                        reasons.append(f'{pin} on {net}')
                        if net not in (low_net, high_net):
                            other_nets.append(f'{name}/{pin} on {net}')
                elif net is not None and len(nets[net]) > 1:
                    reasons.append(f'{pin} drives {net}')
                    other_nets.append(f'{name}/{pin} on {net}')
            if reasons:
                used[cluster].append(f'{name} {short(master)} ({", ".join(reasons)})')
            elif ready:
                unused[master].append(name)
        if cluster in used:
            intact = False
        if intact:
            complete.append(cluster)

    # Pins on the DEF that the LEF does not give the master
    for (instance, pin), net in spare_pins.items():
        if instance in components and pin not in macros[components[instance][0]]['pins']:
            report.fail(f'{instance}/{pin} on {net} is no pin of {components[instance][0]}')

    report.say()
    report.say(f'complete clusters: {len(complete)} of {len(cluster_names)}')
    if diode_pins:
        report.say('diode pins: ' + ', '.join(f'{count} {state}' for state, count in sorted(diode_pins.items())))
    if used:
        report.say('used spares:')
        for cluster in cluster_names:
            for text in used.get(cluster, []):
                report.say(f'  {cluster}  {text}')
        count = sum(len(texts) for texts in used.values())
        if not args.allow_used:
            report.fail(f'{count} used spares in {len(used)} clusters (--allow-used accepts them)')
    else:
        report.say('used spares: none')
    if other_nets:
        report.say(f'spare pins on nets other than their tie nets: {len(other_nets)}')
        for text in other_nets[:20]:
            report.say(f'  {text}')
        if not args.allow_used:
            report.fail(f'{len(other_nets)} spare pins on nets other than their tie nets')

    # Distance rule
    spare_names = {name for group in members.values() for name in group.values()}
    logic = []
    logic_names = []
    other_area = 0.0
    unplaced = []
    for name, component in components.items():
        master = component[0]
        if name in spare_names or EXCLUDED.search(master) or macros[master]['class'].startswith('BLOCK'):
            continue
        if component[1] in (None, 'UNPLACED'):
            unplaced.append(name)
            continue
        x, y, width, height = cell_box(component, macros, units)
        logic.append((x + width / 2, y + height / 2))
        logic_names.append(name)
        other_area += width * height
    if unplaced:
        report.fail(f'{len(unplaced)} logic cells unplaced: {", ".join(unplaced[:5])}')
    if not logic:
        raise InputError(f'{args.def_file}: no placed logic cells')
    report.say()
    # Cluster centres against the plan
    centres = {}
    drifted = []
    for cluster in cluster_names:
        boxes = [cell_box(components[name], macros, units) for name in members.get(cluster, {}).values()
                 if components[name][2] is not None]
        if not boxes:
            continue
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[0] + box[2] for box in boxes)
        top = max(box[1] + box[3] for box in boxes)
        centres[cluster] = ((left + right) / 2, (bottom + top) / 2)
        offset = np.hypot(centres[cluster][0] - planned[cluster][0], centres[cluster][1] - planned[cluster][1])
        if offset > radius - cover_radius:
            drifted.append(f'{cluster} at {centres[cluster][0]:.1f} {centres[cluster][1]:.1f}, {offset:.1f} um '
                           f'from its plan, box {right - left:.1f} by {top - bottom:.1f} um')
    # The clusters are generated at the smaller cover radius, so one moved further than the
    # difference can leave cells out of reach. This list points at the cause of a distance failure.
    if drifted:
        report.say(f'clusters more than {radius - cover_radius:g} um from their planned centre: {len(drifted)}')
        for text in drifted:
            report.say(f'  {text}')
    if not complete:
        report.fail('distance: no complete cluster')
    else:
        points = np.array(logic)
        centres = np.array([centres[cluster] for cluster in complete])
        nearest = np.full(len(points), np.inf)
        nearest_cluster = np.zeros(len(points), int)
        for number, (x, y) in enumerate(centres):
            distance = np.hypot(points[:, 0] - x, points[:, 1] - y)
            closer = distance < nearest
            nearest[closer] = distance[closer]
            nearest_cluster[closer] = number
        worst = int(np.argmax(nearest))
        beyond = int((nearest > radius).sum())
        report.say(f'distance: {len(logic)} logic cells, worst {nearest[worst]:.1f} um ({logic_names[worst]} at '
                   f'{points[worst][0]:.1f} {points[worst][1]:.1f}, nearest complete cluster '
                   f'{complete[nearest_cluster[worst]]}), {beyond} beyond {radius:g} um')
        if beyond:
            far = np.argsort(-nearest)[:min(beyond, 5)]
            for index in far:
                report.say(f'  {nearest[index]:7.1f} um  {logic_names[index]}')
            # After a metal-only change the clusters it used are no longer
            # complete: the rule is the base's, and the figure is a record.
            (report.say if args.allow_used else report.fail)(
                f'distance: {beyond} logic cells beyond {radius:g} um of a complete cluster, '
                f'worst {nearest[worst]:.1f} um')

    # Reach of each type
    # A metal-only change leaves its clusters incomplete, so the rule above
    # says little about what a second fix can still reach. This rule asks for
    # an unused spare of every type of the mix, the diode included, within
    # the given radius of every logic cell, measured to the spare's own
    # centre. The tie cell is left out, because it stays the cluster's tie.
    points = np.array(logic)
    report.say()
    report.say('reach of each type: distance from every logic cell to the nearest unused spare of the type'
               + ('' if reach is None else f', rule {reach:g} um'))
    report.say(f'  {"cell":<16} {"unused":>11} {"worst um":>9} {"beyond":>7}  logic cell at the worst, nearest unused spare')
    short_of = []
    for master in sorted(mix):
        names = unused.get(master, [])
        total = sum(1 for group in members.values() for index, name in group.items()
                    if index != 'tie' and components[name][0] == master)
        if not names:
            report.say(f'  {short(master):<16} {0:>4} of {total:<3} {"-":>9} {len(logic) if reach is not None else "-":>7}')
            if reach is not None:
                short_of.append(f'reach: no unused {short(master)} left')
            continue
        nearest = np.full(len(points), np.inf)
        nearest_spare = np.zeros(len(points), int)
        for number, name in enumerate(names):
            x, y, width, height = cell_box(components[name], macros, units)
            distance = np.hypot(points[:, 0] - (x + width / 2), points[:, 1] - (y + height / 2))
            closer = distance < nearest
            nearest[closer] = distance[closer]
            nearest_spare[closer] = number
        worst = int(np.argmax(nearest))
        beyond = int((nearest > reach).sum()) if reach is not None else 0
        report.say(f'  {short(master):<16} {len(names):>4} of {total:<3} {nearest[worst]:>9.1f} '
                   f'{beyond if reach is not None else "-":>7}  {logic_names[worst]} at {points[worst][0]:.1f} '
                   f'{points[worst][1]:.1f}, {names[nearest_spare[worst]]}')
        if beyond:
            short_of.append(f'reach: {beyond} logic cells beyond {reach:g} um of an unused {short(master)}, '
                            f'worst {nearest[worst]:.1f} um ({logic_names[worst]})')
    for text in short_of:
        report.fail(text)

    # Budget
    by_master = defaultdict(lambda: [0, 0.0])
    for name in spare_names:
        master = components[name][0]
        width, height = macros[master]['size']
        by_master[master][0] += 1
        by_master[master][1] += width * height
    spare_area = sum(area for _, area in by_master.values())
    percent = 100.0 * spare_area / other_area
    report.say()
    report.say(f'budget: spare area {spare_area:.1f} um2 over cell area {other_area:.1f} um2 is {percent:.3f}% '
               f'(limits {budget_low:g}% to {budget_high:g}%)')
    report.say(f'  {"cell":<16} {"count":>6} {"area um2":>10}')
    for master, (count, area) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        report.say(f'  {short(master):<16} {count:>6} {area:>10.1f}')
    if args.budget and not budget_low <= percent <= budget_high:
        report.fail(f'budget: spare area is {percent:.3f}% of the cell area, outside {budget_low:g}% to {budget_high:g}%')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--spares', default=str(REPO / 'flow/spares.toml'))
    parser.add_argument('--clusters', default=str(REPO / 'flow/spare_clusters.toml'))
    parser.add_argument('--allow-used', action='store_true',
                        help='accept spares that a metal-only change has connected, and record the distance rule without judging it')
    parser.add_argument('--no-budget', dest='budget', action='store_false',
                        help='report the budget without judging it (the placed stage, before repair and the tree)')
    parser.add_argument('--per-type-radius', type=float, metavar='UM',
                        help='fail when a logic cell lies further than this from an unused spare of any type of the mix')
    parser.add_argument('--report')
    args = parser.parse_args()

    report = Report()
    try:
        check(args, report)
    except (OSError, UnicodeDecodeError, KeyError, ValueError, TypeError, InputError,
            tomllib.TOMLDecodeError) as error:
        report.fail(f'cannot run: {type(error).__name__}: {error}')
    report.say()
    report.say(f'spare check: {"PASS" if report.failures == 0 else f"FAIL, {report.failures} failures"}')
    text = '\n'.join(report.lines) + '\n'
    print(text, end='')
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 0 if report.failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
