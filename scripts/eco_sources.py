#!/usr/bin/env python3
"""Sources of a functional metal-only patch: the changed RTL, model and testbench, in the patch's own folder."""
import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

TREES = (('rtl_patch', 'rtl'), ('model_patch', 'model'), ('bench_patch', 'tb'))

parser = argparse.ArgumentParser()
parser.add_argument('--patch', required=True, help='the patch description (eco/NAME.toml)')
parser.add_argument('--out', required=True, help='folder for the changed sources, relative to the project root')
args = parser.parse_args()

patch = tomllib.load(open(args.patch, 'rb'))
if not patch.get('rtl_patch'):
    sys.exit(f'{args.patch} names no rtl_patch')
out = Path(args.out)
design = json.load(open('design.json'))

# each tree is copied whole and its diff applied to the copy
changed = {}
for key, tree in TREES:
    if key not in patch:
        continue
    diff = Path(patch[key])
    text = diff.read_text()
    targets = re.findall(r'^\+\+\+ b/(\S+)', text, flags=re.M)
    if not targets or any(not target.startswith(tree + '/') for target in targets):
        sys.exit(f'{diff}: every file it changes must lie under {tree}/')
    shutil.rmtree(out / tree, ignore_errors=True)
    shutil.copytree(tree, out / tree)
    # no fuzz, so that a diff that no longer fits its tree stops here
    result = subprocess.run(['patch', '-d', str(out), '-p1', '--forward', '--fuzz=0', '--no-backup-if-mismatch', '-r', '-',
                             '-i', str(diff.resolve())], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f'{diff} does not apply:\n{result.stdout}{result.stderr}')
    added = len(re.findall(r'^\+(?!\+\+ )', text, flags=re.M))
    removed = len(re.findall(r'^-(?!-- )', text, flags=re.M))
    changed[tree] = targets
    print(f'eco_sources: {diff} applied to {out / tree}: {len(targets)} files, {added} lines added, {removed} removed')

# the patch's design description names the changed copies
design['files'] = [str(out / name) for name in design['files']]
if 'tb' in changed:
    design['bench']['files'] = [str(out / name) for name in design['bench']['files']]
if 'model' in changed:
    design['model'] = str(out / design['model'])
with open(out / 'design.json', 'w') as handle:
    json.dump(design, handle, indent=1)
print(f'eco_sources: {out / "design.json"} names the changed {", ".join(changed)}')
