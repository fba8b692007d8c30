#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of the cells at each level
# ============================================================================

import argparse
import re
import sys

from netlist import InputError, read_verilog

SLVT_MAX_PCT = 28.0

# Counted as placed cells are: no taps, fill or decap, and no macros
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def masters_from_def(path):
    masters = []
    inside = False
    declared = None
    with open(path) as source:
        for line in source:
            if line.startswith('COMPONENTS'):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    masters.append(match.group(2))
    if declared is None:
        raise InputError(f'{path} has no COMPONENTS section')
    if len(masters) != declared:
        raise InputError(f'{path}: read {len(masters)} of {declared} components')
    return masters


def masters_from_netlist(path, module):
    modules = read_verilog([path])
    if module is None:
        if len(modules) != 1:
            raise InputError(f'{path} holds {len(modules)} modules: name the level')
        module = next(iter(modules))
    if module not in modules:
        raise InputError(f'{path} has no module {module}')
    return [master for master, _, _ in modules[module].instances]


def count(masters):
    cells = [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL.match(master)]
    slvt = sum(1 for master in cells if master.endswith('_SL'))
    return len(cells), slvt


def main():
    parser = argparse.ArgumentParser(description='Checks the SLVT share of the cells of each level and in all.')
    parser.add_argument('--level', action='append', required=True, metavar='NAME:COPIES:FILE',
                        help='a level, how often it is placed in the block, and its DEF or netlist')
    parser.add_argument('--max-pct', type=float, default=SLVT_MAX_PCT)
    args = parser.parse_args()

    rows = []
    try:
        for level in args.level:
            parts = level.split(':', 2)
            if len(parts) != 3 or not parts[1].isdigit():
                raise InputError(f'level {level!r} is not NAME:COPIES:FILE')
            name, copies, path = parts[0], int(parts[1]), parts[2]
            try:
                if path.endswith('.def'):
                    masters = masters_from_def(path)
                else:
                    masters = masters_from_netlist(path, name)
            except OSError as error:
                raise InputError(f'cannot read {path}: {error}')
            cells, slvt = count(masters)
            if cells == 0:
                raise InputError(f'{path}: no standard cells')
            rows.append((name, copies, cells, slvt, path))
    except InputError as error:
        print(f'slvt share: cannot run: {error}')
        print('SLVT SHARE FAIL')
        return 1

    failures = []
    print(f'{"level":<12} {"copies":>6} {"cells":>9} {"SLVT":>8} {"share %":>8}  source')
    for name, copies, cells, slvt, path in rows:
        share = 100.0 * slvt / cells
        print(f'{name:<12} {copies:>6} {cells:>9} {slvt:>8} {share:>8.2f}  {path}')
        if share > args.max_pct:
            failures.append(f'{name}: {share:.2f}% SLVT, limit {args.max_pct:g}%')
    if len(rows) > 1:
        cells = sum(copies * cells for _, copies, cells, _, _ in rows)
        slvt = sum(copies * slvt for _, copies, _, slvt, _ in rows)
        share = 100.0 * slvt / cells
        print(f'{"all":<12} {"":>6} {cells:>9} {slvt:>8} {share:>8.2f}')
        if share > args.max_pct:
            failures.append(f'all levels: {share:.2f}% SLVT, limit {args.max_pct:g}%')

    for failure in failures:
        print(f'slvt share: {failure}')
    print('SLVT SHARE ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
