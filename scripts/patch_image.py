#!/usr/bin/env python3
"""Picture of a metal-only patch: the used spares, the cells they connect to and the new connections.

Run with a Python that has the klayout module ($PYTHON_EXE). The base's
standard cells are grey, the macros dark, unused spares green, used spares
red, the base cells that the patch connects blue, and each new connection
is drawn as a line from its driver to its load (a sketch, not the routed
wires). A base net keeps its other loads, which are not drawn.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_check import InputError, read_def, read_lefs  # noqa: E402

LAYERS = {
    'cells': (1, '#c8c8c8'),
    'macros': (2, '#505050'),
    'spares': (3, '#40a040'),
    'used': (4, '#e02020'),
    'linked': (5, '#2060e0'),
    'wires': (6, '#e08000'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--used', required=True, help="the patch's used_spares.txt")
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=120.0, help='um around the patch')
    parser.add_argument('--width', type=int, default=1400)
    args = parser.parse_args()

    try:
        lefs = read_lefs(args.lef)
        units, components, nets, _ = read_def(args.def_file)
    except InputError as error:
        sys.exit(f'patch image: {error}')
    used = {line.split()[0] for line in open(args.used) if line.strip()}
    if not used:
        sys.exit(f'patch image: {args.used} names no spare')

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('patch')
    index = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}
    boxes = {}
    for name, (master, status, x, y, orient) in components.items():
        if x is None or master not in lefs or 'size' not in lefs[master]:
            continue
        width, height = lefs[master]['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        boxes[name] = box
        if 'fill' in master or 'tapvpwrvgnd' in master or 'decap' in master:
            continue
        kind = 'used' if name in used else 'spares' if name.startswith('spare_') else \
            'macros' if 'sram' in master else 'cells'
        top.shapes(index[kind]).insert(box)

    # the patch's nets: every net on a used spare's pin
    patch_nets = {net: members for net, members in nets.items()
                  if any(instance in used for instance, pin in members) and not net.startswith('spare_')}
    area = db.DBox()
    for net, members in patch_nets.items():
        places = [(instance, boxes[instance]) for instance, pin in members if instance in boxes]
        if len(places) < 2:
            continue
        driver = next(((instance, box) for instance, box in places
                       if lefs[components[instance][0]]['pins'].get(
                           next(pin for name, pin in members if name == instance), {}).get('direction') == 'OUTPUT'),
                      places[0])
        # a base net keeps its other loads, so only its new branches are drawn
        new_net = net.startswith('eco_')
        for instance, box in places:
            if instance == driver[0] or not (new_net or instance in used):
                continue
            for end in (driver, (instance, box)):
                area += end[1]
                if end[0] not in used:
                    top.shapes(index['linked']).insert(end[1].enlarged(1.0, 1.0))
            top.shapes(index['wires']).insert(db.DPath([driver[1].center(), box.center()], 1.2))
    if area.empty():
        sys.exit('patch image: no connection of a used spare was found')

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    for name, (number, color) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0'
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(area.enlarged(args.margin, args.margin))
    ratio = (area.height() + 2 * args.margin) / (area.width() + 2 * args.margin)
    view.save_image(args.out, args.width, max(200, int(args.width * ratio)))
    print(f'patch image: {len(used)} spares, {len(patch_nets)} nets, {args.out}')


if __name__ == '__main__':
    main()
