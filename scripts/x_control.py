#!/usr/bin/env python3
# ============================================================================
# x_control.py  Four-state run for unknown control outputs
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from kit_models import cell_model_files
from netlist import InputError

DRIVER = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'x_control_tb.sv')


def run(args):
    if args.netlist:
        files = [args.package] + args.netlist
        cells = '1'
    else:
        files = [args.package] + [path for path in args.rtl if path != args.package]
        cells = '0'
    for path in files + args.models:
        if not os.path.isfile(path):
            raise InputError(f'no file {path}')

    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, 'sim.log')
    environment = dict(os.environ)
    environment['SIM_LIBRARIES'] = ' '.join(cell_model_files(args.flow_home, os.path.join(args.work, 'cells')))
    environment['SIM_CELLS'] = cells
    environment['SIM_SEED'] = str(args.seed)
    plusargs = [f'+{plusarg}' for plusarg in args.plusarg]
    result = subprocess.run([args.simulator, 'x_control_tb', log] + files + args.models + [DRIVER] + plusargs,
                            env=environment)

    lines = [line.rstrip() for line in open(log) if line.startswith('XCHECK')]
    for line in lines:
        print(line)
    if result.returncode != 0:
        raise InputError(f'the simulator ended with {result.returncode} (see {log})')
    if 'XCHECK END' not in lines:
        raise InputError(f'the run did not reach its end (see {log})')

    figures = {}
    for line in lines:
        match = re.match(r'XCHECK unknown control (\d+), unknown data under valid (\d+)$', line)
        if match:
            figures['control'], figures['data'] = int(match.group(1)), int(match.group(2))
        match = re.match(r'XCHECK samples core (\d+), register (\d+),', line)
        if match:
            figures['core'], figures['register'] = int(match.group(1)), int(match.group(2))
        match = re.match(r'XCHECK records (\d+), requests (\d+), chunks (\d+)$', line)
        if match:
            figures['chunks'] = int(match.group(3))
    if len(figures) != 5:
        raise InputError(f'summary lines missing from {log}')
    return figures


def main():
    parser = argparse.ArgumentParser(description='Runs the top in four states and looks for unknown control outputs.')
    parser.add_argument('--package', required=True)
    parser.add_argument('--rtl', nargs='*', default=[])
    parser.add_argument('--netlist', nargs='*', default=[], help='netlists of the top and the slice, in place of the RTL')
    parser.add_argument('--models', nargs='*', default=[], help='models of the macros')
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--simulator', required=True, help='the simulator hook of tools/')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--plusarg', action='append', default=[], metavar='NAME=VALUE')
    args = parser.parse_args()

    if not args.rtl and not args.netlist:
        print('x control: cannot run: neither RTL nor netlist given')
        print('X CONTROL FAIL')
        return 1
    try:
        figures = run(args)
    except InputError as error:
        print(f'x control: cannot run: {error}')
        print('X CONTROL FAIL')
        return 1

    failures = []
    if figures['control']:
        failures.append(f"{figures['control']} unknown control outputs after reset")
    if figures['data']:
        failures.append(f"{figures['data']} unknown data words under a valid")
    if not figures['core'] or not figures['register']:
        failures.append('no cycle was checked')
    if not figures['chunks']:
        failures.append('no chunk came back, so the response path was not exercised')
    for failure in failures:
        print(f'x control: {failure}')
    print('X CONTROL ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
