#!/usr/bin/env python3
"""Writes a miter of two copies of one module that share every input but one, and its sby file."""
import argparse
import json
import os
import re
import subprocess
import sys


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def flat(name):
    return re.sub(r'\W', '_', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--read', required=True, help='yosys commands that read the module')
    parser.add_argument('--top', required=True)
    parser.add_argument('--apart', required=True, help='the input that each copy gets on its own')
    parser.add_argument('--lemmas', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--mode', default='prove')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    steps = [args.read, 'proc', 'memory_map', 'opt_clean', 'expose -dff %s' % args.top]
    ports_json = os.path.abspath(os.path.join(args.out, args.name + '_ports.json'))
    log = os.path.join(args.out, args.name + '_ports.log')
    with open(log, 'w') as handle:
        if subprocess.run(['yosys', '-p', '; '.join(steps + ['write_json ' + ports_json])],
                          stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit('twin: yosys failed, see ' + log)
    ports = json.load(open(ports_json))['modules'][args.top]['ports']

    head = ['// Miter written by formal/twin.py: %s.' % args.name, 'module %s_miter (' % args.name]
    body = []
    first = True
    for name, port in ports.items():
        width = len(port['bits'])
        decl = '[%d:0] ' % (width - 1) if width > 1 else ''
        if port['direction'] == 'input':
            names = ['gold_' + flat(name), 'gate_' + flat(name)] if name == args.apart else [flat(name)]
            for item in names:
                head.append('  %sinput wire %s%s' % ('' if first else ', ', decl, item))
                first = False
        else:
            body.append('  wire %sgold_%s, gate_%s;' % (decl, flat(name), flat(name)))
    head.append(');')
    for copy in ('gold', 'gate'):
        links = []
        for name, port in ports.items():
            if port['direction'] == 'input':
                signal = '%s_%s' % (copy, flat(name)) if name == args.apart else flat(name)
            else:
                signal = '%s_%s' % (copy, flat(name))
            links.append('.%s(%s)' % (escape(name), signal))
        body.append('  %s %s (\n    %s\n  );' % (args.top, copy, ',\n    '.join(links)))
    body.append('  always @* begin')
    for name, port in ports.items():
        if port['direction'] == 'output':
            body.append('    assert (gold_%s == gate_%s);' % (flat(name), flat(name)))
    body.append('  end')
    body.append('  `include "%s"' % os.path.abspath(args.lemmas))
    body.append('endmodule')
    miter = os.path.abspath(os.path.join(args.out, args.name + '_miter.sv'))
    open(miter, 'w').write('\n'.join(head + body) + '\n')

    sby = ['[options]', 'mode ' + args.mode, 'depth %d' % args.depth, '', '[engines]', 'smtbmc z3', '', '[script]']
    sby += steps + ['read_verilog -formal -sv ' + miter, 'prep -top %s_miter' % args.name, 'setundef -zero -init',
                    'async2sync', 'dffunmap']
    open(os.path.join(args.out, args.name + '.sby'), 'w').write('\n'.join(sby) + '\n')
    print('twin: %s, %d ports' % (args.name, len(ports)))


if __name__ == '__main__':
    main()
