#!/usr/bin/env python3
"""Put the changed nets' new wiring from the router's scratch DEF into the patched DEF."""
import argparse
import re
import sys


def nets_section(text, path):
    start = re.search(r'^NETS (\d+) ;\n', text, re.M)
    end = text.find('\nEND NETS', start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f'{path}: no NETS section')
    return start, end


def statements(body):
    """Net name and full text of each NETS statement."""
    entries = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched_def')
    parser.add_argument('routed_def')
    parser.add_argument('changed_nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed_nets) if line.strip()]
    patched = open(args.patched_def).read()
    routed = open(args.routed_def).read()
    routed_start, routed_end = nets_section(routed, args.routed_def)
    routed_nets = statements(routed[routed_start.end():routed_end])

    start, end = nets_section(patched, args.patched_def)
    body = patched[start.end():end]
    spliced = 0
    for name in changed:
        # Port nets stand plain in a DEF, hierarchical names escaped
        escaped_name = re.sub(r'([\[\]/])', r'\\\1', name)
        def_name = name if name in routed_nets else escaped_name
        new = routed_nets.get(def_name)
        if new is None:
            sys.exit(f'{args.routed_def}: changed net {name} is not in NETS')
        # A net left with one pin (a tie cell whose spares are all used)
        # needs no wire
        pins = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', new.split('+')[0]))
        if 'ROUTED' not in new and pins > 1:
            sys.exit(f'{args.routed_def}: changed net {name} has no wiring')
        pattern = re.compile(r'^\s*- ' + re.escape(def_name) + r'(\s.*?)?;\s*$', re.M | re.S)
        old = pattern.search(body)
        if not old:
            sys.exit(f'{args.patched_def}: changed net {name} is not in NETS')
        body = body[:old.start()] + new + body[old.end():]
        spliced += 1
    open(args.out, 'w').write(patched[:start.end()] + body + patched[end:])
    print(f'{spliced} changed nets spliced into {args.out}')


if __name__ == '__main__':
    main()
