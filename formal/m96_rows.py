#!/usr/bin/env python3
"""Writes the miter of two copies of m96_consumer that take the results of the original and the mutated engine, and its sby file."""
import argparse
import json
import os
import re
import subprocess
import sys

RTL = ['clock_gate', 'mad_reset_pipe', 'mad_power', 'mad_iso', 'mad_occasion', 'mad_report']
TOP = 'm96_consumer'


def flat(name):
    return re.sub(r'\W', '_', name)


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--swap', default='', help='module=file, a module read from another file')
    parser.add_argument('--diverge', default='', help='registers left out of the equality, as regular expressions')
    parser.add_argument('--lemmas', required=True)
    parser.add_argument('--define', default='', help='macro defined when the miter is read')
    parser.add_argument('--engine', default='smtbmc z3')
    parser.add_argument('--mode', default='prove')
    parser.add_argument('--depth', type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # SOURCES
    swap = dict(item.split('=') for item in args.swap.split(',') if item)
    here = os.path.dirname(os.path.abspath(__file__))
    sources = [os.path.abspath(swap[m]) if m in swap else os.path.join(args.root, 'rtl', m + '.sv') for m in RTL]
    sources.append(os.path.join(here, TOP + '.sv'))
    cells = os.path.join(args.root, 'tb/models/kit_cells.v')
    script = ['read_verilog -sv ' + cells,
              'read_slang --top %s --ignore-assertions %s' % (TOP, ' '.join(sources)),
              'hierarchy -top ' + TOP,
              'proc',
              'flatten',
              'memory_map',
              'opt_clean',
              'expose -dff ' + TOP]

    # PORTS
    ports_json = os.path.abspath(os.path.join(args.out, args.name + '_ports.json'))
    log = os.path.join(args.out, args.name + '_ports.log')
    with open(log, 'w') as handle:
        if subprocess.run(['yosys', '-p', '; '.join(script + ['write_json ' + ports_json])],
                          stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit('m96_rows: yosys failed, see ' + log)
    ports = json.load(open(ports_json))['modules'][TOP]['ports']
    diverge = [re.compile(pattern) for pattern in args.diverge.split(',') if pattern]

    # MITER
    head = ['// Miter written by formal/m96_rows.py: %s.' % args.name, 'module %s_miter (' % args.name,
            '  input wire clk']
    body = []
    compared = []
    for name, port in ports.items():
        if name == 'clk':
            continue
        width = len(port['bits'])
        vector = '[%d:0] ' % (width - 1) if width > 1 else ''
        if port['direction'] == 'input' and name == 'result':
            head.append('  , input wire %sgold_result, gate_result' % vector)
        elif port['direction'] == 'input':
            head.append('  , input wire %s%s' % (vector, flat(name)))
        else:
            body.append('  wire %sgold_%s, gate_%s;' % (vector, flat(name), flat(name)))
            if not any(pattern.search(name) for pattern in diverge):
                compared.append(name)
    head.append(');')

    for copy in ('gold', 'gate'):
        links = ['.clk (clk)']
        for name, port in ports.items():
            if name == 'clk':
                continue
            if port['direction'] == 'input':
                signal = copy + '_result' if name == 'result' else flat(name)
            else:
                signal = '%s_%s' % (copy, flat(name))
            links.append('.%s(%s)' % (escape(name), signal))
        body.append('  %s %s (\n    %s\n  );' % (TOP, copy, ',\n    '.join(links)))

    body.append('  always @* begin')
    for name in compared:
        body.append('    assert (gold_%s == gate_%s);' % (flat(name), flat(name)))
    body.append('  end')
    body.append('  `include "%s"' % os.path.abspath(args.lemmas))
    body.append('endmodule')
    miter = os.path.abspath(os.path.join(args.out, args.name + '_miter.sv'))
    open(miter, 'w').write('\n'.join(head + body) + '\n')

    # SBY
    read_miter = 'read_verilog -formal -sv %s%s' % ('-D%s ' % args.define if args.define else '', miter)
    options = ['mode ' + args.mode, 'depth %d' % args.depth]
    if args.engine.startswith('abc'):
        # no trace from abc, for a run that must fail
        options.append('aigsmt none')
    sby = ['[options]'] + options + ['', '[engines]', args.engine, '', '[script]']
    sby += script + [read_miter, 'prep -top %s_miter' % args.name, 'setundef -zero -init', 'async2sync', 'dffunmap']
    open(os.path.join(args.out, args.name + '.sby'), 'w').write('\n'.join(sby) + '\n')
    print('m96_rows: %s, %d registers and pins compared' % (args.name, len(compared)))


if __name__ == '__main__':
    main()
