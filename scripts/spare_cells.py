#!/usr/bin/env python3
"""Spare cell plan as plain lines for the layout flow."""
import sys
import tomllib

settings = tomllib.load(open(sys.argv[1], 'rb'))
clusters = tomllib.load(open(sys.argv[2], 'rb'))['clusters']
print('tie', settings['tie']['cell'])
for pattern in settings['tie']['high']:
    print('high', pattern)
for master, count in settings['mix'].items():
    print('cell', master, count)
for cluster in clusters:
    print('cluster', cluster['name'], cluster['x'], cluster['y'])
