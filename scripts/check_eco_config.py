#!/usr/bin/env python3
# Release 2.3's sign-off configuration against the spares that its layout's edits used
import fnmatch
import sys
import tomllib

config_path, cells_path, payload_group = sys.argv[1:4]
with open(config_path, 'rb') as handle:
    config = tomllib.load(handle)

bound = {}
for number, line in enumerate(open(cells_path), 1):
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f'FAIL: {cells_path}:{number}: not "key name type": {line.strip()}')
    bound[fields[0]] = fields[1]

groups = sorted({key[:-len('_gate')] for key in bound if key.endswith('_gate')})
if not groups:
    sys.exit(f'FAIL: {cells_path} binds no register group')
clock_cells = []
for group in groups:
    names = [bound.get(f'{group}_gate'), bound.get(f'{group}_clock_buffer')] + [bound.get(f'{group}{bit}') for bit in range(4)]
    if None in names:
        sys.exit(f'FAIL: group {group} lacks its gate, clock buffer or four registers in {cells_path}')
    clock_cells += names

failed = 0
patterns = config.get('frozen', {}).get('except', [])
for name in clock_cells:
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
        print(f'FAIL: {name} joins the clock tree but no [frozen] except entry names it')
        failed += 1
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in clock_cells):
        print(f'FAIL: [frozen] except entry {pattern} names no cell that the edits put on the tree')
        failed += 1

payload = [bound.get(f'{payload_group}{bit}') for bit in range(4)]
entries = [entry for entry in config.get('crossing', []) if set(entry.get('from', [])) & set(payload)]
if len(entries) != 1 or sorted(entries[0]['from']) != sorted(payload):
    print(f'FAIL: no crossing entry names exactly the payload registers {" ".join(payload)}')
    failed += 1

if failed:
    sys.exit(f'FAIL: {config_path} does not match {cells_path} in {failed} places')
print(f'ok: {config_path} names the {len(clock_cells)} clock cells of {len(groups)} register groups and the payload registers {" ".join(payload)}')
