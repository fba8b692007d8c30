#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py  Top outline, slice array, channels and pin edges
# ============================================================================

import argparse
import fnmatch
import re
import sys

from netlist import InputError

ASPECT = 2.0
MAX_CHANNEL_UM = 12.0
TOLERANCE_UM = 0.001
SLICES = 8

PIN_EDGES = {
    'north': ['rec_*'],
    'south': ['req_*', 'rsp_*'],
    'west': ['clk', 'rst_n', 'reg_clk', 'reg_rst_n', 'csr_*'],
    'east': ['scan_*'],
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_block_size(paths, name):
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'cannot read LEF {path}: {error}')
        match = re.search(r'^MACRO\s+' + re.escape(name) + r'\b(.*?)^END\s+' + re.escape(name), text, re.M | re.S)
        if match:
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(1))
            if size:
                return float(size.group(1)), float(size.group(2))
    raise InputError(f'no MACRO {name} with a SIZE in ' + ' '.join(paths))


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read DEF {path}: {error}')
    units = re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text, re.M)
    die = re.search(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text, re.M)
    components = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    pins = re.search(r'^PINS\s+\d+\s*;(.*?)^END PINS', text, re.M | re.S)
    if not (units and die and components and pins):
        raise InputError(f'{path} lacks UNITS, DIEAREA, COMPONENTS or PINS')
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    slices = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                             components.group(1)):
        name, master, x, y, orient = match.groups()
        if master == 'mrl_slice':
            slices[name] = (int(x) / scale, int(y) / scale, orient)

    placed = {}
    for entry in pins.group(1).split(';'):
        name = re.search(r'-\s+(\S+)', entry)
        location = re.search(r'\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        if name and location and 'USE POWER' not in entry and 'USE GROUND' not in entry:
            placed[name.group(1)] = (int(location.group(1)) / scale, int(location.group(2)) / scale)
    return die_box, slices, placed


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def nearest_edge(point, die):
    x, y = point
    distances = {
        'west': abs(x - die[0]),
        'east': abs(die[2] - x),
        'south': abs(y - die[1]),
        'north': abs(die[3] - y),
    }
    return min(distances, key=distances.get)


def check(die, slices, pins, slice_size):
    failures = []
    figures = []
    width, height = die[2] - die[0], die[3] - die[1]
    figures.append(('die (um)', f'{width:.3f} x {height:.3f}'))
    figures.append(('aspect', f'{width / height:.4f}'))
    if abs(width - ASPECT * height) > TOLERANCE_UM:
        failures.append(f'die {width:.3f} x {height:.3f} um is not {ASPECT:g} times as wide as tall')

    # Array of two rows of four
    names = [f'u_slice{index}' for index in range(SLICES)]
    missing = [name for name in names if name not in slices]
    if missing or len(slices) != SLICES:
        failures.append(f'{len(slices)} slices placed, missing: {" ".join(missing) or "none"}')
        return failures, figures
    for name in names:
        if slices[name][2] != 'N':
            failures.append(f'{name} is in orientation {slices[name][2]}, not R0')
    slice_width, slice_height = slice_size
    north = [slices[f'u_slice{index}'] for index in range(4)]
    south = [slices[f'u_slice{index}'] for index in range(4, 8)]
    for row_name, row in (('north', north), ('south', south)):
        if len({round(y, 3) for _, y, _ in row}) != 1:
            failures.append(f'{row_name} row is not aligned')
    for column in range(4):
        if abs(north[column][0] - south[column][0]) > TOLERANCE_UM:
            failures.append(f'column {column}: u_slice{column} and u_slice{column + 4} are not aligned')
    if north[0][1] <= south[0][1]:
        failures.append('u_slice0 to u_slice3 are not the north row')

    # Channels
    gaps = []
    for row_name, row in (('north', north), ('south', south)):
        for column in range(3):
            gap = row[column + 1][0] - (row[column][0] + slice_width)
            gaps.append(gap)
            if gap < -TOLERANCE_UM or gap > MAX_CHANNEL_UM + TOLERANCE_UM:
                failures.append(f'{row_name} row: channel {gap:.3f} um after column {column}, '
                                f'limit 0 to {MAX_CHANNEL_UM:g} um')
    row_gap = min(n[1] for n in north) - (max(s[1] for s in south) + slice_height)
    if row_gap < -TOLERANCE_UM or row_gap > MAX_CHANNEL_UM + TOLERANCE_UM:
        failures.append(f'channel between the rows {row_gap:.3f} um, limit 0 to {MAX_CHANNEL_UM:g} um')
    figures.append(('column channels (um)', f'{min(gaps):.3f} to {max(gaps):.3f}'))
    figures.append(('row channel (um)', f'{row_gap:.3f}'))

    # Strips around the array
    strips = {
        'north': die[3] - (north[0][1] + slice_height),
        'south': south[0][1] - die[1],
        'west': north[0][0] - die[0],
        'east': die[2] - (north[3][0] + slice_width),
    }
    for side, strip in strips.items():
        figures.append((f'{side} strip (um)', f'{strip:.3f}'))
        if strip < -TOLERANCE_UM:
            failures.append(f'the slice array reaches {-strip:.3f} um past the {side} edge of the die')

    # Pin edges
    wrong = {}
    counted = 0
    for pin, location in sorted(pins.items()):
        for edge, patterns in PIN_EDGES.items():
            if any(fnmatch.fnmatchcase(re.sub(r'\[\d+\]$', '', pin), pattern) for pattern in patterns):
                counted += 1
                found = nearest_edge(location, die)
                if found != edge:
                    wrong.setdefault((edge, found), []).append(pin)
    for (edge, found), names_on_edge in sorted(wrong.items()):
        failures.append(f'{len(names_on_edge)} pins for the {edge} edge lie on the {found} edge, '
                        f'such as {names_on_edge[0]}')
    figures.append(('pins on their edge', f'{counted - sum(len(v) for v in wrong.values())} of {counted}'))
    if counted == 0:
        failures.append('no signal pin is placed')
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description='Checks the top outline, slice array, channels and pin edges.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files that hold the slice abstract')
    args = parser.parse_args()

    try:
        die, slices, pins = read_def(args.def_file)
        slice_size = read_block_size(args.lef, 'mrl_slice')
    except InputError as error:
        print(f'top floorplan: cannot run: {error}')
        print('TOP FLOORPLAN FAIL')
        return 1

    failures, figures = check(die, slices, pins, slice_size)
    for name, value in figures:
        print(f'{name:<24} {value}')
    for failure in failures:
        print(f'top floorplan: {failure}')
    print('TOP FLOORPLAN ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
