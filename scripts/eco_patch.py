#!/usr/bin/env python3
"""A metal-only patch description as plain lines for the layout flow."""
import sys
import tomllib

patch = tomllib.load(open(sys.argv[1], 'rb'))
for key in patch:
    if key not in ('name', 'base', 'function_neutral', 'reason', 'delay', 'clone', 'connect', 'frozen_except'):
        sys.exit(f'{sys.argv[1]}: unknown key {key}')
for item in patch.get('delay', []):
    print('delay', item['pin'], item['cell'])
for item in patch.get('clone', []):
    if not item['loads']:
        sys.exit(f'{sys.argv[1]}: clone of {item["instance"]} moves no load')
    print('clone', item['instance'], item['cell'], ' '.join(item['loads']))
for item in patch.get('connect', []):
    print('connect', item['spare_pin'], item['net'])
