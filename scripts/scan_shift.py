#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

PASS, CHAIN_FAULT, SHIFT_FAULT, NOT_RUN = 0, 1, 2, 3
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
CLAMP_CHAINS = range(12, 16)
CLOCK_TO_Q_NS = 0.02


class Stop(Exception):
    def __init__(self, code, message):
        super().__init__(message)
        self.code = code


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|'|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token or ""):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{text}'")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# LIBERTY CELLS
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = group = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                    name = match.group(1) if match else None
                    cell = {"pins": {}, "ff": None, "latch": False, "icg": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", stripped)
                    if match and match.group(1) == "pin":
                        pin = {"direction": None, "function": None, "role": None}
                        cell["pins"][match.group(2).strip().strip('"')] = pin
                        group = "pin"
                    elif match and match.group(1) == "ff":
                        cell["ff"] = {"state": [v.strip() for v in match.group(2).split(",")]}
                        group = "ff"
                    elif match and match.group(1) == "latch":
                        cell["latch"] = True
                        group = None
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["icg"] = True
                        group = None
                    else:
                        group = None if "{" in stripped else group
                elif cell is not None and depth == 3:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match.groups()
                        if group == "pin" and key in ("direction", "function"):
                            pin[key] = value.strip()
                        elif group == "pin" and key.startswith("clock_gate_") and key.endswith("_pin"):
                            pin["role"] = key[len("clock_gate_"):-len("_pin")]
                        elif group == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                            cell["ff"][key] = value.strip()
                depth += line.count("{") - line.count("}")
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def net_name(tokens, index):
    # Bits of an escaped bus keep the space that ends the name, so that a
    # name can be written back as it was read
    name = tokens[index][0]
    if index + 3 < len(tokens) and tokens[index + 1][0] == "[" and tokens[index + 3][0] == "]":
        gap = " " if name.startswith("\\") else ""
        return f"{name}{gap}[{tokens[index + 2][0]}]", index + 4
    return name, index + 1


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    ports, buses, instances, assigns, wires = {}, {}, [], [], set()
    index = 0
    count = len(tokens)
    modules = 0
    while index < count:
        word = tokens[index][0]
        if word == "module":
            modules += 1
            if modules > 1:
                raise Stop(NOT_RUN, f"{path} holds more than one module; a flat netlist is expected")
            while tokens[index][0] != ";":
                index += 1
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index][0] == "[":
                width = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                index += 5
            while tokens[index][0] != ";":
                if tokens[index][0] != ",":
                    wires.add(tokens[index][0])
                    if word != "wire":
                        ports[tokens[index][0]] = word
                        if width:
                            buses[tokens[index][0]] = width
                index += 1
            index += 1
        elif word == "assign":
            left, index = net_name(tokens, index + 1)
            if tokens[index][0] != "=":
                raise Stop(NOT_RUN, f"unparsed assign at offset {tokens[index][1]}")
            right, index = net_name(tokens, index + 1)
            if tokens[index][0] != ";":
                raise Stop(NOT_RUN, f"unparsed assign at offset {tokens[index][1]}")
            assigns.append((left, right))
            index += 1
        elif word == "endmodule":
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w$]*", word):
            cell = word
            name = tokens[index + 1][0]
            name_span = tokens[index + 1][1:]
            start = tokens[index][1]
            index += 2
            if tokens[index][0] != "(":
                raise Stop(NOT_RUN, f"unparsed statement '{cell} {name}' at offset {start}")
            index += 1
            pins = {}
            while tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                if tokens[index][0] != "." or tokens[index + 2][0] != "(":
                    raise Stop(NOT_RUN, f"positional connection in {name}")
                pin = tokens[index + 1][0]
                index += 3
                nets = []
                while tokens[index][0] != ")":
                    if tokens[index][0] in ("{", "}", ","):
                        index += 1
                    else:
                        net, index = net_name(tokens, index)
                        nets.append(net)
                pins[pin] = nets
                index += 1
            index += 1
            if tokens[index][0] != ";":
                raise Stop(NOT_RUN, f"unparsed instance {name}")
            instances.append({"cell": cell, "name": name, "pins": pins, "span": (start, tokens[index][2]),
                              "name_span": name_span})
            index += 1
        else:
            raise Stop(NOT_RUN, f"unparsed token '{word}' at offset {tokens[index][1]}")
    if modules != 1:
        raise Stop(NOT_RUN, f"{path} holds no module")
    return text, ports, buses, instances, assigns, wires


# Instances named like a net, which Verilog does not allow in one scope, are
# renamed in the copy that is simulated
def simulation_copy(path, text, instances, wires, work):
    clashes = sorted((inst for inst in instances if inst["name"] in wires), key=lambda inst: -inst["name_span"][0])
    if not clashes:
        return path, 0
    for inst in clashes:
        start, end = inst["name_span"]
        text = text[:start] + inst["name"] + "_instance" + text[end:]
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, len(clashes)


# CELL MODELS
def liberty_files():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_*_TT_*.lib*")))
    files = [path for path in files if re.search(r"_(LVT|RVT|SLVT)_TT_", path) and "FAKE" not in path]
    if not files:
        raise Stop(NOT_RUN, f"no ASAP7 Liberty files under {home}/platforms/asap7/lib/NLDM")
    return files


def describe_cells(instances):
    used = {}
    for inst in instances:
        used.setdefault(inst["cell"], []).append(inst)
    library = read_liberty(liberty_files(), set(used))
    macros = {}
    for cell in used:
        model = os.path.join(ROOT, "tb", "models", f"{cell}.v")
        if cell not in library and os.path.exists(model):
            macros[cell] = model
    for cell, insts in used.items():
        if cell in library or cell in macros:
            continue
        if any(inst["pins"] for inst in insts):
            raise Stop(NOT_RUN, f"no model for {cell} (instance {insts[0]['name']})")
    return used, library, macros


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
    outputs = sorted(pin for pin, info in pins.items() if info["direction"] == "output")
    if not outputs:
        raise Stop(NOT_RUN, f"{name} has no output pin in the Liberty")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    if cell["icg"]:
        roles = {info["role"]: pin for pin, info in pins.items() if info["role"]}
        if set(roles) != {"clock", "enable", "test", "out"}:
            raise Stop(NOT_RUN, f"{name}: clock-gate pins {roles} are not clock, enable, test and out")
        # Latch open while the clock is low, as the kit's statetable gives
        lines += ["  reg enable_latch;",
                  f"  always @(*)",
                  f"    if (!{roles['clock']})",
                  f"      enable_latch = {roles['enable']} | {roles['test']};",
                  f"  assign {roles['out']} = {roles['clock']} & enable_latch;"]
    elif cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff or "next_state" not in ff:
            raise Stop(NOT_RUN, f"{name}: flop with clear, preset or no next_state")
        state, inverse = ff["state"]
        clock = parse_function(ff["clocked_on"])
        edge = f"posedge {clock[1]}" if clock[0] == "var" else f"negedge {clock[1][1]}"
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({edge})",
                  f"    {state} <= #`SCAN_CLOCK_TO_Q {to_verilog(parse_function(ff['next_state']))};"]
        for pin in outputs:
            lines.append(f"  assign {pin} = {to_verilog(parse_function(pins[pin]['function']))};")
    elif cell["latch"]:
        raise Stop(NOT_RUN, f"{name} is a latch, which a scan design must not hold")
    else:
        for pin in outputs:
            function = pins[pin]["function"]
            if not function:
                raise Stop(NOT_RUN, f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, used, library):
    blocks = ["// Written by scripts/scan_shift.py from the kit's Liberty.",
              "`timescale 1ns/1ps",
              f"`define SCAN_CLOCK_TO_Q {CLOCK_TO_Q_NS}"]
    for cell in sorted(used):
        if cell in library:
            blocks.append(cell_model(cell, library[cell]))
        elif not any(inst["pins"] for inst in used[cell]) and not os.path.exists(os.path.join(ROOT, "tb", "models", f"{cell}.v")):
            blocks.append(f"module {cell};\nendmodule")
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")


# CHAIN TRACE
def shift_inversion(cell):
    # Output value after one shift clock, as 0 for SI and 1 for its inverse
    ff = cell["ff"]
    state, inverse = ff["state"]
    next_state = parse_function(ff["next_state"])
    results = set()
    for data in (0, 1):
        for scan in (0, 1):
            stored = evaluate(next_state, {"D": data, "SE": 1, "SI": scan})
            output = evaluate(parse_function(cell["pins"]["QN" if "QN" in cell["pins"] else "Q"]["function"]),
                              {state: stored, inverse: 1 - stored})
            results.add((scan, output))
    if results == {(0, 0), (1, 1)}:
        return 0
    if results == {(0, 1), (1, 0)}:
        return 1
    raise Stop(NOT_RUN, "a scan flop does not shift SI with SE high")


def trace_chains(ports, instances, assigns, library):
    drivers = {}
    for inst in instances:
        cell = library.get(inst["cell"])
        if cell is None:
            continue
        for pin, nets in inst["pins"].items():
            if pin in cell["pins"] and cell["pins"][pin]["direction"] == "output" and len(nets) == 1:
                if nets[0] in drivers:
                    raise Stop(CHAIN_FAULT, f"net {nets[0]} has two drivers")
                drivers[nets[0]] = (inst, pin)
    for left, right in assigns:
        drivers[left] = ("assign", right)

    def is_scan_flop(inst):
        cell = library.get(inst["cell"])
        return cell is not None and cell["ff"] is not None and "SI" in cell["pins"]

    def only_input(inst, cell):
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        if len(inputs) != 1:
            return None
        outputs = [info["function"] for info in cell["pins"].values() if info["direction"] == "output"]
        if len(outputs) != 1 or not outputs[0]:
            return None
        function = parse_function(outputs[0])
        if function == ("var", inputs[0]):
            return inputs[0], 0
        if function == ("not", ("var", inputs[0])):
            return inputs[0], 1
        return None

    def reaches_port(net, port, depth=0):
        while depth < 64:
            if net == port:
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "assign":
                net = driver[1]
            else:
                inst, _ = driver
                step = only_input(inst, library[inst["cell"]])
                if step is None:
                    return False
                net = inst["pins"].get(step[0], [None])[0]
            depth += 1
        return False

    chains = []
    owner = {}
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        start = f"scan_in[{index}]"
        flops, inversion, steps = [], 0, 0
        while net != start:
            steps += 1
            if steps > 200000:
                raise Stop(CHAIN_FAULT, f"chain {index} does not end")
            if steps > 1 and (net in ports or net.split("[")[0] in ports):
                raise Stop(CHAIN_FAULT, f"chain {index} reaches port {net} instead of {start}")
            driver = drivers.get(net)
            if driver is None:
                raise Stop(CHAIN_FAULT, f"chain {index}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            inst, pin = driver
            cell = library[inst["cell"]]
            if is_scan_flop(inst):
                if inst["name"] in owner:
                    raise Stop(CHAIN_FAULT, f"flop {inst['name']} sits on chains {owner[inst['name']]} and {index}")
                owner[inst["name"]] = index
                flops.append(inst["name"])
                inversion ^= shift_inversion(cell)
                net = inst["pins"].get("SI", [None])[0]
                if net is None:
                    raise Stop(CHAIN_FAULT, f"{inst['name']} has SI open")
                continue
            step = only_input(inst, cell)
            if step is not None:
                net = inst["pins"].get(step[0], [None])[0]
                inversion ^= step[1]
                continue
            if index in CLAMP_CHAINS and inst["name"].startswith("\\u_iso/") and len(cell["pins"]) == 3:
                enables = [p for p, i in cell["pins"].items() if i["direction"] == "input"
                           and reaches_port(inst["pins"][p][0], "pwr_iso_en")]
                data = [p for p, i in cell["pins"].items() if i["direction"] == "input" and p not in enables]
                if len(enables) == 1 and len(data) == 1:
                    net = inst["pins"][data[0]][0]
                    continue
            raise Stop(CHAIN_FAULT, f"chain {index} runs into {inst['name']} ({inst['cell']}), which is no scan flop, buffer or clamp")
        if not flops:
            raise Stop(CHAIN_FAULT, f"chain {index} holds no flop")
        chains.append({"flops": flops[::-1], "invert": inversion})

    scan_flops = [inst["name"] for inst in instances if is_scan_flop(inst)]
    off_chain = [name for name in scan_flops if name not in owner]
    plain = [inst["name"] for inst in instances
             if library.get(inst["cell"]) and library[inst["cell"]]["ff"] and not is_scan_flop(inst)]
    if plain:
        raise Stop(CHAIN_FAULT, f"{len(plain)} flops without scan, first {plain[0]}")
    if off_chain:
        raise Stop(CHAIN_FAULT, f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, first {off_chain[0]}")
    return chains, len(scan_flops)


# FAULTS
def break_chain(text, instances, chains, kind):
    by_name = {inst["name"]: inst for inst in instances}
    chain = max(range(CHAINS), key=lambda index: len(chains[index]["flops"]))
    flops = chains[chain]["flops"]
    middle = len(flops) // 2
    first, second = by_name[flops[middle]], by_name[flops[middle + 5]]
    edits = []
    if kind == "swap":
        edits.append((first, "SI", second["pins"]["SI"][0]))
        edits.append((second, "SI", first["pins"]["SI"][0]))
    elif kind == "drop":
        following = by_name[flops[middle + 1]]
        edits.append((following, "SI", first["pins"]["SI"][0]))
        edits.append((first, "SI", "1'b0"))
    elif kind == "hold":
        edits.append((first, "SE", "1'b0"))
    for inst, pin, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        start, end = inst["span"]
        statement = text[start:end]
        written = net + " " if net.startswith("\\") and " [" not in net else net
        changed, count = re.subn(r"(\.%s\s*\()\s*(?:\\\S+\s|[^()\s]+)\s*(\))" % pin,
                                 lambda match: match.group(1) + written + match.group(2), statement)
        if count != 1:
            raise Stop(NOT_RUN, f"could not rewrite {inst['name']}.{pin}")
        text = text[:start] + changed + text[end:]
    where = {"swap": f"SI of flops {middle} and {middle + 5} swapped",
             "drop": f"flop {middle} left out",
             "hold": f"SE of flop {middle} tied low"}[kind]
    return text, f"chain {chain}, {where} ({first['name']})"


# SIMULATION
def simulate(args, work, netlist, models, macros, chains):
    chain_file = os.path.join(work, "chains.hex")
    with open(chain_file, "w") as handle:
        for chain in chains:
            handle.write(f"{len(chain['flops']) | (chain['invert'] << 20):08x}\n")
    bench = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
    sources = [models] + sorted(set(macros.values())) + [netlist, bench]
    plusargs = [f"+chains={chain_file}", f"+seed={args.seed}"]
    if args.cycles:
        plusargs.append(f"+cycles={args.cycles}")
    log = os.path.join(work, "sim.log")

    # Icarus: Verilator needed over 45 minutes to compile the 85,000-cell
    # netlist, against 12 s here
    tool = shutil.which("iverilog")
    if tool is None or shutil.which("vvp") is None:
        raise Stop(NOT_RUN, "iverilog or vvp is not installed")
    image = os.path.join(work, "scan_shift.vvp")
    build = [tool, "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources
    run = [shutil.which("vvp"), "-n", image] + plusargs

    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as handle:
        try:
            result = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Stop(NOT_RUN, f"iverilog timed out after {args.timeout} s")
    if result.returncode != 0:
        raise Stop(NOT_RUN, f"iverilog failed, see {work}/build.log")
    built = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Stop(NOT_RUN, f"simulation timed out after {args.timeout} s")
    finished = time.time()
    with open(log) as handle:
        lines = handle.read().splitlines()
    print(f"icarus: build {built - started:.0f} s, run {finished - built:.0f} s")
    for line in lines:
        if line.startswith(("mismatch", "chain ")):
            print("  " + line)
    verdicts = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if result.returncode != 0 or len(verdicts) != 1:
        raise Stop(NOT_RUN, f"simulation ended without a verdict (exit {result.returncode}), see {log}")
    if verdicts[0].startswith("SCAN FAIL"):
        raise Stop(SHIFT_FAULT, verdicts[0])
    print(verdicts[0])


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a nuthatch_mad netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for models, bench build and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=0, help="shift cycles, default longest chain + 256")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--break-chain", choices=("swap", "drop", "hold"),
                        help="write a copy of the netlist with one chain broken to --output and stop")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise Stop(NOT_RUN, f"no netlist {args.netlist}")
        os.makedirs(args.work, exist_ok=True)
        started = time.time()
        text, ports, buses, instances, assigns, wires = read_netlist(args.netlist)
        for port in ("scan_in", "scan_out"):
            if buses.get(port) != (15, 0):
                raise Stop(CHAIN_FAULT, f"{port} is not a 16-bit port")
        used, library, macros = describe_cells(instances)
        chains, flop_count = trace_chains(ports, instances, assigns, library)
        print(f"netlist {args.netlist}: {len(instances)} instances, {flop_count} scan flops, "
              f"read and traced in {time.time() - started:.0f} s")
        print("chain lengths: " + " ".join(str(len(chain["flops"])) for chain in chains))
        print("inverting chains: " + " ".join(str(i) for i, chain in enumerate(chains) if chain["invert"]))

        if args.break_chain:
            if not args.output:
                raise Stop(NOT_RUN, "--break-chain needs --output")
            broken, description = break_chain(text, instances, chains, args.break_chain)
            with open(args.output, "w") as handle:
                handle.write(broken)
            print(f"wrote {args.output}: {description}")
            return PASS

        models = os.path.join(args.work, "cells.v")
        write_models(models, used, library)
        netlist, renamed = simulation_copy(args.netlist, text, instances, wires, args.work)
        if renamed:
            print(f"{renamed} instances share their name with a net and are renamed in {netlist}")
        simulate(args, args.work, netlist, models, macros, chains)
        return PASS
    except Stop as stop:
        label = {CHAIN_FAULT: "CHAIN FAULT", SHIFT_FAULT: "SHIFT FAULT", NOT_RUN: "NOT RUN"}[stop.code]
        print(f"{label}: {stop}")
        return stop.code
    # A crash must not pass for a chain or shift fault in the fault runs
    except Exception as error:
        print(f"NOT RUN: {type(error).__name__}: {error}")
        return NOT_RUN


if __name__ == "__main__":
    sys.exit(main())
