#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from array import array
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TB_DIR = ROOT / "tb" / "netlist"
MACRO_MODELS = {
    "fakeram_256x128": ROOT / "tb" / "models" / "fakeram_256x128.v",
    "fakeram_256x64": ROOT / "tb" / "models" / "fakeram_256x64.v",
}
MSG_PREFIX = "u_msg/"
RESET_ROOT = re.compile(r"u_core_rst\.stage\[1\]")
READY_REGISTER = re.compile(r"u_ingress\.open(\$|$)")
DEFAULT_CLAMP = "u_iso/u_clamp_res_valid_0"
FLOP_DELAY_NS = 0.010

RUNS = {
    "fourstate": {"top": "netsim_fourstate_tb", "file": "netsim_fourstate_tb.sv", "defines": []},
    "powerdown": {"top": "netsim_powerdown_tb", "file": "netsim_powerdown_tb.sv",
                  "defines": ["NETSIM_RANDOM_INIT", "NETSIM_MSG_OFF"]},
    "control": {"top": "netsim_powerdown_tb", "file": "netsim_powerdown_tb.sv",
                "defines": ["NETSIM_RANDOM_INIT"]},
}


class RunError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def net_name(token):
    # A name escaped without need is the same net as the plain name.
    if token.startswith("\\") and PLAIN.match(token[1:]):
        return token[1:]
    return token


def bare(name):
    return name[1:] if name.startswith("\\") else name


def verilog_ref(name):
    if name.startswith("\\"):
        return name + " "
    return name


class Instance:
    __slots__ = ("cell", "name", "token", "pins", "raw", "start", "end")

    def __init__(self, cell, token, start):
        self.cell = cell
        self.name = net_name(token)
        self.token = token
        self.pins = {}
        self.raw = {}
        self.start = start
        self.end = start


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.wires = set()
        self.module = None
        self.end_position = None
        self._parse()

    def _parse(self):
        words = []
        starts = array("q")
        for match in TOKEN.finditer(self.text):
            word = match.group()
            if word.startswith("//") or word.startswith("/*"):
                continue
            words.append(word)
            starts.append(match.start())
        self.words = words
        self.starts = starts
        position = 0
        count = len(words)

        def expect(index, word):
            if index >= count or words[index] != word:
                found = words[index] if index < count else "end of file"
                raise RunError(f"netlist {self.path}: expected '{word}', found '{found}' at token {index}")
            return index + 1

        modules = 0
        while position < count:
            word = words[position]
            if word == "(" and position + 1 < count and words[position + 1] == "*":
                while position < count and not (words[position] == "*" and words[position + 1] == ")"):
                    position += 1
                position += 2
                continue
            if word == "module":
                modules += 1
                if modules > 1:
                    raise RunError(f"netlist {self.path}: more than one module, only a flat netlist is handled")
                self.module = words[position + 1]
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout"):
                position = self._parse_ports(position)
            elif word in ("wire", "supply0", "supply1", "tri"):
                position += 1
                while words[position] != ";":
                    if words[position] == "[":
                        position += 5
                        continue
                    if words[position] != ",":
                        self.wires.add(net_name(words[position]))
                    position += 1
                position += 1
            elif word == "assign":
                lhs, position = self._parse_expression(position + 1)
                position = expect(position, "=")
                rhs, position = self._parse_expression(position)
                position = expect(position, ";")
                self.assigns.append((lhs, rhs))
            elif word == "endmodule":
                self.end_position = starts[position]
                position += 1
            else:
                position = self._parse_instance(position, expect)
        if self.module is None or self.end_position is None:
            raise RunError(f"netlist {self.path}: no complete module found")

    def _parse_ports(self, position):
        words = self.words
        direction = words[position]
        position += 1
        msb = lsb = None
        if words[position] in ("wire", "reg"):
            position += 1
        if words[position] == "[":
            msb, lsb = int(words[position + 1]), int(words[position + 3])
            position += 5
        while words[position] != ";":
            if words[position] != ",":
                self.ports[net_name(words[position])] = (direction, msb, lsb)
            position += 1
        return position + 1

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _parse_expression(self, position):
        words = self.words
        word = words[position]
        if word == "{":
            bits = []
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                inner, position = self._parse_expression(position)
                bits.extend(inner)
            return bits, position + 1
        if "'" in word:
            return [word], position + 1
        if word == ")":
            return [], position
        name = net_name(word)
        if position + 1 < len(words) and words[position + 1] == "[":
            return [f"{name}[{words[position + 2]}]"], position + 4
        if name in self.ports and self.ports[name][1] is not None:
            return self.port_bits(name), position + 1
        return [name], position + 1

    def _parse_instance(self, position, expect):
        words = self.words
        instance = Instance(words[position], words[position + 1], self.starts[position])
        position += 2
        position = expect(position, "(")
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            position = expect(position, ".")
            pin = words[position]
            position = expect(position + 1, "(")
            first = position
            bits, position = self._parse_expression(position)
            instance.pins[pin] = bits
            if position == first + 1:
                instance.raw[pin] = words[first]
            position = expect(position, ")")
        position = expect(position + 1, ";")
        instance.end = self.starts[position - 1] + 1
        self.instances.append(instance)
        return position

    def find(self, name):
        for instance in self.instances:
            if bare(instance.name) == name:
                return instance
        return None


# CELL MODELS
def flow_home():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = Path(home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not library.is_dir():
        raise RunError(f"kit Liberty folder {library} not found (set FLOW_HOME)")
    return library


def read_liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_index(cells):
    library = flow_home()
    families = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
    files = [path for path in sorted(library.glob("asap7sc7p5t_*_TT_*.lib*"))
             if path.name.split("_")[1] in families and "_SRAM_" not in path.name]
    where = {}
    clock_gates = set()
    for path in files:
        text = read_liberty_text(path)
        marks = [(match.group(1), match.start()) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        for number, (name, start) in enumerate(marks):
            if name not in cells or name in where:
                continue
            where[name] = path
            stop = marks[number + 1][1] if number + 1 < len(marks) else len(text)
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", text[start:stop]):
                clock_gates.add(name)
    return where, clock_gates


ICG_TEMPLATE = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
"""

GATE_FORMS = {
    "$_NOT_": "~{A}",
    "$_BUF_": "{A}",
    "$_AND_": "({A} & {B})",
    "$_OR_": "({A} | {B})",
    "$_XOR_": "({A} ^ {B})",
    "$_NAND_": "~({A} & {B})",
    "$_NOR_": "~({A} | {B})",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "({A} & ~{B})",
    "$_ORNOT_": "({A} | ~{B})",
    "$_MUX_": "({S} ? {B} : {A})",
}


def module_from_json(name, module):
    # Each output becomes one expression over the input pins, so that a cell
    # costs Icarus no more nets than its logic needs.
    ports = module["ports"]
    for port, info in ports.items():
        if len(info["bits"]) != 1:
            raise RunError(f"cell {name}: port {port} is not one bit wide")
    sources = {info["bits"][0]: port for port, info in ports.items() if info["direction"] == "input"}
    gates = {}
    flops = []
    for cell in module["cells"].values():
        kind = cell["type"]
        pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
        if kind in GATE_FORMS:
            gates[pins["Y"]] = (kind, pins)
        elif kind in ("$_DFF_P_", "$_DFF_N_"):
            flops.append((kind, pins))
        else:
            raise RunError(f"cell {name}: no model for the Liberty primitive {kind}")
    states = {pins["Q"]: f"state{number}" for number, (_, pins) in enumerate(flops)}

    def expression(bit, depth=0):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'bx"
        if bit in sources:
            return sources[bit]
        if bit in states:
            return states[bit]
        if bit not in gates or depth > 64:
            raise RunError(f"cell {name}: bit {bit} has no driver")
        kind, pins = gates[bit]
        return GATE_FORMS[kind].format(**{pin: expression(value, depth + 1)
                                          for pin, value in pins.items() if pin != "Y"})

    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {info['direction']} {port};" for port, info in ports.items()]
    for number, (kind, pins) in enumerate(flops):
        edge = "posedge" if kind == "$_DFF_P_" else "negedge"
        lines += [f"  reg state{number};",
                  "`ifdef NETSIM_RANDOM_INIT",
                  f"  initial state{number} = $random;",
                  "`endif",
                  f"  always @({edge} {expression(pins['C'])})",
                  f"    state{number} <= #(`NETSIM_FLOP_DELAY) {expression(pins['D'])};"]
    for port, info in ports.items():
        if info["direction"] == "output":
            lines.append(f"  assign {port} = {expression(info['bits'][0])};")
    lines.append("endmodule\n")
    return "\n".join(lines), len(flops)


def is_helper(module):
    # Buffers, inverters and ties, which the layout flow moves across the fence
    inputs = [info["bits"][0] for info in module["ports"].values() if info["direction"] == "input"]
    outputs = [info["bits"][0] for info in module["ports"].values() if info["direction"] == "output"]
    cells = list(module["cells"].values())
    if len(outputs) != 1:
        return False
    if not inputs:
        return outputs[0] in ("0", "1") and not cells
    if len(inputs) != 1:
        return False
    if not cells:
        return outputs[0] == inputs[0]
    return (len(cells) == 1 and cells[0]["type"] == "$_NOT_"
            and cells[0]["connections"]["A"] == [inputs[0]] and cells[0]["connections"]["Y"] == [outputs[0]])


def build_cell_models(cells, work):
    kit_cells = {cell for cell in cells if cell not in MACRO_MODELS}
    where, clock_gates = liberty_index(kit_cells)
    missing = sorted(kit_cells - set(where))
    if missing:
        raise RunError(f"no Liberty cell found for: {' '.join(missing)}")
    libraries = sorted({str(where[cell]) for cell in kit_cells if cell not in clock_gates})
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"read_verilog -lib {MACRO_MODELS[macro]}" for macro in MACRO_MODELS]
    script += ["opt_clean -purge", f"write_json {work / 'cells.json'}"]
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "cells_yosys.log"), "-s", str(work / "cells.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RunError(f"yosys could not read the kit Liberty: {result.stderr.strip()[-400:]}")
    modules = json.loads((work / "cells.json").read_text())["modules"]

    directions = {}
    flop_cells = {}
    helpers = set()
    text = ["// Generated by scripts/netsim.py from the kit Liberty; not for editing.",
            "`timescale 1ns/1ps",
            "`ifndef NETSIM_FLOP_DELAY",
            f"`define NETSIM_FLOP_DELAY {FLOP_DELAY_NS}",
            "`endif", ""]
    for cell in sorted(kit_cells):
        if cell in clock_gates:
            directions[cell] = {"GCLK": "output", "CLK": "input", "ENA": "input", "SE": "input"}
            text.append(ICG_TEMPLATE.format(name=cell))
            continue
        if cell not in modules:
            raise RunError(f"yosys gave no model for {cell}")
        body, flops = module_from_json(cell, modules[cell])
        if flops:
            flop_cells[cell] = flops
        if is_helper(modules[cell]):
            helpers.add(cell)
        directions[cell] = {port: info["direction"] for port, info in modules[cell]["ports"].items()}
        text.append(body)
    for macro in MACRO_MODELS:
        if macro in cells:
            directions[macro] = {port: info["direction"] for port, info in modules[macro]["ports"].items()}
    (work / "cells.v").write_text("\n".join(text))
    return directions, flop_cells, clock_gates, helpers


# NETLIST EDITS
def driver_map(netlist, directions):
    drivers = {}
    loads = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            direction = directions[instance.cell].get(pin)
            if direction is None:
                raise RunError(f"instance {instance.name}: cell {instance.cell} has no pin {pin}")
            for bit in bits:
                if "'" in bit:
                    continue
                if direction == "output":
                    drivers[bit] = (instance, pin)
                else:
                    loads.setdefault(bit, []).append((instance, pin))
    return drivers, loads


def msg_members(netlist, directions, helpers, drivers, loads):
    # VDD_MSG cells by the rule of the layout flow. The logic of u_msg seeds the
    # domain, and a buffer, inverter or tie joins it when its driver is in it or
    # all its loads are, until nothing changes. Repair and placement buffers carry
    # no u_msg name, so the name alone would leave them out.
    inside = {id(instance) for instance in netlist.instances
              if bare(instance.name).startswith(MSG_PREFIX) and instance.cell not in helpers}
    candidates = [instance for instance in netlist.instances if instance.cell in helpers]
    ports = {bit for name in netlist.ports for bit in netlist.port_bits(name)}
    assigned = {bit for rhs_bits in (rhs for _, rhs in netlist.assigns) for bit in rhs_bits}
    changed = True
    while changed:
        changed = False
        for instance in candidates:
            if id(instance) in inside:
                continue
            driver_in = False
            load_count = 0
            loads_in = 0
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if "'" in bit:
                        continue
                    if directions[instance.cell][pin] == "input":
                        driver = drivers.get(bit)
                        driver_in |= driver is not None and id(driver[0]) in inside
                    else:
                        load_count += (bit in ports) + (bit in assigned)
                        for load, _ in loads.get(bit, []):
                            load_count += 1
                            loads_in += id(load) in inside
            if driver_in or (load_count > 0 and load_count == loads_in):
                inside.add(id(instance))
                changed = True
    return inside


def pin_pattern(pin, raw):
    return re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*" + re.escape(raw) + r"\s*\)")


def bypass_clamp(netlist, name, edits, appends, notes):
    clamp = netlist.find(name)
    if clamp is None:
        raise RunError(f"fault: clamp {name} is not in the netlist")
    if "A" not in clamp.raw or "Y" not in clamp.raw:
        raise RunError(f"fault: clamp {name} has no plain A and Y connections")
    edits.append((clamp, pin_pattern("Y", clamp.raw["Y"]), ".Y()"))
    appends.append(f" assign {verilog_ref(clamp.pins['Y'][0])} = {verilog_ref(clamp.pins['A'][0])};\n")
    notes.append(f"fault: clamp {name} bypassed, {clamp.pins['Y'][0]} driven from {clamp.pins['A'][0]}")


def cut_ready_reset(netlist, directions, flop_cells, edits, notes):
    drivers, loads = driver_map(netlist, directions)
    root = next((inst for inst in netlist.instances if RESET_ROOT.search(inst.name) and inst.cell in flop_cells), None)
    target = next((inst for inst in netlist.instances if READY_REGISTER.search(inst.name) and inst.cell in flop_cells), None)
    if root is None or target is None:
        raise RunError("fault: the core reset register or the ingress open register is not in the netlist")

    # Reset tree through buffers and inverters, with the level of each net while the reset acts
    def single_path(cell):
        ports = directions[cell]
        inputs = [pin for pin, direction in ports.items() if direction == "input"]
        outputs = [pin for pin, direction in ports.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or cell in flop_cells:
            return None
        if cell.startswith(("BUF", "HB")):
            return (inputs[0], outputs[0], False)
        if cell.startswith("INV"):
            return (inputs[0], outputs[0], True)
        return None

    active = {}
    output_pin = [pin for pin, direction in directions[root.cell].items() if direction == "output"][0]
    inverted_output = output_pin.endswith("N")
    frontier = [(root.pins[output_pin][0], 0 if inverted_output else 1)]
    while frontier:
        net, level = frontier.pop()
        if net in active:
            continue
        active[net] = level
        for instance, pin in loads.get(net, []):
            path = single_path(instance.cell)
            if path and path[0] == pin:
                frontier.append((instance.pins[path[1]][0], level ^ 1 if path[2] else level))

    # Nearest reset pin in the data cone of the register
    layer = [target.pins["D"][0]]
    seen = set(layer)
    for depth in range(8):
        following = []
        for net in layer:
            if net not in drivers:
                continue
            instance, _ = drivers[net]
            if instance.cell in flop_cells or instance.cell in MACRO_MODELS:
                continue
            for pin, bits in instance.pins.items():
                if directions[instance.cell][pin] != "input":
                    continue
                bit = bits[0]
                if bit in active:
                    if pin not in instance.raw:
                        raise RunError(f"fault: pin {instance.name}/{pin} has no plain connection")
                    inactive = "1'b1" if active[bit] == 0 else "1'b0"
                    edits.append((instance, pin_pattern(pin, instance.raw[pin]), f".{pin}({inactive})"))
                    notes.append(f"fault: reset of {target.name} cut at {instance.name}/{pin} "
                                 f"({bit} tied to {inactive}, depth {depth + 1})")
                    return
                if bit not in seen:
                    seen.add(bit)
                    following.append(bit)
        layer = following
    raise RunError(f"fault: no reset pin found in the data cone of {target.name}")


def rename_clashes(netlist, edits, notes):
    # An instance may share its name with a net (the scan enable inverters do),
    # which Verilog forbids, so such instances get a suffix here.
    taken = netlist.wires | set(netlist.ports)
    renamed = 0
    for instance in netlist.instances:
        if instance.name not in taken:
            continue
        token = instance.token
        new_token = token + "_cell" if not token.startswith("\\") else token + "_cell "
        pattern = re.compile(r"^(\S+\s+)" + re.escape(token) + r"(?=[\s(])")
        edits.append((instance, pattern, lambda match, new=new_token: match.group(1) + new))
        instance.name = net_name(new_token.strip())
        renamed += 1
    if renamed:
        notes.append(f"{renamed} instances share their name with a net and were renamed with the suffix _cell")


def write_netlist(netlist, path, edits, appends):
    text = netlist.text
    pieces = []
    position = 0
    replaced = {}
    for instance, pattern, replacement in sorted(edits, key=lambda edit: edit[0].start):
        statement = replaced[instance.start][1] if instance.start in replaced else text[instance.start:instance.end]
        new, count = pattern.subn(replacement, statement, count=1)
        if count != 1:
            raise RunError(f"could not edit {instance.name} in the netlist copy")
        replaced[instance.start] = (instance.end, new)
    for start in sorted(replaced):
        end, new = replaced[start]
        pieces.append(text[position:start])
        pieces.append(new)
        position = end
    pieces.append(text[position:netlist.end_position])
    pieces.extend(appends)
    pieces.append(text[netlist.end_position:])
    out = "".join(pieces)
    # Macros go through wrappers that delay read data past the clock edge
    for macro in MACRO_MODELS:
        out = re.sub(r"(?m)^(\s*)" + macro + r"(\s)", r"\1netsim_" + macro + r"\2", out)
    path.write_text(out)


# GENERATED INCLUDES
HEADER = "// Generated by scripts/netsim.py for one netlist; not for editing."


def unknown_count(name, references):
    lines = [f"function automatic int {name}();",
             "  logic [127:0] value;",
             "  bit   [127:0] known;",
             "  int           count;",
             "  count = 0;"]
    for start in range(0, len(references), 128):
        lines += [f"  value = {{{', '.join(references[start:start + 128])}}};",
                  "  known = value | ~value;",
                  "  count += $countones(~known);"]
    return lines + ["  return count;", "endfunction", ""]


def unknown_listing(name, entries):
    lines = [f"task automatic {name}(input string tag, input int limit, output int found);", "  found = 0;"]
    for label, reference in entries:
        printable = label.replace("\\", "\\\\")
        lines.append(f"  if ({reference} !== 1'b0 && {reference} !== 1'b1) begin "
                     f"found++; if (found <= limit) $display(\"%s {printable}\", tag); end")
    return lines + ["endtask", ""]


def write_includes(netlist, directions, flop_cells, drivers, members, work):
    aon = []
    msg = []
    for instance in netlist.instances:
        if instance.cell not in flop_cells:
            continue
        outputs = [pin for pin, direction in directions[instance.cell].items() if direction == "output"]
        reference = f"dut.{verilog_ref(instance.name)}.{outputs[0]}"
        entry = (instance.name, reference, flop_cells[instance.cell])
        (msg if id(instance) in members else aon).append(entry)
    forced = sorted(net for net, (instance, _) in drivers.items() if id(instance) in members)
    if not aon:
        raise RunError("no flop found in the netlist")

    # FLOPS, BOTH BENCHES
    lines = [HEADER,
             f"localparam int NETSIM_AON_FLOPS = {len(aon)};",
             f"localparam int NETSIM_MSG_FLOPS = {len(msg)};",
             f"localparam int NETSIM_FORCED_NETS = {len(forced)};", ""]
    lines += unknown_count("netsim_aon_unknown", [reference for _, reference, _ in aon])
    lines += unknown_listing("netsim_list_aon_unknown", [(name, reference) for name, reference, _ in aon])
    lines += unknown_listing("netsim_list_msg_unknown", [(name, reference) for name, reference, _ in msg])
    (work / "netsim_flops.svh").write_text("\n".join(lines))

    # FENCE, POWER-DOWN BENCH
    # Every net driven outside the fence, but for macro read data (unknown while
    # idle in the model) and tie cells
    fence = sorted(net for net, (instance, _) in drivers.items()
                   if id(instance) not in members and instance.cell not in MACRO_MODELS
                   and not instance.cell.startswith("TIE"))
    lines = [HEADER, f"localparam int NETSIM_FENCE_NETS = {len(fence)};", ""]
    lines += unknown_count("netsim_fence_unknown", [f"dut.{verilog_ref(net)}" for net in fence])
    lines += unknown_listing("netsim_list_fence_unknown", [(net, f"dut.{verilog_ref(net)}") for net in fence])
    lines += ["task automatic netsim_aon_settle(output int settled);", "  settled = 0;"]
    for name, reference, states in aon:
        path = reference.rsplit(".", 1)[0]
        deposit = " ".join(f"{path}.state{number} = $random;" for number in range(states))
        lines.append(f"  if ({reference} !== 1'b0 && {reference} !== 1'b1) begin {deposit} settled++; end")
    lines += ["endtask", "",
              "task automatic netsim_aon_memory_unknown(output int words);", "  words = 0;"]
    for instance in netlist.instances:
        if instance.cell in MACRO_MODELS and id(instance) not in members:
            reference = f"dut.{verilog_ref(instance.name)}.core.mem"
            lines.append(f"  for (int i = 0; i < 256; i++) if (^{reference}[i] === 1'bx) words++;")
    lines += ["endtask", ""]
    (work / "netsim_fence.svh").write_text("\n".join(lines))

    lines = [HEADER, "initial begin"]
    lines += [f"  force dut.{verilog_ref(net)} = 1'bx;" for net in forced]
    lines += ["end", ""]
    (work / "netsim_forces.svh").write_text("\n".join(lines))
    return len(aon), len(msg), len(forced)


# RUN
def summarise(log_lines):
    units = {}
    for line in log_lines:
        if line.startswith("XFLOP "):
            name = bare(line.split()[-1])
            unit = re.split(r"[./]", name, maxsplit=1)[0] if not name.startswith("_") else "(unnamed)"
            units[unit] = units.get(unit, 0) + 1
    return units


def run(args):
    started = time.time()
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("result.txt", "sim.log", "sim.vvp"):
        (work / stale).unlink(missing_ok=True)
    netlist_path = Path(args.netlist).resolve()
    if not netlist_path.is_file():
        raise RunError(f"netlist {netlist_path} not found")
    setup = RUNS[args.run]

    netlist = Netlist(netlist_path)
    if netlist.module != "nuthatch_mad":
        raise RunError(f"netlist top is {netlist.module}, expected nuthatch_mad")
    cells = {instance.cell for instance in netlist.instances}
    directions, flop_cells, clock_gates, helpers = build_cell_models(cells, work)
    drivers, loads = driver_map(netlist, directions)
    members = msg_members(netlist, directions, helpers, drivers, loads)
    named = sum(bare(instance.name).startswith(MSG_PREFIX) for instance in netlist.instances)
    joined = sum(id(instance) in members and not bare(instance.name).startswith(MSG_PREFIX)
                 for instance in netlist.instances)
    left = sum(id(instance) not in members and bare(instance.name).startswith(MSG_PREFIX)
               for instance in netlist.instances)

    edits, appends, notes = [], [], []
    rename_clashes(netlist, edits, notes)
    if args.fault == "bypass-clamp":
        bypass_clamp(netlist, args.clamp, edits, appends, notes)
    elif args.fault == "cut-ready-reset":
        cut_ready_reset(netlist, directions, flop_cells, edits, notes)
    write_netlist(netlist, work / "netlist.v", edits, appends)
    aon_count, msg_count, forced_count = write_includes(netlist, directions, flop_cells, drivers, members, work)
    prepared = time.time()

    defines = list(setup["defines"])
    plusargs = [f"+case_dir={ROOT / 'tests' / 'cases' / args.case}/", f"+cycle_limit={args.cycle_limit}"]
    if args.stop_at_fail:
        plusargs.append("+stop_at_fail")
    if args.no_settle:
        plusargs.append("+no_settle")
    command = ["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", setup["top"], "-I", str(work), "-I", str(TB_DIR)]
    command += [f"-D{define}" for define in defines]
    command += [str(TB_DIR / "netsim_macros.v"), str(work / "cells.v"),
                *[str(path) for path in MACRO_MODELS.values()],
                str(work / "netlist.v"), str(TB_DIR / setup["file"])]
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise RunError(f"iverilog failed, see {work / 'compile.log'}")
    compiled = time.time()

    with open(work / "sim.log", "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", str(work / "sim.vvp"), *plusargs], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise RunError(f"simulation timed out after {args.timeout} s")
    finished = time.time()
    lines = (work / "sim.log").read_text().splitlines()

    failures = [line for line in lines if line.startswith("NETSIM FAIL")]
    verdicts = [line for line in lines if line in ("NETSIM PASS", "NETSIM FAIL")]
    figures = [line for line in lines if line.startswith("NETSIM FIGURE")]
    report = [f"run {args.run} on {netlist_path}",
              f"case {args.case}" if args.run != "fourstate" else "case: none (reset and register port only)",
              *notes,
              f"VDD_MSG cells: {len(members)} ({named} named under u_msg, {joined} buffers, inverters or ties "
              f"joined by the fence rule, {left} named under u_msg left outside by it)",
              f"cells {len(netlist.instances)}, always-on flops {aon_count}, VDD_MSG flops {msg_count}, "
              f"nets forced unknown {forced_count if 'NETSIM_MSG_OFF' in defines else 0}, "
              f"clock gates modelled from the project template: {' '.join(sorted(clock_gates)) or 'none'}",
              f"time: prepare {prepared - started:.0f} s, compile {compiled - prepared:.0f} s, "
              f"simulate {finished - compiled:.0f} s",
              *figures]
    units = summarise(lines)
    if units:
        report.append("flops unknown at the end, by unit: " +
                      ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    report += failures[:40]
    if result.returncode != 0:
        report.append(f"vvp exit status {result.returncode}")
    if not verdicts:
        report.append("no verdict line in the simulation log")
    passed = result.returncode == 0 and verdicts == ["NETSIM PASS"] and not failures
    report.append(f"RESULT {'PASS' if passed else 'FAIL'} {args.run}")
    (work / "result.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Gate-level four-state and power-down simulations in Icarus.")
    parser.add_argument("run", choices=sorted(RUNS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", default="small")
    parser.add_argument("--fault", choices=["bypass-clamp", "cut-ready-reset"])
    parser.add_argument("--clamp", default=DEFAULT_CLAMP)
    parser.add_argument("--cycle-limit", type=int, default=120000)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--stop-at-fail", action="store_true")
    parser.add_argument("--no-settle", action="store_true",
                        help="keep the unknowns that flops hold at the end of reset (diagnosis only)")
    args = parser.parse_args()
    try:
        return run(args)
    except (RunError, OSError, subprocess.SubprocessError) as error:
        print(f"RESULT ERROR {args.run}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
