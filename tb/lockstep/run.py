#!/usr/bin/env python3
"""Builds the lockstep bench of the RTL against one mutated module and runs it over several seeds."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))


def mutant_copy(mutant, module, out):
    """The RTL with one module replaced by the mutant, every module name prefixed with mut_."""
    design = json.load(open(os.path.join(ROOT, 'design.json')))
    texts = {}
    for path in design['files']:
        name = os.path.splitext(os.path.basename(path))[0]
        text = open(os.path.join(ROOT, path)).read()
        if name == module:
            text = open(mutant).read()
            text = re.sub(r'^module\s+\w+', 'module ' + module, text, count=1, flags=re.M)
        texts[name] = text
    names = set()
    for text in texts.values():
        names |= set(re.findall(r'^module\s+(\w+)', text, re.M))
    pattern = re.compile(r'\b(%s)\b' % '|'.join(sorted(names, key=len, reverse=True)))
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    paths = []
    for name, text in texts.items():
        path = os.path.join(out, 'mut_' + name + '.sv')
        open(path, 'w').write(pattern.sub(lambda match: 'mut_' + match.group(1), text))
        paths.append(path)
    return [os.path.join(ROOT, path) for path in design['files']], paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mutant', required=True, help='file of the mutated module')
    parser.add_argument('--module', required=True, help='the RTL module that it replaces')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'lockstep'))
    parser.add_argument('--seeds', type=int, default=4)
    parser.add_argument('--cycles', type=int, default=20000000)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--expect-fail', action='store_true', help='pass only when some seed finds a difference')
    args = parser.parse_args()

    # BUILD
    out = os.path.join(args.out, args.module)
    rtl, copy = mutant_copy(os.path.abspath(args.mutant), args.module, os.path.join(out, 'rtl'))
    models = [os.path.join(ROOT, 'tb', 'models', name) for name in ('kit_cells.v', 'fakeram_256x128.v', 'fakeram_256x64.v')]
    build = ['verilator', '--binary', '--timing', '--no-assert', '-Wno-fatal', '-Wno-lint', '-Wno-style',
             '-Wno-MODDUP', '-j', str(args.jobs), '--top-module', 'lockstep_tb', '-Mdir', os.path.join(out, 'obj'),
             '-o', 'lockstep'] + models + rtl + copy + [os.path.join(ROOT, 'tb', 'lockstep', 'lockstep_tb.sv')]
    with open(os.path.join(out, 'build.log'), 'w') as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit('lockstep: build failed, see ' + os.path.join(out, 'build.log'))

    # RUNS
    # The bench reads the cases from the project's root. Assertions are left
    # out as in the sign-off's mutant runs, since a mutant may trip one
    # without any port changing.
    def run(seed):
        command = [os.path.join(out, 'obj', 'lockstep'), '+seed=%d' % seed, '+cycles=%d' % args.cycles]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith('LOCKSTEP')]
        return seed, lines[0] if lines else 'LOCKSTEP ERROR seed %d: no verdict, status %d' % (seed, result.returncode)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(run, range(1, args.seeds + 1)))
    for _, line in verdicts:
        print(line)
    passed = sum(line.startswith('LOCKSTEP PASS') for _, line in verdicts)
    failed = sum(line.startswith('LOCKSTEP FAIL') for _, line in verdicts)
    errors = len(verdicts) - passed - failed
    print('lockstep %s: %d passed, %d failed' % (args.module, passed, failed + errors))
    if errors:
        sys.exit(2)
    if args.expect_fail:
        sys.exit(0 if failed else 1)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
