#!/usr/bin/env python3
"""Design description of the patched copy: eco_design.py DESIGN_JSON FOLDER > OUT

Paths of the copy's sources are given from the project root, so that sign-off, which runs there,
reads the patched files. The specification stays the project's own."""
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(path))


def inside(name):
    return f'{folder}/{name}'


design['files'] = [inside(name) for name in design['files']]
design['inc'] = [inside(name) for name in design['inc']]
design['model'] = inside(design['model'])
bench = design['bench']
bench['files'] = [inside(name) for name in bench['files']]
bench['inc'] = [inside(name) for name in bench['inc']]
bench['data'] = [inside(name) for name in bench['data']]
json.dump(design, sys.stdout, indent=2)
print()
