#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

from kit_models import cell_model_files
from netlist import Flat, InputError, read_lef_pins, read_verilog

MAX_CHAIN_LENGTH = 400
OBSERVED_BITS = 64
SHIFT_HALF_PERIOD_NS = 5

SCAN_FLOP = re.compile(r'^SDF')
PLAIN_FLOP = re.compile(r'^(DFF|DHL|DLL)')
BUFFER = re.compile(r'^(BUF|HB)')
# Timing repair also takes the clock inverters (CKINVDC) for data paths
INVERTER = re.compile(r'^(CK)?INV')
CLOCK_GATE = re.compile(r'^ICG')

# Repair can string a dozen inverters along a scan wire of the top before
# the slice's own input buffers, so the bound only stops a loop.
MAX_REPEATERS = 64


# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

def next_links(flat, net, inverted, depth=0):
    """Scan inputs and scan outputs reached from a net through repeaters."""
    found = []
    for bit in flat.net_ports.get(net, []):
        if bit.startswith('scan_out['):
            found.append(('port', bit, inverted))
    for instance, pin in flat.loads.get(net, []):
        master = flat.cells[instance][0]
        if SCAN_FLOP.match(master) and pin == 'SI':
            found.append(('flop', instance, inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A' and depth < MAX_REPEATERS:
            output = flat.find(flat.cells[instance][1]['Y'])
            found += next_links(flat, output, inverted ^ bool(INVERTER.match(master)), depth + 1)
    return found


def clock_root(flat, instance):
    """Top port that clocks a flop, through buffers, inverters and clock gates."""
    net = flat.find(flat.cells[instance][1]['CLK'])
    for _ in range(64):
        if net in flat.net_ports:
            return flat.net_ports[net][0]
        driver = flat.driver.get(net)
        if driver is None:
            raise InputError(f'clock of {instance} has no driver')
        master, pins = flat.cells[driver[0]]
        if CLOCK_GATE.match(master):
            net = flat.find(pins['CLK'])
        elif BUFFER.match(master) or INVERTER.match(master):
            net = flat.find(pins['A'])
        else:
            raise InputError(f'clock of {instance} passes {master} {driver[0]}')
    raise InputError(f'clock of {instance} passes more than 64 cells')


def trace_chain(flat, index):
    start = f'scan_in[{index}]'
    if start not in flat.port_net:
        raise InputError(f'no port {start}')
    flops = []
    inverted = False
    net = flat.port_net[start]
    while True:
        links = next_links(flat, net, inverted)
        if len(links) != 1:
            where = flops[-1] if flops else start
            names = ', '.join(name for _, name, _ in links) or 'nothing'
            raise InputError(f'after {where} the scan path reaches {names}')
        kind, name, inverted = links[0]
        if kind == 'port':
            if name != f'scan_out[{index}]':
                raise InputError(f'scan_in[{index}] reaches {name}')
            break
        if name in flops:
            raise InputError(f'loops at {name}')
        flops.append(name)
        inverted = not inverted
        net = flat.find(flat.cells[name][1]['QN'])
    return {'index': index, 'flops': flops, 'inverted': inverted, 'errors': []}


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def pattern(index, cycles):
    """Walking one, its complement, then pseudo-random bits, unique per chain."""
    offset = index % 16
    walking = [1 if bit == offset else 0 for bit in range(16)]
    bits = walking + [1 - bit for bit in walking]
    generator = random.Random(1000 + index)
    bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
    return bits


def write_testbench(work, module, width, clocks, cycles, patterns):
    stimulus = os.path.join(work, 'stimulus.mem')
    with open(stimulus, 'w') as out:
        for cycle in range(cycles):
            out.write(''.join(str(patterns[index][cycle]) for index in reversed(range(width))) + '\n')

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f'.{port}(clock)')
        elif port == 'scan_en':
            connections.append(f'.{port}(1\'b1)')
        elif port == 'scan_in':
            connections.append(f'.{port}(scan_in)')
        elif port == 'scan_out':
            connections.append(f'.{port}(scan_out)')
        elif direction == 'input':
            connections.append(f".{port}('0)")
        else:
            connections.append(f'.{port}()')

    bench = os.path.join(work, 'scan_shift_tb.sv')
    with open(bench, 'w') as out:
        out.write(f"""// Written by scripts/scan_shift.py; not edited by hand.
`timescale 1ns/1ps
module scan_shift_tb;
  logic             clock = 1'b0;
  logic [{width - 1}:0]  scan_in;
  wire  [{width - 1}:0]  scan_out;
  logic [{width - 1}:0]  stimulus [0:{cycles - 1}];

  {module.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #{SHIFT_HALF_PERIOD_NS} clock = ~clock;

  // Sample before each rising edge, then drive the next bit
  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      if (cycle > 0) @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
""")
    return bench


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def read_samples(log, width, cycles):
    samples = {}
    ended = False
    for line in open(log):
        match = re.match(r'SHIFT (\d+) ([01xXzZ]+)\s*$', line)
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                raise InputError(f'sample of {len(bits)} bits, expected {width}: {line.strip()}')
            samples[int(match.group(1))] = bits[::-1]
        elif line.startswith('SHIFT END'):
            ended = True
    if not ended or len(samples) != cycles:
        raise InputError(f'the simulation gave {len(samples)} of {cycles} samples (see {log})')
    return samples


def compare(chain, samples, stimulus, cycles, initial_unknown):
    length = len(chain['flops'])
    index = chain['index']
    flip = 1 if chain['inverted'] else 0
    errors = []
    if initial_unknown:
        for cycle in range(length):
            if samples[cycle][index] != 'x':
                errors.append(f'cycle {cycle}: {samples[cycle][index]} before the chain has filled')
                break
    for cycle in range(length, cycles):
        expected = str(stimulus[cycle - length] ^ flip)
        if samples[cycle][index] != expected:
            errors.append(f'cycle {cycle}: {samples[cycle][index]}, expected {expected}')
            if len(errors) > 3:
                break
    return errors


def main():
    parser = argparse.ArgumentParser(description='Shifts patterns through every scan chain of a netlist.')
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--models', nargs='*', default=[], help='models of the macros')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'reg_clk'])
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--simulator', required=True, help='the simulator hook of tools/')
    parser.add_argument('--work', required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        modules = read_verilog(args.netlist)
        flat = Flat(modules, args.top, read_lef_pins(args.lef))
        module = modules[args.top]
        if 'scan_in' not in module.ranges and 'scan_in' not in module.directions:
            raise InputError(f'{args.top} has no scan_in port')
        width = len(module.bits_of('scan_in'))

        # Chains and their clocks
        chains = []
        for index in range(width):
            try:
                chain = trace_chain(flat, index)
                chain['clocks'] = sorted({clock_root(flat, flop) for flop in chain['flops']})
            except InputError as error:
                chain = {'index': index, 'flops': [], 'inverted': False, 'clocks': [], 'errors': [str(error)]}
            if not chain['flops'] and not chain['errors']:
                chain['errors'].append('no flops')
            if len(chain['clocks']) > 1:
                chain['errors'].append('mixes the clocks ' + ' and '.join(chain['clocks']))
            if len(chain['flops']) > MAX_CHAIN_LENGTH:
                chain['errors'].append(f"{len(chain['flops'])} flops, limit {MAX_CHAIN_LENGTH}")
            chains.append(chain)
        chained = {flop for chain in chains for flop in chain['flops']}
        loose = []
        for instance, (master, _) in sorted(flat.cells.items()):
            if PLAIN_FLOP.match(master):
                loose.append(f'{instance}: {master} is not a scan flop')
            elif SCAN_FLOP.match(master) and instance not in chained:
                loose.append(f'{instance}: on no chain')

        # Shift
        longest = max(len(chain['flops']) for chain in chains)
        if not longest:
            for chain in chains:
                print(f"scan shift: chain {chain['index']}: {'; '.join(chain['errors'])}")
            print('SCAN SHIFT FAIL')
            return 1
        cycles = longest + OBSERVED_BITS
        patterns = [pattern(index, cycles) for index in range(width)]
        clocks = [clock for clock in args.clocks if clock in module.directions]
        bench = write_testbench(args.work, module, width, clocks, cycles, patterns)
        log = os.path.join(args.work, 'sim.log')
        environment = dict(os.environ)
        environment['SIM_LIBRARIES'] = ' '.join(cell_model_files(args.flow_home, os.path.join(args.work, 'cells'))
                                                + args.models)
        environment['SIM_CELLS'] = '1'
        run = subprocess.run([args.simulator, 'scan_shift_tb', log] + args.netlist + [bench], env=environment)
        if run.returncode != 0:
            raise InputError(f'the simulator ended with {run.returncode} (see {log})')
        samples = read_samples(log, width, cycles)
    except InputError as error:
        print(f'scan shift: cannot run: {error}')
        print('SCAN SHIFT FAIL')
        return 1

    # Report
    print(f'{"chain":>5}  {"flops":>5}  {"clock":<12}  {"output":<9}  result')
    failed = 0
    for chain in chains:
        if chain['flops']:
            errors = compare(chain, samples, patterns[chain['index']], cycles, initial_unknown=True)
            if errors:
                chain['errors'].append('shifted data differs at ' + '; '.join(errors))
        state = 'ok' if not chain['errors'] else 'FAIL ' + '; '.join(chain['errors'])
        failed += bool(chain['errors'])
        polarity = 'inverted' if chain['inverted'] else 'true'
        clocks = ','.join(chain['clocks']) or '-'
        print(f"{chain['index']:>5}  {len(chain['flops']):>5}  {clocks:<12}  {polarity:<9}  {state}")
    for clock in sorted({root for chain in chains for root in chain['clocks']}):
        members = [chain for chain in chains if chain['clocks'] == [clock]]
        print(f'clock {clock}: {len(members)} chains, {sum(len(chain["flops"]) for chain in members)} flops')
    print(f'{len(chains)} chains, {len(chained)} flops on them, {cycles} shift cycles')

    for chain in chains:
        if chain['errors']:
            print(f"scan shift: chain {chain['index']}: {chain['errors'][0]}")
    for line in loose[:20]:
        print(f'scan shift: {line}')
    if len(loose) > 20:
        print(f'scan shift: {len(loose) - 20} more flops off the chains')
    print(f'{failed} chains fail, {len(loose)} flops off the chains')
    passed = not failed and not loose
    print('SCAN SHIFT ' + ('PASS' if passed else 'FAIL'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
