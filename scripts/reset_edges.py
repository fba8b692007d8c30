#!/usr/bin/env python3
# ============================================================================
# reset_edges.py  Formal proof of the register port's reset edges
# ============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

TOOLS = ['sby', 'yosys', 'yosys-smtbmc', 'yices-smt2']
LABEL = re.compile(r'^\s*([a-z0-9_]+): (assert|cover) \(', re.MULTILINE)


class RunError(Exception):
    pass


def prepare(args):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise RunError(f'no {", ".join(missing)} on PATH')
    for path in args.sources + [args.harness, args.clocks, args.sby]:
        if not os.path.isfile(path):
            raise RunError(f'no file {path}')

    labels = LABEL.findall(open(args.harness).read())
    if not labels:
        raise RunError(f'no labelled assertion in {args.harness}')

    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    with open(os.path.join(args.work, 'sources.f'), 'w') as listing:
        for path in args.sources + [args.harness]:
            listing.write(os.path.abspath(path) + '\n')
    shutil.copy(args.clocks, args.work)

    # The model must hold every labelled statement, so that none is dropped
    # by the frontend without notice.
    text = open(args.sby).read().replace('@CHECKS@', str(len(labels)))
    with open(os.path.join(args.work, 'reset_edges.sby'), 'w') as config:
        config.write(text)
    return labels


def task_result(work, task):
    log = os.path.join(work, f'reset_edges_{task}', 'logfile.txt')
    if not os.path.isfile(log):
        return 'ERROR', [], [], []
    text = open(log).read()
    done = re.findall(r'DONE \((\w+), rc=\d+\)', text)
    status = done[-1] if done else 'ERROR'
    failed = sorted(set(re.findall(r'failed assertion mrl_reset_edges\.([a-z0-9_]+)', text)))
    reached = sorted(set(re.findall(r'Reached cover statement .* at mrl_reset_edges: ([a-z0-9_]+)', text)))
    unreached = sorted(set(re.findall(r'Unreached cover statement at mrl_reset_edges: ([a-z0-9_]+)', text)))
    if task == 'prove' and status == 'PASS' and 'successful proof by k-induction' not in text:
        status = 'UNKNOWN'
    return status, failed, reached, unreached


def run(args):
    labels = prepare(args)
    asserts = [name for name, kind in labels if kind == 'assert']
    covers = [name for name, kind in labels if kind == 'cover']

    # The solvers run below sby in its own session, so a time-out ends them all
    start = time.time()
    with open(os.path.join(args.work, 'sby.log'), 'w') as log:
        process = subprocess.Popen(['sby', '-f', '-j', str(args.threads), 'reset_edges.sby'] + args.tasks,
                                   cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.time() - start

    lines = []
    results = {}
    for task in args.tasks:
        results[task] = task_result(args.work, task)
    if code is None:
        lines.append(f'reset edges: FAIL, past the limit of {args.timeout} s')
        return lines, results, False

    depths = dict(re.findall(r'^(\w+): depth (\d+)$', open(args.sby).read(), re.MULTILINE))
    names = {'prove': 'proof', 'cover': 'cover', 'cases': 'bounded check'}
    passed = True
    for task, (status, failed, reached, unreached) in results.items():
        line = f'reset edges: {names.get(task, task)} {status}'
        if status == 'UNKNOWN':
            line += ', induction undecided'
            if failed:
                line += f' on {", ".join(failed)}'
        elif failed:
            line += f', failed: {", ".join(failed)}'
        elif status not in ('PASS', 'FAIL'):
            line += ', see the log'
        elif task == 'prove':
            line += f', {len(asserts)} assertions by k-induction of depth {depths.get(task)} steps'
        elif task == 'cover':
            line += f', {len(reached)} of {len(covers)} cases reached'
            if unreached:
                line += f', unreached: {", ".join(unreached)}'
        else:
            line += f', depth {depths.get(task)} steps'
        lines.append(line)
        passed = passed and status == 'PASS'
    lines.append(f'reset edges: {len(args.tasks)} tasks in {seconds:.0f} s on {args.threads} threads')
    return lines, results, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sources', nargs='+', required=True)
    parser.add_argument('--harness', required=True)
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--sby', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--tasks', nargs='+', default=['prove', 'cover'])
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=300)
    parser.add_argument('--report')
    parser.add_argument('--expect', nargs='+', default=[],
                        help='assertions that must fail on a bad input')
    args = parser.parse_args()

    try:
        lines, results, passed = run(args)
    except RunError as error:
        lines, results, passed = [f'reset edges: cannot run: {error}'], {}, False

    # A bad input counts as caught only when every expected assertion fails,
    # so the exit code then reports the catch and not the proof.
    if args.expect:
        failed = set()
        for status, names, _, _ in results.values():
            failed.update(names)
        missing = [name for name in args.expect if name not in failed]
        if results and not missing:
            lines.append(f'reset edges: caught, {", ".join(args.expect)} failed')
            passed = False
        else:
            lines.append(f'reset edges: not caught, {", ".join(missing or args.expect)} did not fail')
            passed = True

    for line in lines:
        print(line)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')
    print(f'log: {os.path.join(args.work, "sby.log")}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
