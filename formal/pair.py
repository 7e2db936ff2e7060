#!/usr/bin/env python3
"""Writes an equivalence miter of mad_msg against a copy with one mutated module, and its sby file."""
import argparse
import json
import os
import re
import subprocess
import sys

RTL = ['mad_eng_booth', 'mad_eng_booth_code', 'mad_eng_dmrs', 'mad_eng_sat16', 'mad_eng_scale', 'mad_eng_square',
       'mad_engine', 'mad_loop', 'mad_sine_rom', 'sram_256x128', 'sram_256x64', 'mad_msg']

# Macros and lanes are cut out of both copies. Their pins become ports, the
# inputs of a cut instance are compared between the copies and its outputs
# are one free signal that both copies share.
BOXES = ['tb/models/fakeram_256x128.v', 'tb/models/fakeram_256x64.v', 'rtl/mad_eng_lane.sv']


def flat(name):
    return re.sub(r'\W', '_', name)


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def gate_copies(root, chain, mutant_module, out):
    """Copies each ancestor of the mutated instance under a _gate name that instantiates the next one down."""
    paths = []
    for index, (module, instance) in enumerate(chain):
        text = open(os.path.join(root, 'rtl', module + '.sv')).read()
        child = chain[index + 1][0] + '_gate' if index + 1 < len(chain) else mutant_module
        text, found = re.subn(r'^module %s\b' % module, 'module %s_gate' % module, text, flags=re.M)
        assert found == 1, module
        text, found = re.subn(r'^(\s*)\w+(\s+%s\s*\()' % instance, r'\g<1>%s\2' % child, text, flags=re.M)
        assert found == 1, (module, instance)
        path = os.path.abspath(os.path.join(out, module + '_gate.sv'))
        open(path, 'w').write(text)
        paths.append(path)
    return paths


def read_script(root, sources, top):
    return ['read_verilog -sv -lib ' + ' '.join(os.path.join(root, box) for box in BOXES),
            'read_slang --top %s --top %s_gate --ignore-assertions %s' % (top, top, ' '.join(sources)),
            'proc',
            'memory_map',
            'opt_clean',
            'expose -evert -dff %s %s_gate' % (top, top)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--top', default='mad_msg')
    parser.add_argument('--chain', default='', help='module:instance,... from the top down to the mutated instance')
    parser.add_argument('--mutant', required=True, help='file of the mutated module')
    parser.add_argument('--diverge', default='', help='registers and pins left out of the equality, as regular expressions')
    parser.add_argument('--own', default='', help='pins of cut instances that each copy has apart, as regular expressions')
    parser.add_argument('--lemmas', required=True, help='properties over the gold_ and gate_ names, included in the miter')
    parser.add_argument('--define', default='', help='macro defined when the miter is read')
    parser.add_argument('--single', choices=['gold', 'gate'], help='one copy alone, for a property of its own')
    parser.add_argument('--engine', default='smtbmc z3')
    parser.add_argument('--mode', default='prove')
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--no-trace', action='store_true', help='no counterexample trace from abc, for a run that must fail')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # SOURCES
    chain = [tuple(item.split(':')) for item in args.chain.split(',') if item]
    mutant_text = open(args.mutant).read()
    mutant_module = re.search(r'^module\s+(\w+)', mutant_text, re.M).group(1)
    sources = [os.path.join(args.root, 'rtl', module + '.sv') for module in RTL]
    if chain:
        sources += gate_copies(args.root, chain, mutant_module, args.out) + [os.path.abspath(args.mutant)]
    else:
        path = os.path.abspath(os.path.join(args.out, args.top + '_gate.sv'))
        open(path, 'w').write(re.sub(r'^module\s+%s\b' % mutant_module, 'module %s_gate' % args.top, mutant_text,
                                     flags=re.M))
        sources.append(path)
    script = read_script(args.root, sources, args.top)

    # PORTS OF BOTH COPIES
    ports_json = os.path.abspath(os.path.join(args.out, args.name + '_ports.json'))
    log = os.path.join(args.out, args.name + '_ports.log')
    with open(log, 'w') as handle:
        if subprocess.run(['yosys', '-p', '; '.join(script + ['write_json ' + ports_json])],
                          stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit('pair: yosys failed, see ' + log)
    modules = json.load(open(ports_json))['modules']
    gold = modules[args.top]['ports']
    gate = modules[args.top + '_gate']['ports']
    if set(gold) != set(gate):
        sys.exit('pair: the copies differ in ' + ', '.join(sorted(set(gold) ^ set(gate))))
    diverge = [re.compile(pattern) for pattern in args.diverge.split(',') if pattern]
    own = [re.compile(pattern) for pattern in args.own.split(',') if pattern]

    def owned(name):
        return any(pattern.search(name) for pattern in own)

    # MITER
    head = ['// Equivalence miter written by formal/pair.py: %s.' % args.name, 'module %s_miter (' % args.name,
            '  input wire clk']
    body = []
    compared = []
    for name, port in gold.items():
        if name == 'clk':
            continue
        width = len(port['bits'])
        vector = '[%d:0] ' % (width - 1) if width > 1 else ''
        if port['direction'] == 'input' and not owned(name):
            head.append('  , input wire %s%s' % (vector, flat(name)))
            continue
        body.append('  wire %sgold_%s, gate_%s;' % (vector, flat(name), flat(name)))
        if port['direction'] == 'output' and not owned(name) and not any(p.search(name) for p in diverge):
            compared.append(name)
    head.append(');')

    def connections(copy):
        links = ['.clk (clk)']
        for name, port in gold.items():
            if name == 'clk':
                continue
            shared = port['direction'] == 'input' and not owned(name)
            links.append('.%s(%s)' % (escape(name), flat(name) if shared else '%s_%s' % (copy, flat(name))))
        return ',\n    '.join(links)

    if args.single:
        # the property file names the copy's signals gold_ either way
        module = args.top if args.single == 'gold' else args.top + '_gate'
        body.append('  %s gold (\n    %s\n  );' % (module, connections('gold')))
        compared = []
    else:
        body.append('  %s gold (\n    %s\n  );' % (args.top, connections('gold')))
        body.append('  %s_gate gate (\n    %s\n  );' % (args.top, connections('gate')))

    # A shared macro's address only matters when it is enabled, its write data only when it writes
    body.append('  always @* begin')
    for name in compared:
        gold_name, gate_name = 'gold_' + flat(name), 'gate_' + flat(name)
        macro = re.match(r'(.*u_macro)\.(\w+)$', name)
        if macro and macro.group(2) == 'clk':
            continue
        if macro and macro.group(2) in ('addr_in', 'wd_in'):
            condition = 'gold_' + flat(macro.group(1) + '.ce_in')
            if macro.group(2) == 'wd_in':
                condition += ' && gold_' + flat(macro.group(1) + '.we_in')
            body.append('    if (%s) assert (%s == %s);' % (condition, gold_name, gate_name))
        else:
            body.append('    assert (%s == %s);' % (gold_name, gate_name))
    body.append('  end')
    body.append('  `include "%s"' % os.path.abspath(args.lemmas))
    body.append('endmodule')
    miter = os.path.abspath(os.path.join(args.out, args.name + '_miter.sv'))
    open(miter, 'w').write('\n'.join(head + body) + '\n')

    # SBY
    options = ['mode ' + args.mode, 'depth %d' % args.depth]
    if args.engine.startswith('abc'):
        options = ['mode ' + args.mode, 'aigsmt none' if args.no_trace else 'aigsmt z3']
    read_miter = 'read_verilog -formal -sv %s%s' % ('-D%s ' % args.define if args.define else '', miter)
    sby = ['[options]'] + options + ['', '[engines]', args.engine, '', '[script]'] + script
    sby += [read_miter, 'prep -top %s_miter' % args.name, 'setundef -zero -init', 'async2sync', 'dffunmap']
    open(os.path.join(args.out, args.name + '.sby'), 'w').write('\n'.join(sby) + '\n')
    print('pair: %s, %d registers and pins compared' % (args.name, len(compared)))


if __name__ == '__main__':
    main()
