#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed slice against its floorplan and scan targets
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS = {
    'utilization_max_pct': 54.0,
    'hold_buffers_per_input': 5,
    'keepout_density': 0.5,
    'row_min_width_um': 14.0,
    'facing_depth_um': 5.0,
    'facing_rows_min_pct': 50.0,
    'max_chain_length': 400,
    'top_signal_layer': 'M6',
    'pin_layers': 'M4 M5 M6',
    'north_ports': 'core_rst scan_* rec_* tick init_done free_chunks* epoch* evt_*',
    'south_ports': 'clk req_* walk_done* lane_*',
}

LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']

# Cells that pass a signal on unchanged or inverted, and the pins they use.
# Repair may also rebuffer a data net with a clock inverter (CKINVDC).
REPEATER = re.compile(r'^(BUF|HB|INV|CKINVDC)')
ORIENT_FLIPS_X = {'N': False, 'FN': True, 'S': True, 'FS': False}


class InputError(Exception):
    pass


def tokens_of(text):
    return text.replace(';', ' ; ').split()


def unescape(name):
    return name.replace('\\', '')


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'cannot read LEF {path}: {error}')
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', body, re.M | re.S):
                pin_body = pin.group(2)
                direction = re.search(r'DIRECTION\s+(\w+)', pin_body)
                use = re.search(r'USE\s+(\w+)', pin_body)
                layers = re.findall(r'LAYER\s+(\S+)', pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r'RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)', pin_body)]
                pins[pin.group(1)] = {
                    'direction': direction.group(1) if direction else '',
                    'use': use.group(1) if use else 'SIGNAL',
                    'layers': layers,
                    'rects': rects,
                }
            macros[name] = {
                'width': float(size.group(1)) if size else 0.0,
                'height': float(size.group(2)) if size else 0.0,
                'class': (re.search(r'CLASS\s+(\w+)', body) or [None, ''])[1],
                'pins': pins,
            }
    return macros


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read DEF {path}: {error}')
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': [], 'blockages': [],
              'special_layers': set()}

    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not units or not die:
        raise InputError(f'{path}: no UNITS or DIEAREA')
    scale = float(units.group(1))
    design['scale'] = scale
    design['die'] = tuple(int(v) / scale for v in die.groups())

    for row in re.finditer(r'^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)'
                           r'\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design['rows'].append((x / scale, y / scale, (x + count * step) / scale))

    def section(name):
        match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END\s+{name}', text, re.M | re.S)
        if not match:
            raise InputError(f'{path}: no {name} section')
        return [entry.strip() for entry in match.group(1).split(';') if entry.strip()]

    for entry in section('COMPONENTS'):
        words = entry.split()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        design['components'][unescape(words[1])] = {
            'master': words[2],
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / scale if place else None,
            'y': int(place.group(3)) / scale if place else None,
            'orient': place.group(4) if place else None,
        }

    for entry in section('PINS'):
        words = entry.split()
        name = unescape(words[1])
        net = re.search(r'\+\s+NET\s+(\S+)', entry)
        layers = re.findall(r'\+\s+LAYER\s+(\S+)', entry)
        place = re.search(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        direction = re.search(r'\+\s+DIRECTION\s+(\w+)', entry)
        design['pins'][name] = {
            'net': unescape(net.group(1)) if net else None,
            'layers': layers,
            'special': '+ SPECIAL' in entry,
            'direction': direction.group(1) if direction else '',
            'x': int(place.group(2)) / scale if place else None,
            'y': int(place.group(3)) / scale if place else None,
        }

    for entry in section('NETS'):
        words = entry.split()
        name = unescape(words[1])
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+')[0])
        design['nets'][name] = [(unescape(a), unescape(b)) for a, b in connections]

    blockages = re.search(r'^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES', text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(';'):
            rect = re.search(r'PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             entry)
            if rect:
                design['blockages'].append(tuple(int(v) / scale for v in rect.groups()))

    special = re.search(r'^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS', text, re.M | re.S)
    if special:
        design['special_layers'] = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d)\b', special.group(1)))
    return design


def read_make_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error}')
    for line in lines:
        match = re.match(r'^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*(#.*)?$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chain_count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error}')
    match = re.search(r'SLICE_SCAN_CHAINS\s*=\s*(\d+)', text)
    if not match:
        raise InputError(f'{path}: no SLICE_SCAN_CHAINS')
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def placed_box(component, lef):
    width, height = lef['width'], lef['height']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def pin_side(component, lef):
    """West or east: the edge of the placed macro that holds its signal pins."""
    xs = [(r[0] + r[2]) / 2 for pin in lef['pins'].values() if pin['use'] == 'SIGNAL'
          for r in pin['rects']]
    if not xs:
        return None
    west_in_master = sum(xs) / len(xs) < lef['width'] / 2
    flipped = ORIENT_FLIPS_X.get(component['orient'])
    if flipped is None:
        return None
    return 'east' if west_in_master == flipped else 'west'


def row_coverage(strip, rows, row_height):
    covered = 0.0
    for x1, y, x2 in rows:
        covered += overlap(strip, (x1, y, x2, y + row_height))
    area = (strip[2] - strip[0]) * (strip[3] - strip[1])
    return 100.0 * covered / area if area > 0 else 0.0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(args, targets):
    results = []

    def record(name, passed, figure):
        results.append((name, passed, figure))

    lef = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    settings = {}
    for config in args.config:
        settings.update(read_make_settings(config))
    kit = read_make_settings(args.kit)
    chain_count = read_chain_count(args.package)

    core_values = settings.get('CORE_AREA', '').split()
    if len(core_values) != 4:
        raise InputError(f'{" ".join(args.config)}: no CORE_AREA')
    core = tuple(float(v) for v in core_values)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    components = design['components']
    unknown = sorted({c['master'] for c in components.values() if c['master'] not in lef})
    if unknown:
        raise InputError('no LEF for ' + ', '.join(unknown[:5]))

    macros = {name: c for name, c in components.items() if lef[c['master']]['class'] == 'BLOCK'}
    if not macros:
        raise InputError('no macros in the DEF')
    boxes = {name: placed_box(c, lef[c['master']]) for name, c in macros.items()}

    # Utilization: cells, taps and macros over the core
    used = sum(lef[c['master']]['width'] * lef[c['master']]['height'] for c in components.values())
    utilization = 100.0 * used / core_area
    record('utilization', utilization <= targets['utilization_max_pct'],
           f'{utilization:.1f}% of {core_area:.0f} um2, limit {targets["utilization_max_pct"]}%')

    # Macro placement and orientation
    row_height = min((lef[c['master']]['height'] for c in components.values()
                      if c['master'].startswith('TAPCELL')), default=0.27)
    for name, component in sorted(macros.items()):
        master = lef[component['master']]
        box = boxes[name]
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and \
            box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        flush = min(abs(box[0] - core[0]), abs(box[1] - core[1]),
                    abs(box[2] - core[2]), abs(box[3] - core[3])) < 1e-3
        clear = all(overlap(box, other) < 1e-6 for other_name, other in boxes.items() if other_name != name)
        record(f'macro {name} placement', component['status'] in ('FIXED', 'FIRM') and inside and flush
               and clear, f'{component["status"]} {component["orient"]} at ({box[0]:.3f}, {box[1]:.3f}),'
               f' inside {inside}, flush {flush}, clear {clear}')

        signal_layers = {layer for pin in master['pins'].values() if pin['use'] == 'SIGNAL'
                         for layer in pin['layers']}
        side = pin_side(component, master)
        depth = targets['facing_depth_um']
        if side == 'east':
            strip = (box[2], box[1], box[2] + depth, box[3])
        else:
            strip = (box[0] - depth, box[1], box[0], box[3])
        faces_core = strip[0] >= core[0] and strip[2] <= core[2]
        faces_free = all(overlap(strip, other) < 1e-6 for other in boxes.values())
        coverage = row_coverage(strip, design['rows'], row_height)
        record(f'macro {name} pins face logic', side is not None and signal_layers == {'M4'}
               and faces_core and faces_free and coverage >= targets['facing_rows_min_pct'],
               f'pins on {"/".join(sorted(signal_layers))} at the {side} edge, rows cover'
               f' {coverage:.0f}% of the {depth} um in front')

        # Keep-out along the pin edge for hold buffers
        hold_master = lef.get(kit.get('KIT_HOLD_BUFFER', ''))
        if hold_master is None:
            raise InputError('no LEF for the hold buffer ' + kit.get('KIT_HOLD_BUFFER', '(unset)'))
        inputs = sum(1 for pin_name, pin in master['pins'].items()
                     if pin['direction'] == 'INPUT' and pin['use'] == 'SIGNAL' and pin_name != 'clk')
        needed = targets['hold_buffers_per_input'] * inputs * hold_master['width'] * \
            hold_master['height'] / targets['keepout_density']
        if side == 'east':
            edge_strip = (box[2], box[1], box[2] + depth, box[3])
        else:
            edge_strip = (box[0] - depth, box[1], box[0], box[3])
        kept = sum(overlap(edge_strip, blockage) for blockage in design['blockages'])
        record(f'macro {name} keep-out', kept >= needed - 1e-6,
               f'{kept:.1f} um2 kept free for {inputs} inputs, {needed:.1f} um2 needed')

    # Short rows
    short = [row for row in design['rows'] if row[2] - row[0] < targets['row_min_width_um'] - 1e-3]
    record('row pieces', not short, f'{len(design["rows"])} rows, {len(short)} under'
           f' {targets["row_min_width_um"]} um')

    # Pin sides and layers
    die = design['die']
    pin_layers = set(targets['pin_layers'].split())
    north = targets['north_ports'].split()
    south = targets['south_ports'].split()
    signal_pins = {name: pin for name, pin in design['pins'].items() if not pin['special']}
    misplaced = []
    for name, pin in sorted(signal_pins.items()):
        base = name.split('[')[0]
        wanted = 'north' if any(re.fullmatch(p.replace('*', '.*'), base) or
                                re.fullmatch(p.replace('*', '.*'), name) for p in north) else \
            'south' if any(re.fullmatch(p.replace('*', '.*'), base) or
                           re.fullmatch(p.replace('*', '.*'), name) for p in south) else None
        if pin['x'] is None:
            misplaced.append(f'{name} unplaced')
            continue
        edge = 'north' if abs(pin['y'] - die[3]) < 0.5 else 'south' if abs(pin['y'] - die[1]) < 0.5 \
            else 'west' if abs(pin['x'] - die[0]) < 0.5 else 'east'
        over_macro = any(box[0] <= pin['x'] <= box[2] and
                         ((edge == 'north' and box[3] >= core[3] - 1e-3) or
                          (edge == 'south' and box[1] <= core[1] + 1e-3))
                         for box in boxes.values())
        if wanted != edge or not set(pin['layers']) <= pin_layers or over_macro:
            misplaced.append(f'{name} on {edge} {"/".join(pin["layers"])}'
                             f'{" over a macro" if over_macro else ""}, wanted {wanted}')
    record('pin sides', not misplaced, f'{len(signal_pins)} pins' +
           (f', {len(misplaced)} misplaced: ' + '; '.join(misplaced[:5]) if misplaced else ''))

    # Routing layers
    top = targets['top_signal_layer']
    limit = LAYER_ORDER.index(top)
    flow_top = settings.get('MAX_ROUTING_LAYER', '')
    kit_top = kit.get('KIT_MAX_LAYER', '')
    supply_pin_layers = {layer for pin in design['pins'].values() if pin['special'] for layer in pin['layers']}
    too_high = [layer for layer in design['special_layers'] | supply_pin_layers |
                {layer for pin in signal_pins.values() for layer in pin['layers']}
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    record('routing layers', flow_top in LAYER_ORDER and LAYER_ORDER.index(flow_top) <= limit and
           kit_top in LAYER_ORDER and not too_high and supply_pin_layers == {top},
           f'flow top {flow_top}, kit top {kit_top}, supply pins on {"/".join(sorted(supply_pin_layers))},'
           f' shapes above {top}: {len(too_high)}')

    # Scan chains
    pins_of = defaultdict(dict)
    for net, connections in design['nets'].items():
        for owner, pin in connections:
            if owner != 'PIN':
                pins_of[owner][pin] = net
    scan_flops = {name for name, c in components.items() if c['master'].startswith('SDFH')}
    all_flops = {name for name, c in components.items() if re.match(r'^(SDF|DFF)', c['master'])}

    def loads(net, wanted_pin):
        found = []
        for owner, pin in design['nets'].get(net, []):
            if owner == 'PIN':
                continue
            master = components[owner]['master']
            if pin == wanted_pin and owner in scan_flops:
                found.append(owner)
            elif REPEATER.match(master) and pin == 'A':
                output = pins_of[owner].get('Y')
                if output:
                    found.extend(loads(output, wanted_pin))
        return found

    def reaches_port(net, port, depth=0):
        for owner, pin in design['nets'].get(net, []):
            if owner == 'PIN' and pin == port:
                return True
            if owner != 'PIN' and depth < 8 and REPEATER.match(components[owner]['master']) and pin == 'A':
                output = pins_of[owner].get('Y')
                if output and reaches_port(output, port, depth + 1):
                    return True
        return False

    def clock_root(flop):
        net = pins_of[flop].get('CLK')
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for owner, pin in design['nets'].get(net, []):
                if owner == 'PIN':
                    return pin
                if pin in ('Y', 'GCLK'):
                    driver = (owner, pin)
            if driver is None:
                return None
            owner, pin = driver
            net = pins_of[owner].get('CLK' if pin == 'GCLK' else 'A')
        return None

    chained = set()
    chain_faults = []
    lengths = []
    for index in range(chain_count):
        port_in, port_out = f'scan_in[{index}]', f'scan_out[{index}]'
        if port_in not in design['pins'] or port_out not in design['pins']:
            chain_faults.append(f'chain {index} has no port')
            continue
        net = design['pins'][port_in]['net']
        members = []
        while True:
            followers = loads(net, 'SI')
            if len(followers) != 1:
                break
            flop = followers[0]
            if flop in chained or flop in members:
                chain_faults.append(f'chain {index} loops at {flop}')
                break
            members.append(flop)
            net = pins_of[flop].get('QN')
        if not members or not reaches_port(net, port_out):
            chain_faults.append(f'chain {index} does not run from {port_in} to {port_out}')
        roots = {clock_root(flop) for flop in members}
        if len(roots) > 1 or None in roots:
            chain_faults.append(f'chain {index} has clocks {sorted(str(r) for r in roots)}')
        chained.update(members)
        lengths.append(len(members))
    unchained = all_flops - chained
    longest = max(lengths, default=0)
    record('scan chains', not chain_faults and not unchained and longest <= targets['max_chain_length'],
           f'{chain_count} chains of {min(lengths, default=0)} to {longest} flops,'
           f' limit {targets["max_chain_length"]}, {len(unchained)} flops off the chains' +
           ('; ' + '; '.join(chain_faults[:4]) if chain_faults else ''))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Checks a placed slice against its floorplan targets.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--config', nargs='+', required=True,
                        help='the slice flow config.mk, then any file that it includes, whose settings win')
    parser.add_argument('--kit', required=True, help='kit.mk of the kit set-up')
    parser.add_argument('--package', required=True, help='the RTL package with SLICE_SCAN_CHAINS')
    parser.add_argument('-D', dest='overrides', action='append', default=[], metavar='NAME=VALUE',
                        help='replaces a target')
    args = parser.parse_args()

    targets = dict(TARGETS)
    for override in args.overrides:
        name, _, value = override.partition('=')
        if name not in targets or not value:
            print(f'check_floorplan: unknown target {override}', file=sys.stderr)
            return 2
        targets[name] = type(TARGETS[name])(value)

    try:
        results = check(args, targets)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f'check_floorplan: FAIL, the check could not run: {error}')
        return 2

    for name, passed, figure in results:
        print(f'{"PASS" if passed else "FAIL"}  {name:44s} {figure}')
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f'check_floorplan: {len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
