#!/usr/bin/env python3
"""Worst arc of each interface in two sets of hand-off views, from the view check's tables:
compare_views.py BEFORE_CHECK_DIR AFTER_CHECK_DIR [BEFORE_NAME AFTER_NAME] [--bound INTERFACE:ARC:NS ...]

For each mode and corner and each interface it gives the largest setup and hold constraint of the
inputs and the latest and earliest clock-to-output delay of the outputs, in ns. A bound (ARC may be
*) fails the run where an arc of that interface moved by more than NS either way."""
import fnmatch
import os
import sys

INTERFACES = [
    ('tone-in', ['tin_*']),
    ('tone-out', ['tout_*']),
    ('APB in', ['apb_psel', 'apb_penable', 'apb_pwrite', 'apb_paddr*', 'apb_pwdata*']),
    ('APB out, irq', ['apb_prdata*', 'apb_pready', 'apb_pslverr', 'irq']),
    ('resets', ['core_rst_n', 'presetn']),
    ('scan', ['scan_in*', 'scan_out*', 'scan_en', 'test_mode']),
]
MODES = ['func', 'shift']
CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']


def interface(pin):
    base = pin.split('[')[0] + ('*' if '[' in pin else '')
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatch(pin, p) or fnmatch.fnmatch(base, p) for p in patterns):
            return name
    return None


def read(folder, mode, corner):
    path = os.path.join(folder, f'view_{mode}_{corner}.tsv')
    if not os.path.exists(path):
        sys.exit(f'FAIL: no view table {path}')
    worst = {}
    done = False
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'done':
            done = True
        if fields[0] == 'check':
            pin, kind, value = fields[1], fields[3], float(fields[5])
            key = 'setup' if kind.startswith('setup') or kind.startswith('recovery') else 'hold'
            update = max
        elif fields[0] == 'delay':
            pin, edge, value = fields[1], fields[4], float(fields[6])
            key, update = ('late', max) if edge == 'late' else ('early', min)
        else:
            continue
        name = interface(pin)
        if name is None:
            sys.exit(f'FAIL: pin {pin} of {path} belongs to no interface')
        slot = (name, key)
        worst[slot] = update(worst.get(slot, value), value)
    if not done:
        sys.exit(f'FAIL: {path} has no done line')
    return worst


def main():
    args = sys.argv[1:]
    bounds = []
    while '--bound' in args:
        index = args.index('--bound')
        if index + 1 >= len(args):
            sys.exit('FAIL: --bound needs INTERFACE:ARC:NS')
        fields = args[index + 1].split(':')
        if len(fields) != 3 or fields[0] not in [n for n, _ in INTERFACES]:
            sys.exit(f'FAIL: bound {args[index + 1]} is not INTERFACE:ARC:NS with a known interface')
        bounds.append((fields[0], fields[1], float(fields[2])))
        del args[index:index + 2]
    before, after = args[0], args[1]
    names = args[2:4] if len(args) >= 4 else ['before', 'after']
    misses = []
    used = set()
    print(f'{"mode":6} {"corner":16} {"interface":13} {"arc":6} {names[0]:>9} {names[1]:>9} {"change":>8}')
    for mode in MODES:
        for corner in CORNERS:
            one = read(before, mode, corner)
            two = read(after, mode, corner)
            for slot in sorted(set(one) | set(two), key=lambda s: ([n for n, _ in INTERFACES].index(s[0]), s[1])):
                if slot not in one or slot not in two:
                    sys.exit(f'FAIL: {mode} {corner} {slot[0]} {slot[1]} is in one set of views only')
                a, b = one[slot], two[slot]
                mark = ''
                for bound in bounds:
                    if bound[0] == slot[0] and fnmatch.fnmatch(slot[1], bound[1]):
                        used.add(bound)
                        if abs(b - a) > bound[2]:
                            mark = f'  over {bound[2]:.3f}'
                            misses.append(f'{mode} {corner} {slot[0]} {slot[1]} moved {b - a:+.3f} ns, more than {bound[2]:.3f}')
                print(f'{mode:6} {corner:16} {slot[0]:13} {slot[1]:6} {a:9.3f} {b:9.3f} {b - a:+8.3f}{mark}')
    for bound in bounds:
        if bound not in used:
            misses.append(f'bound {bound[0]}:{bound[1]} matched no arc')
    if misses:
        print('FAIL:')
        for miss in misses:
            print(f'  {miss}')
        sys.exit(1)
    if bounds:
        print('PASS: every bounded arc within its bound')


main()
