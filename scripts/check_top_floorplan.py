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


def read_block_pins(paths, name):
    """Returns {pin: sorted (layer, x1, y1, x2, y2) shapes} of one LEF macro."""
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'cannot read LEF {path}: {error}')
        match = re.search(r'^MACRO\s+' + re.escape(name) + r'\b(.*?)^END\s+' + re.escape(name), text, re.M | re.S)
        if not match:
            continue
        pins = {}
        for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', match.group(1), re.M | re.S):
            shapes = []
            layer = None
            for statement in pin.group(2).split(';'):
                words = statement.split()
                if words[-2:-1] == ['LAYER'] or words[:1] == ['LAYER']:
                    layer = words[words.index('LAYER') + 1]
                elif 'RECT' in words:
                    values = words[words.index('RECT') + 1:]
                    shapes.append((layer,) + tuple(float(value) for value in values[-4:]))
            pins[pin.group(1)] = sorted(shapes)
        if not pins:
            raise InputError(f'MACRO {name} in {path} has no pins')
        return pins
    raise InputError(f'no MACRO {name} in ' + ' '.join(paths))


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
    ports = {}
    for entry in pins.group(1).split(';'):
        name = re.search(r'-\s+(\S+)', entry)
        location = re.search(r'\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        if name and location and 'USE POWER' not in entry and 'USE GROUND' not in entry:
            placed[name.group(1)] = (int(location.group(1)) / scale, int(location.group(2)) / scale)
        if name:
            ports[name.group(1)] = read_pin_ports(entry, scale)
    return die_box, slices, placed, ports


# Each port of a pin as (x, y, orientation, shapes), with the shapes relative
# to the placed point as the DEF gives them
def read_pin_ports(entry, scale):
    ports = []
    for port in re.split(r'\+\s+PORT\b', entry)[1:] or [entry]:
        shapes = sorted((layer,) + tuple(int(value) / scale for value in corners) for layer, *corners in
                        re.findall(r'\+\s+LAYER\s+(\S+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*'
                                   r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', port))
        location = re.search(r'\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', port)
        if location:
            ports.append((int(location.group(1)) / scale, int(location.group(2)) / scale, location.group(3),
                          tuple(shapes)))
        elif shapes:
            ports.append((None, None, None, tuple(shapes)))
    return sorted(ports, key=repr)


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


# ----------------------------------------------------------------------------
# Same outline and pins as a reference
# ----------------------------------------------------------------------------

def numbers_of(value):
    if isinstance(value, (int, float)):
        return [value]
    if isinstance(value, (tuple, list)):
        return [number for item in value for number in numbers_of(item)]
    return []


def same_place(value, reference):
    sequences = (tuple, list)
    if isinstance(value, sequences) and isinstance(reference, sequences):
        return len(value) == len(reference) and all(same_place(a, b) for a, b in zip(value, reference))
    if isinstance(value, (int, float)) and isinstance(reference, (int, float)):
        return abs(value - reference) <= TOLERANCE_UM
    return value == reference


def compare_pins(what, pins, reference):
    """Failures and a figure for pins that are missing, added or moved against the reference."""
    failures = []
    missing = sorted(set(reference) - set(pins))
    added = sorted(set(pins) - set(reference))
    moved = [name for name in sorted(set(pins) & set(reference)) if not same_place(pins[name], reference[name])]
    if missing:
        failures.append(f'{what} pins of the reference missing: {len(missing)}, such as {missing[0]}')
    if added:
        failures.append(f'{what} pins not in the reference: {len(added)}, such as {added[0]}')
    if moved:
        first = moved[0]
        shift = [a - b for a, b in zip(numbers_of(pins[first])[:2], numbers_of(reference[first])[:2])]
        failures.append(f'{what} pins not where the reference has them: {len(moved)}, such as {first}, '
                        f'moved by ({shift[0]:.3f}, {shift[1]:.3f}) um')
    kept = len(set(pins) & set(reference)) - len(moved)
    return failures, (f'{what} pins as reference', f'{kept} of {len(reference)}')


def compare_slice(slice_size, slice_pins, reference_size, reference_pins):
    failures = []
    figures = [('slice outline (um)', f'{slice_size[0]:.3f} x {slice_size[1]:.3f}, '
                f'reference {reference_size[0]:.3f} x {reference_size[1]:.3f}')]
    if not same_place(slice_size, reference_size):
        failures.append(f'slice outline {slice_size[0]:.3f} x {slice_size[1]:.3f} um is not the reference\'s '
                        f'{reference_size[0]:.3f} x {reference_size[1]:.3f} um')
    pin_failures, figure = compare_pins('slice', slice_pins, reference_pins)
    return failures + pin_failures, figures + [figure]


def compare_top(die, slices, ports, reference_die, reference_slices, reference_ports):
    failures = []
    figures = [('die vs reference', 'equal' if same_place(die, reference_die) else 'different')]
    if not same_place(die, reference_die):
        failures.append('die ({:.3f} {:.3f}) ({:.3f} {:.3f}) is not the reference\'s '
                        '({:.3f} {:.3f}) ({:.3f} {:.3f}) um'.format(*die, *reference_die))
    moved = [name for name in sorted(reference_slices)
             if name not in slices or not same_place(slices[name], reference_slices[name])]
    for name in moved:
        place = '({:.3f}, {:.3f}) {}'.format(*slices[name]) if name in slices else 'not placed'
        failures.append(f'{name} is {place}, the reference ' + '({:.3f}, {:.3f}) {}'.format(*reference_slices[name]))
    figures.append(('slices as reference', f'{len(reference_slices) - len(moved)} of {len(reference_slices)}'))
    pin_failures, figure = compare_pins('top', ports, reference_ports)
    return failures + pin_failures, figures + [figure]


def main():
    parser = argparse.ArgumentParser(description='Checks the top outline, slice array, channels and pin edges.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files that hold the slice abstract')
    parser.add_argument('--reference-lef', nargs='+', default=[],
                        help='slice abstract whose outline and pin shapes the slice must keep')
    parser.add_argument('--reference-def', help='top whose die, slice places and pins the top must keep')
    args = parser.parse_args()

    try:
        die, slices, pins, ports = read_def(args.def_file)
        slice_size = read_block_size(args.lef, 'mrl_slice')
        if args.reference_lef:
            slice_pins = read_block_pins(args.lef, 'mrl_slice')
            reference_size = read_block_size(args.reference_lef, 'mrl_slice')
            reference_pins = read_block_pins(args.reference_lef, 'mrl_slice')
        if args.reference_def:
            reference_die, reference_slices, _, reference_ports = read_def(args.reference_def)
    except InputError as error:
        print(f'top floorplan: cannot run: {error}')
        print('TOP FLOORPLAN FAIL')
        return 1

    failures, figures = check(die, slices, pins, slice_size)
    if args.reference_lef:
        more_failures, more_figures = compare_slice(slice_size, slice_pins, reference_size, reference_pins)
        failures += more_failures
        figures += more_figures
    if args.reference_def:
        more_failures, more_figures = compare_top(die, slices, ports, reference_die, reference_slices,
                                                  reference_ports)
        failures += more_failures
        figures += more_figures
    for name, value in figures:
        print(f'{name:<24} {value}')
    for failure in failures:
        print(f'top floorplan: {failure}')
    print('TOP FLOORPLAN ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
