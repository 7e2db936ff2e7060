#!/usr/bin/env python3
"""Writes an sby file that checks properties of the whole block, with some units cut out."""
import argparse
import json
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--cut', default='', help='modules whose outputs are left free, comma separated')
    parser.add_argument('--checks', required=True, help='checker files, comma separated, bound into the design')
    parser.add_argument('--swap', default='', help='module=file, a module read from another file')
    parser.add_argument('--engine', default='smtbmc z3')
    parser.add_argument('--mode', default='prove')
    parser.add_argument('--depth', type=int, default=4)
    parser.add_argument('--no-trace', action='store_true')
    parser.add_argument('--timeout', type=int, default=0, help='seconds before the run counts as undecided')
    parser.add_argument('--define', default='', help='macros defined when the design is read, comma separated')
    parser.add_argument('--zero-memories', action='store_true', help='register arrays start at zero like the other registers')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design = json.load(open(os.path.join(args.root, 'design.json')))
    files = [os.path.join(args.root, path) for path in design['files']]
    cut = [module for module in args.cut.split(',') if module]
    swap = dict(item.split('=') for item in args.swap.split(',') if item)
    models = [os.path.join(args.root, 'tb/models', name) for name in ('fakeram_256x128.v', 'fakeram_256x64.v')]
    cells = os.path.join(args.root, 'tb/models/kit_cells.v')

    # STUBS
    # Each cut unit keeps only its ports, so that read_slang takes it as a
    # black box. Parameters that its instance sets are then ignored.
    stubs = os.path.abspath(os.path.join(args.out, 'stubs.v'))
    if cut:
        script = ['read_verilog -sv -lib %s %s' % (cells, ' '.join(models)),
                  'read_slang %s --ignore-assertions %s' % (' '.join('--top ' + m for m in cut), ' '.join(files)),
                  'blackbox ' + ' '.join('=' + m for m in cut),
                  'write_verilog -noattr -blackboxes ' + stubs]
        log = os.path.join(args.out, 'stubs.log')
        with open(log, 'w') as handle:
            if subprocess.run(['yosys', '-p', '; '.join(script)], stdout=handle, stderr=subprocess.STDOUT).returncode:
                sys.exit('block: yosys failed, see ' + log)
        text = open(stubs).read()
        kept = [match.group(0) for match in re.finditer(r'^module (\w+)\b.*?^endmodule\n', text, re.M | re.S)
                if match.group(1) in cut]
        open(stubs, 'w').write(''.join(kept))

    def source(path):
        module = os.path.splitext(os.path.basename(path))[0]
        return os.path.abspath(swap[module]) if module in swap else path

    sources = [source(path) for path in files if os.path.splitext(os.path.basename(path))[0] not in cut]
    checks = [os.path.abspath(path) for path in args.checks.split(',')]
    defines = ''.join('-D %s ' % macro for macro in args.define.split(',') if macro)

    # SBY
    options = ['mode ' + args.mode]
    if args.engine.startswith('abc'):
        options.append('aigsmt none' if args.no_trace else 'aigsmt z3')
    else:
        options.append('depth %d' % args.depth)
    if args.timeout:
        options.append('timeout %d' % args.timeout)
    script = ['read_verilog -sv -lib ' + ' '.join(models),
              'read_verilog -sv ' + cells]
    if cut:
        script.append('read_verilog -sv -lib ' + stubs)
    script += ['read_slang -Wno-undefined-param-override %s--top %s %s %s' % (defines, design['top'], ' '.join(sources), ' '.join(checks)),
               # read_slang leaves an anyconst wire undriven or drives it with x, which would
               # otherwise become a free input in every cycle
               'setundef -undriven -anyconst a:anyconst',
               'setundef -anyconst a:anyconst %ci1',
               # the checks of the RTL itself are left out, only the bound checkers count
               'chformal -remove a:src=*/rtl/* a:src=*/faults/*',
               'cutpoint -blackbox',
               'prep -top ' + design['top'],
               # The VDD_MSG root gate becomes an enable on core_clk, so that one clock remains
               'flatten',
               'formalff -declockgate',
               # logic that feeds no check and no assumption goes
               'delete -output %s/o:*' % design['top'],
               'opt_clean -purge']
    if args.zero_memories:
        script.append('memory_map')
    script += ['setundef -zero -init',
               'async2sync',
               'dffunmap']
    sby = ['[options]'] + options + ['', '[engines]', args.engine, '', '[script]'] + script
    open(os.path.join(args.out, args.name + '.sby'), 'w').write('\n'.join(sby) + '\n')
    print('block: %s, %d units cut' % (args.name, len(cut)))


if __name__ == '__main__':
    main()
