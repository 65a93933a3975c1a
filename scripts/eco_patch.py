#!/usr/bin/env python3
"""A metal-only patch description as plain lines for the layout flow.

Each line is a Tcl list whose fields are braced, so that the escaped
brackets of hierarchical names reach the database as written.
"""
import sys
import tomllib


def line(*fields):
    for field in fields:
        if '{' in field or '}' in field:
            sys.exit(f'{sys.argv[1]}: brace in {field}')
    print(' '.join('{' + field + '}' for field in fields))


patch = tomllib.load(open(sys.argv[1], 'rb'))
for key in patch:
    if key not in ('name', 'base', 'function_neutral', 'reason', 'rtl_patch', 'delay', 'clone', 'connect', 'reconnect',
                   'frozen_except'):
        sys.exit(f'{sys.argv[1]}: unknown key {key}')
for item in patch.get('delay', []):
    line('delay', item['pin'], item['cell'])
for item in patch.get('clone', []):
    if not item['loads']:
        sys.exit(f'{sys.argv[1]}: clone of {item["instance"]} moves no load')
    line('clone', item['instance'], item['cell'], *item['loads'])
for item in patch.get('connect', []):
    line('connect', item['spare_pin'], item['net'])
for item in patch.get('reconnect', []):
    line('reconnect', item['pin'], item['net'])
if 'rtl_patch' in patch and not patch.get('connect'):
    sys.exit(f'{sys.argv[1]}: an RTL change goes through scripts/eco_function.py first')
