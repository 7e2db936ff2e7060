#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

# numpy's own thread pool would take every core of the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
SET_RC = KIT / "setRC.tcl"
FINAL_RC = ROOT / "flow" / "final.tcl"
SS_LIB = KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# pdngen's default via arrays below M6, as found in the placed database
RAIL_STACK = {"V2": 3, "V3": 2, "V4": 2}
M5_M6_CUTS = 2
MACRO_CUTS = 2
CUT_MARGIN = 1.0        # core straps stop this far short of the fence
POWER_NETS = ("VDD", "VDD_MSG")
GROUND = "VSS"


class ModelError(Exception):
    pass


# SETTINGS
def read_make(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
        if match and match[1] not in values:
            values[match[1]] = match[3]
    return values


def numbers(text, count, name):
    words = text.split()
    if len(words) != count:
        raise ModelError(f"{name} must hold {count} numbers, not '{text}'")
    return [float(word) for word in words]


@dataclass
class Stripe:
    layer: str
    width: float
    spacing: float = 0.0
    pitch: float = 0.0
    offsets: list = field(default_factory=list)
    followpins: bool = False
    nets: tuple = ()
    grids: tuple = ()
    reverse: bool = False


def tcl_options(line):
    words = shlex.split(line.replace("{", '"').replace("}", '"'))
    options, key = {}, None
    for word in words[1:]:
        if word.startswith("-") and not re.match(r"-[\d.]", word):
            key = word[1:]
            options[key] = True
        elif key:
            options[key] = word
            key = None
    return options


def m7_offsets(band, shifts, origin):
    band_offset, band_width, period = band
    offsets = []
    for shift in shifts:
        x = band_offset + band_width + shift - origin
        offsets.append(round((x - math.floor(x / period) * period) * 1000) / 1000)
    return offsets


def read_pdn(path, band, origins):
    text = Path(path).read_text()
    if not re.search(r"proc mad_grid \{", text):
        raise ModelError(f"{path}: no proc mad_grid")
    stripes, connects = [], {}
    shifts = []
    for line in text.splitlines():
        line = line.strip()
        loop = re.match(r"foreach offset \[mad_m7_offsets \$\w+ \{([^}]*)\}\]", line)
        if loop:
            shifts = [float(word) for word in loop[1].split()]
        try:
            read_pdn_line(line, stripes, connects, band, shifts, origins, path)
        except (ValueError, KeyError, IndexError) as error:
            raise ModelError(f"{path}: cannot read '{line}' ({error})")
    if not stripes:
        raise ModelError(f"{path}: no add_pdn_stripe")
    return stripes, connects


def read_pdn_line(line, stripes, connects, band, shifts, origins, path):
    if line.startswith("add_pdn_") and not line.startswith(("add_pdn_stripe", "add_pdn_connect")):
        raise ModelError(f"{path}: the model has no place for '{line}'")
    if line.startswith("add_pdn_stripe"):
        aligned = re.search(r"-offset \[mad_core_track \$\w+ ([\d.]+) ([\d.]+)\]", line)
        options = tcl_options(re.sub(r"\[.*?\]", "aligned", line))
        grid = options.get("grid")
        grids = tuple(origins) if grid == "$grid" else (grid,)
        if grid not in origins and grid != "$grid":
            raise ModelError(f"{path}: unknown grid {grid}")
        stripe = Stripe(options["layer"], float(options["width"]), followpins="followpins" in options,
                        grids=grids)
        if "nets" in options:
            stripe.nets = tuple(options["nets"].split())
        stripe.reverse = options.get("starts_with") == "POWER"
        if not stripe.followpins:
            stripe.spacing = float(options.get("spacing", 0))
            pitch = options["pitch"]
            stripe.pitch = band[2] if pitch == "$period" else float(pitch)
            offset = options["offset"]
            if offset == "$offset":
                if not shifts:
                    raise ModelError(f"{path}: {stripe.layer} takes its offset from the M7 band, but no shifts were found")
                stripe.offsets = {name: m7_offsets(band, shifts, origins[name][0]) for name in grids}
            elif aligned:
                # on the core grid's tracks: the offset is counted from the core's corner
                step = float(aligned[2])
                stripe.offsets = {}
                for name in grids:
                    y = origins["core_grid"][1] + float(aligned[1]) - origins[name][1]
                    stripe.offsets[name] = [round((y - math.floor(y / step) * step) * 1000) / 1000]
            else:
                stripe.offsets = {name: [float(offset)] for name in grids}
        stripes.append(stripe)
    elif line.startswith("add_pdn_connect"):
        options = tcl_options(line)
        low, high = options["layers"].split()
        pitch = options.get("cut_pitch")
        connects[(low, high)] = [float(word) for word in pitch.split()] if isinstance(pitch, str) else None


# KIT
def read_kit():
    # ohms a square and ohms a cut, from the kit and the flow
    lef = re.sub(r"#.*", "", TECH_LEF.read_text())
    layers = {}
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1\b", lef, re.M | re.S):
        kind = re.search(r"TYPE (\w+)", body)[1]
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        direction = re.search(r"DIRECTION (\w+)", body)
        layers[name] = {"type": kind, "width": float(width[1]) if width else None,
                        "direction": direction[1][0] if direction else None}
    rc = dict(re.findall(r"set_layer_rc -(?:layer|via) (\w+) -resistance ([\d.eE+-]+)", SET_RC.read_text()))
    # the kit has none for M8 and M9; the flow sets them from the extraction rules
    top = dict(re.findall(r"^set_layer_rc -layer (M[89]) -resistance ([\d.eE+-]+)", FINAL_RC.read_text(), re.M))
    if sorted(top) != ["M8", "M9"]:
        raise ModelError(f"{FINAL_RC} sets no resistance for M8 and M9")
    rc.update(top)
    sheet, cut = {}, {}
    for name, layer in layers.items():
        if layer["type"] == "ROUTING" and re.fullmatch(r"M\d", name):
            if name not in rc:
                raise ModelError(f"no resistance for {name} in {SET_RC} or {FINAL_RC}")
            # kohm per um at the layer's minimum width
            sheet[name] = float(rc[name]) * 1000 * layer["width"]
        elif layer["type"] == "CUT" and name in rc:
            cut[name] = float(rc[name]) * 1000
    for name in ("V7", "V8"):
        cut.setdefault(name, cut["V6"])
    cut_size = {name: float(re.search(r"WIDTH ([\d.]+)", body)[1])
                for name, body in re.findall(r"^LAYER (V\d)\s*\n(.*?)^END \1\b", lef, re.M | re.S)
                if re.search(r"WIDTH ([\d.]+)", body)}
    cut_size.setdefault("V6", 0.032)
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", SS_LIB.read_text())
    if not nominal:
        raise ModelError(f"{SS_LIB} states no nom_voltage")
    return layers, sheet, cut, cut_size, float(nominal[1])


def macro_pins(master):
    text = (KIT / "lef" / f"{master}.lef").read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = []
    for net in ("VDD", "VSS"):
        body = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        layer = None
        for line in body[1].splitlines():
            if m := re.match(r"\s*LAYER (\w+)", line):
                layer = m[1]
            elif (m := re.match(r"\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)) and layer == "M4":
                pins.append((net, *map(float, m.groups())))
    return pins, (float(size[1]), float(size[2]))


# PLACEMENT
DUMP_TCL = r"""
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(GRID_DUMP) w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row\t[$row getOrient]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set power ""
  set ground ""
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] eq "NULL"} continue
    if {$type eq "POWER"} { set power [[$iterm getNet] getName] }
    if {$type eq "GROUND"} { set ground [[$iterm getNet] getName] }
  }
  set box [$inst getBBox]
  puts $out "inst\t[$inst getName]\t[$master getType]\t[$master getName]\t$power\t$ground\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getOrient]"
}
set core [$block getCoreArea]
puts $out "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region\t[$region getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
puts $out "units\t$units"
close $out
"""


def placement(odb, work):
    dump = work / (Path(odb).stem + ".placement.tsv")
    if not dump.exists() or dump.stat().st_mtime < Path(odb).stat().st_mtime:
        script = work / "placement_dump.tcl"
        script.write_text(DUMP_TCL)
        env = dict(os.environ, GRID_ODB=str(Path(odb).resolve()), GRID_DUMP=str(dump))
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                             env=env, capture_output=True, text=True, timeout=1200)
        if run.returncode or not dump.exists():
            raise ModelError(f"openroad could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    rows, insts, units, boxes = [], [], None, {}
    for line in dump.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "core":
            boxes["core"] = tuple(map(int, words[1:5]))
        elif words[0] == "region":
            boxes[words[1]] = tuple(map(int, words[2:6]))
        elif words[0] == "row":
            rows.append((words[1], *map(int, words[2:6])))
        elif words[0] == "inst":
            insts.append(words[1:6] + [int(word) for word in words[6:10]] + [words[10]])
        elif words[0] == "units":
            units = int(words[1])
    if units is None or not rows or not insts or "core" not in boxes:
        raise ModelError(f"{dump} is incomplete")
    return rows, insts, units, boxes


# GEOMETRY
@dataclass
class Strap:
    net: str
    layer: str
    direction: str      # H or V
    position: float     # centre across the strap
    low: float          # extent along it
    high: float
    width: float
    sheet: float
    grid: str = ""
    nodes: list = field(default_factory=list)


def cut_box(low, high, position, width, box, vertical):
    x0, y0, x1, y1 = box
    across = (x0, x1) if vertical else (y0, y1)
    along = (y0, y1) if vertical else (x0, x1)
    if position + width / 2 <= across[0] or position - width / 2 >= across[1]:
        return [(low, high)]
    pieces = []
    if along[0] > low:
        pieces.append((low, min(high, along[0])))
    if along[1] < high:
        pieces.append((max(low, along[1]), high))
    return [piece for piece in pieces if piece[1] - piece[0] > 1e-6]


def grid_straps(stripes, grid, area, nets, keep_out, layers, sheet):
    # pdngen puts the ground net at the offset and the power net one width and spacing above
    straps = []
    x0, y0, x1, y1 = area
    for stripe in stripes:
        if stripe.followpins or grid not in stripe.grids:
            continue
        vertical = layers[stripe.layer]["direction"] == "V"
        origin, end = (x0, x1) if vertical else (y0, y1)
        low, high = (y0, y1) if vertical else (x0, x1)
        order = stripe.nets or (nets[::-1] if stripe.reverse else nets)
        for offset in stripe.offsets[grid]:
            start = origin + offset
            k = 0
            while True:
                base = start + k * stripe.pitch
                if base > end:
                    break
                for index, net in enumerate(order):
                    centre = base + index * (stripe.width + stripe.spacing)
                    if centre >= end:
                        continue
                    pieces = [(low, high)]
                    if keep_out:
                        pieces = cut_box(low, high, centre, stripe.width, keep_out, vertical)
                    for piece in pieces:
                        straps.append(Strap(net, stripe.layer, "V" if vertical else "H", centre, *piece,
                                            stripe.width, sheet[stripe.layer], grid=grid))
                k += 1
    return straps


def bridge(straps, fence, post):
    # The rule of pdn_post.tcl: a core M8 track of VDD or VSS with pieces on both
    # sides of the fence, where the fence holds nothing of another net within the
    # spacing, becomes one strap.
    text = Path(post).read_text()
    match = re.search(r"set bridge_nets \{([^}]*)\}", text)
    if not match:
        return straps, 0
    nets = match[1].split()
    spacing = float(re.search(r"set bridge_spacing ([\d.]+)", text)[1])
    fx0, fy0, fx1, fy1 = fence
    fence_m8 = [strap for strap in straps if strap.grid == "msg_grid" and strap.layer == "M8"]
    west = {(strap.net, round(strap.position, 4)): strap for strap in straps
            if strap.grid == "core_grid" and strap.layer == "M8" and strap.high <= fx0
            and fy0 <= strap.position - strap.width / 2 and strap.position + strap.width / 2 <= fy1}
    drop, count = set(), 0
    for strap in straps:
        key = (strap.net, round(strap.position, 4))
        if strap.grid != "core_grid" or strap.layer != "M8" or strap.low < fx1 or key not in west or strap.net not in nets:
            continue
        left = west[key]
        near = [other for other in fence_m8
                if abs(other.position - strap.position) < (other.width + strap.width) / 2 + spacing - 1e-6]
        if any(other.net != strap.net for other in near):
            continue
        drop.update(id(other) for other in near)
        drop.add(id(strap))
        left.high = strap.high
        count += 1
    return [strap for strap in straps if id(strap) not in drop], count


# NETWORK
class Network:
    def __init__(self):
        self.x, self.y, self.layer = [], [], []
        self.edges = ([], [], [])
        self.load = {}

    def node(self, x, y, layer):
        self.x.append(x)
        self.y.append(y)
        self.layer.append(layer)
        return len(self.x) - 1

    def resistor(self, a, b, ohms):
        if ohms <= 0:
            raise ModelError(f"resistor of {ohms} ohm between nodes {a} and {b}")
        self.edges[0].append(a)
        self.edges[1].append(b)
        self.edges[2].append(1.0 / ohms)

    def inject(self, node, amps):
        self.load[node] = self.load.get(node, 0.0) + amps


def cross(network, lower, upper, ohms):
    by_net = {}
    for strap in upper:
        by_net.setdefault(strap.net, []).append(strap)
    for net in by_net:
        by_net[net].sort(key=lambda strap: strap.position)
    count = 0
    for strap in lower:
        candidates = by_net.get(strap.net, [])
        positions = [other.position for other in candidates]
        first = bisect.bisect_left(positions, strap.low - 1e-6)
        last = bisect.bisect_right(positions, strap.high + 1e-6)
        for other in candidates[first:last]:
            if other.direction == strap.direction:
                continue
            if not other.low - 1e-6 <= strap.position <= other.high + 1e-6:
                continue
            x, y = (strap.position, other.position) if strap.direction == "V" else (other.position, strap.position)
            a = network.node(x, y, strap.layer)
            b = network.node(x, y, other.layer)
            strap.nodes.append((other.position, a))
            other.nodes.append((strap.position, b))
            network.resistor(a, b, ohms(strap.width, other.width))
            count += 1
    return count


def chain(network, straps):
    for strap in straps:
        strap.nodes.sort()
        for (s0, a), (s1, b) in zip(strap.nodes, strap.nodes[1:]):
            if s1 - s0 > 1e-9:
                network.resistor(a, b, strap.sheet * (s1 - s0) / strap.width)
            else:
                network.resistor(a, b, 1e-6)


def array_cuts(width_low, width_high, size, pitch):
    return (math.floor((width_low - size) / pitch + 1e-9) + 1) * (math.floor((width_high - size) / pitch + 1e-9) + 1)


def solve(network, sources, tolerance=1e-11, limit=200000):
    # conjugate gradients with a Jacobi preconditioner, the source nodes held at zero drop
    size = len(network.x)
    a = np.array(network.edges[0], dtype=np.int64)
    b = np.array(network.edges[1], dtype=np.int64)
    g = np.array(network.edges[2])
    fixed = np.zeros(size, dtype=bool)
    fixed[list(sources)] = True

    # nodes that no path joins to a source take no part
    reached = fixed.copy()
    neighbours = [[] for _ in range(size)]
    for i, j in zip(network.edges[0], network.edges[1]):
        neighbours[i].append(j)
        neighbours[j].append(i)
    stack = list(sources)
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    lost = [node for node, amps in network.load.items() if amps and not reached[node]]
    if lost:
        node = lost[0]
        raise ModelError(f"{len(lost)} loaded nodes are joined to no source, the first at "
                         f"({network.x[node]:.2f}, {network.y[node]:.2f}) on {network.layer[node]}")

    current = np.zeros(size)
    for node, amps in network.load.items():
        current[node] += amps
    free = reached & ~fixed
    diagonal = np.bincount(a, weights=g, minlength=size) + np.bincount(b, weights=g, minlength=size)

    def apply(v):
        out = diagonal * v
        out -= np.bincount(a, weights=g * v[b], minlength=size)
        out -= np.bincount(b, weights=g * v[a], minlength=size)
        out[~free] = 0.0
        return out

    rhs = np.where(free, current, 0.0)
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    v = np.zeros(size)
    r = rhs.copy()
    z = inverse * r
    p = z.copy()
    rz = r @ z
    norm = math.sqrt(rhs @ rhs) or 1.0
    for step in range(limit):
        q = apply(p)
        alpha = rz / (p @ q)
        v += alpha * p
        r -= alpha * q
        if math.sqrt(r @ r) < tolerance * norm:
            break
        z = inverse * r
        rz, old = r @ z, rz
        p = z + (rz / old) * p
    else:
        raise ModelError(f"the solver did not converge in {limit} steps")

    # current into the grid at each source node
    flow = np.zeros(size)
    np.add.at(flow, a, g * (v[a] - v[b]))
    np.add.at(flow, b, g * (v[b] - v[a]))
    return v, -flow, step + 1


# MODEL
def build(args):
    make = read_make(args.config)
    core = numbers(make["CORE_AREA"], 4, "CORE_AREA")
    die = numbers(make["DIE_AREA"], 4, "DIE_AREA")
    band = numbers(make["MAD_M7_BAND"], 3, "MAD_M7_BAND")
    bump_x, bump_y, bump_pitch = numbers(make["MAD_BUMP_GRID"], 3, "MAD_BUMP_GRID")
    layers, sheet, cut, cut_size, volts = read_kit()
    limits = tomllib.loads(Path(args.limits).read_text())
    macro_mw = limits["power"]["macro_mw"]
    limit_pct = limits["limits"]["ir_drop_pct"]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows, insts, units, boxes = placement(args.odb, work)
    um = 1.0 / units

    # the fence as the flow snaps it: to sites, to every second row, and to the rows' top
    fence = numbers(make["MAD_FENCE"], 4, "MAD_FENCE")
    site = 0.054
    row_height = (rows[0][4] - rows[0][2]) * um
    fx0 = core[0] + math.ceil((fence[0] - core[0]) / site - 1e-6) * site
    fx1 = core[0] + math.floor((fence[2] - core[0]) / site + 1e-6) * site
    fy0 = core[1] + math.ceil((fence[1] - core[1]) / (2 * row_height) - 1e-6) * 2 * row_height
    fy1 = core[1] + math.floor((min(fence[3], core[3]) - core[1]) / row_height + 1e-6) * row_height
    fence = (fx0, fy0, fx1, fy1)

    # the placement must be of this floorplan, which the flow snaps to sites and rows
    held = [value * um for value in boxes["core"]]
    if any(abs(a - b) > row_height for a, b in zip(held, core)):
        raise ModelError(f"the core of {args.odb} is {held}, not CORE_AREA {core}: place the current floorplan first")
    core = held
    if "msg_fence" not in boxes:
        raise ModelError(f"{args.odb} has no fence region msg_fence")
    held = [value * um for value in boxes["msg_fence"]]
    if any(abs(a - b) > 0.01 for a, b in zip(held, fence)):
        raise ModelError(f"the fence of {args.odb} is {held}, not MAD_FENCE as the flow snaps it {list(fence)}")

    keep_out = (fx0 - CUT_MARGIN, fy0 - CUT_MARGIN, fx1 + CUT_MARGIN, fy1 + CUT_MARGIN)
    top = max(row[4] for row in rows) * um

    stripes, connects = read_pdn(args.pdn, band, {"core_grid": (core[0], core[1]), "msg_grid": (fx0, fy0)})
    for setting in args.set:
        match = re.fullmatch(r"(M\d)\.(width|spacing|pitch|sheet)=([\d.]+)", setting)
        if not match:
            raise ModelError(f"--set takes LAYER.width, .spacing, .pitch or .sheet=VALUE, not '{setting}'")
        if match[2] == "sheet":
            sheet[match[1]] = float(match[3])
            continue
        found = [stripe for stripe in stripes if stripe.layer == match[1] and not stripe.followpins]
        if not found:
            raise ModelError(f"--set: pdn.tcl has no stripes on {match[1]}")
        for stripe in found:
            setattr(stripe, match[2], float(match[3]))

    core_area = (core[0], core[1], core[2], top)
    straps = grid_straps(stripes, "core_grid", core_area, ("VSS", "VDD"), keep_out, layers, sheet)
    straps += grid_straps(stripes, "msg_grid", fence, ("VSS", "VDD_MSG"), None, layers, sheet)

    straps, bridges = bridge(straps, fence, args.post)

    network = Network()
    by_layer = {}
    for strap in straps:
        by_layer.setdefault(strap.layer, []).append(strap)

    # RAILS
    # M1 and M2 follow the rows and are joined all along, so they count as one rail
    follow = [stripe for stripe in stripes if stripe.followpins]
    rail_conductance = sum(stripe.width / sheet[stripe.layer] for stripe in follow)
    edges = {}
    for orient, x0, y0, x1, y1 in rows:
        inside = x0 * um >= fx0 - 1e-6 and x1 * um <= fx1 + 1e-6 and y0 * um >= fy0 - 1e-6
        power = "VDD_MSG" if inside else "VDD"
        bottom, top_net = (GROUND, power) if orient == "R0" else (power, GROUND)
        for y, net in ((y0, bottom), (y1, top_net)):
            edges.setdefault((net, y), []).append((x0, x1))
    rail_straps = []
    for (net, y), spans in edges.items():
        spans.sort()
        merged = [list(spans[0])]
        for x0, x1 in spans[1:]:
            if x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        rail_straps += [Strap(net, "M2", "H", y * um, x0 * um, x1 * um, 1.0, 1.0 / rail_conductance)
                        for x0, x1 in merged]
    stack = sum(cut[via] / cuts for via, cuts in RAIL_STACK.items())
    counts = {}
    counts["rail-M5"] = cross(network, by_layer.get("M5", []), rail_straps, lambda w0, w1: stack)

    # MACRO PINS
    macros = {}
    pin_straps = []
    for name, kind, master, power, ground, x0, y0, x1, y1, orient in insts:
        if kind != "BLOCK":
            continue
        pins, (width, height) = macro_pins(master)
        for net, px0, py0, px1, py1 in pins:
            if orient in ("MY", "R180"):
                px0, px1 = width - px1, width - px0
            if orient in ("MX", "R180"):
                py0, py1 = height - py1, height - py0
            strap = Strap(power if net == "VDD" else ground, "M4", "H", y0 * um + (py0 + py1) / 2,
                          x0 * um + px0, x0 * um + px1, py1 - py0, sheet["M4"])
            strap.owner = name
            pin_straps.append(strap)
        macros[name] = (master, power, ground, (x0 * um, y0 * um, x1 * um, y1 * um))
    counts["M4-M5"] = cross(network, by_layer.get("M5", []), pin_straps,
                            lambda w0, w1: cut["V4"] / MACRO_CUTS)

    # STRAPS
    def via_ohms(low, high):
        via = f"V{int(low[1:])}"
        pitch = connects.get((low, high))
        if pitch:
            return lambda w0, w1: cut[via] / array_cuts(w0, w1, cut_size[via], pitch[0])
        if (low, high) == ("M5", "M6"):
            return lambda w0, w1: cut[via] / M5_M6_CUTS
        raise ModelError(f"no cut pitch for {low} to {high}, and no default array is known")

    for low, high in (("M5", "M6"), ("M6", "M7"), ("M7", "M8"), ("M8", "M9")):
        if (low, high) not in connects:
            raise ModelError(f"pdn.tcl connects no {low} to {high}")
        counts[f"{low}-{high}"] = cross(network, by_layer.get(low, []), by_layer.get(high, []), via_ohms(low, high))

    # VSS JOINS
    # The fence's VSS M7 straps meet the core's in line with them below the fence
    joins = 0
    for upper in by_layer.get("M7", []):
        if upper.net != GROUND or upper.low < fy0 - 1e-6:
            continue
        for lower in by_layer["M7"]:
            if lower.net == GROUND and abs(lower.position - upper.position) < 1e-6 and lower.high <= fy0 and lower.nodes and upper.nodes:
                a = max(lower.nodes)[1]
                b = min(upper.nodes)[1]
                gap = min(upper.nodes)[0] - max(lower.nodes)[0]
                network.resistor(a, b, sheet["M7"] * gap / upper.width)
                joins += 1
    counts["VSS joins"] = joins
    counts["M8 bridges"] = bridges
    for group in by_layer.values():
        chain(network, group)
    chain(network, pin_straps)
    chain(network, rail_straps)

    # LOADS
    total_macro = {net: 0.0 for net in POWER_NETS}
    for name, (master, power, ground, box) in macros.items():
        if master not in macro_mw:
            raise ModelError(f"no macro_mw for {master} in {args.limits}")
        total_macro[power] += macro_mw[master]
    budget = {"VDD_MSG": args.msg_mw, "VDD": args.total_mw - args.msg_mw}
    cells = [inst for inst in insts if inst[1] == "CORE"]
    area = {net: 0.0 for net in POWER_NETS}
    for inst in cells:
        if inst[3] not in POWER_NETS or inst[4] != GROUND:
            raise ModelError(f"cell {inst[0]} is on {inst[3] or 'no power net'} and {inst[4] or 'no ground net'}")
        area[inst[3]] += (inst[7] - inst[5]) * (inst[8] - inst[6]) * um * um
    logic_mw = {net: budget[net] - total_macro[net] for net in POWER_NETS}
    for net in POWER_NETS:
        if logic_mw[net] < 0:
            raise ModelError(f"the {net} budget of {budget[net]} mW is below its memories' {total_macro[net]} mW")

    measured = None
    if args.instances:
        if not Path(args.instances).is_file():
            raise ModelError(f"no power report {args.instances}: run the sign-off's power check first")
        measured = {}
        for line in Path(args.instances).read_text().splitlines()[1:]:
            words = line.split("\t")
            measured[words[0].replace("\\", "")] = float(words[5])
        for name, (master, *_rest) in macros.items():
            measured[name] = measured.get(name, 0.0) + macro_mw[master] / 1e3

    def watts(inst):
        if measured is not None:
            return measured.get(inst[0].replace("\\", ""), 0.0)
        if inst[1] == "BLOCK":
            return macro_mw[inst[2]] / 1e3
        net = inst[3]
        return logic_mw[net] / 1e3 * (inst[7] - inst[5]) * (inst[8] - inst[6]) * um * um / area[net]

    return dict(um=um, network=network, straps=straps, rail_straps=rail_straps, pin_straps=pin_straps, insts=insts,
                macros=macros, cells=cells, watts=watts, volts=volts, limit=limit_pct, fence=fence, die=die,
                core=core, bump=(bump_x, bump_y, bump_pitch), counts=counts, sheet=sheet, cut=cut,
                logic_mw=logic_mw, macro_mw=total_macro, rail_ohm_um=1.0 / rail_conductance, stack=stack,
                measured=measured is not None, area=area, stripes=stripes)


def bumps(model, args):
    # power on the sites where column plus row has the parity of args.phase
    bump_x, bump_y, pitch = model["bump"]
    fx0, fy0, fx1, fy1 = model["fence"]
    die = model["die"]
    sites = []
    column = 0
    x = bump_x
    while x < die[2]:
        row, y = 0, bump_y
        while y < die[3]:
            power = (column + row) % 2 == args.phase
            inside = fx0 < x < fx1 and fy0 < y < fy1
            net = ("VDD_MSG" if inside else "VDD") if power else GROUND
            if net not in args.drop_bumps:
                sites.append((net, x, y))
            row += 1
            y += pitch
        column += 1
        x += pitch
    return sites


def analyse(model, args, net):
    network = model["network"]
    network.load = {}
    scale = args.scale
    volts = model["volts"]

    rails = {}
    for strap in model["rail_straps"]:
        if strap.net == net:
            rails.setdefault(round(strap.position, 4), []).append(strap)
    for group in rails.values():
        group.sort(key=lambda strap: strap.low)

    levels = sorted(rails)
    moved = [0, 0.0]

    # a cell after global placement can lie off its row, over a halo or a
    # memory: it takes the nearest rail, and the count is printed
    def rail_of(x, y0, y1):
        for y in (y0, y1):
            for strap in rails.get(round(y, 4), []):
                if strap.low - 1e-6 <= x <= strap.high + 1e-6:
                    return strap, x
        middle = (y0 + y1) / 2
        k = bisect.bisect_left(levels, middle)
        best = None
        for level in levels[max(0, k - 40):k + 40]:
            for strap in rails[level]:
                dx = max(strap.low - x, 0.0, x - strap.high)
                distance = math.hypot(dx, level - middle)
                if best is None or distance < best[0]:
                    best = (distance, strap)
        if best is None:
            return None, x
        moved[0] += 1
        moved[1] = max(moved[1], best[0])
        strap = best[1]
        return strap, min(max(x, strap.low), strap.high)

    attached = []
    total = 0.0
    for inst in model["cells"]:
        name, kind, master, power, ground = inst[:5]
        if net not in (power, ground):
            continue
        amps = model["watts"](inst) * scale / volts
        total += amps
        um = model["um"]
        x = (inst[5] + inst[7]) / 2 * um
        strap, x = rail_of(x, inst[6] * um, inst[8] * um)
        if strap is None or not strap.nodes:
            raise ModelError(f"cell {name} at ({x:.2f}, {inst[6] * um:.2f}) sits on no {net} rail with a via")
        along = [s for s, _ in strap.nodes]
        k = bisect.bisect_left(along, x)
        if k == 0 or k == len(along):
            end = strap.nodes[0 if k == 0 else -1]
            network.inject(end[1], amps)
            attached.append((name, end[1], end[1], 0.0, strap.sheet * abs(x - end[0]) / strap.width * amps, amps, None))
            continue
        (s0, a), (s1, b) = strap.nodes[k - 1], strap.nodes[k]
        t = (x - s0) / (s1 - s0)
        network.inject(a, amps * (1 - t))
        network.inject(b, amps * t)
        attached.append((name, a, b, t, 0.0, amps, (id(strap), k)))

    macro_nodes = {}
    for strap in model["pin_straps"]:
        if strap.net == net:
            macro_nodes.setdefault(strap.owner, []).extend(node for _, node in strap.nodes
                                                           if network.layer[node] == "M4")
    for name, (master, power, ground, box) in model["macros"].items():
        if net not in (power, ground):
            continue
        nodes = macro_nodes.get(name)
        if not nodes:
            raise ModelError(f"macro {name} has no {net} pin joined to the grid")
        amps = model["watts"]([name, "BLOCK", master]) * scale / volts
        total += amps
        for node in nodes:
            network.inject(node, amps / len(nodes))

    sites = [site for site in bumps(model, args) if site[0] == net]
    if not sites:
        raise ModelError(f"no bump carries {net}")
    half = args.pad / 2
    m9 = [strap for strap in model["straps"] if strap.layer == "M9" and strap.net == net]
    sources, pads = set(), []
    for _, bx, by in sites:
        under = [(strap.position, s, node) for strap in m9 if abs(strap.position - bx) <= half
                 for s, node in strap.nodes if abs(s - by) <= half]
        if not under:
            raise ModelError(f"the {net} bump at ({bx:g}, {by:g}) covers no M9 via of {net}")
        pads.append(((bx, by), under))
        sources.update(node for _, _, node in under)

    drop, inflow, steps = solve(network, sources)

    # the rail between two vias adds the drop of its own loads: a point load I at u
    # raises the drop at t by R I min(t,u) (1 - max(t,u))
    segments = {}
    for entry in attached:
        if entry[6] is not None:
            segments.setdefault(entry[6], []).append(entry)
    local = {}
    for key, group in segments.items():
        _, a, b, _, _, _, _ = group[0]
        length = abs(network.x[b] - network.x[a])
        rail_ohms = model["rail_ohm_um"] * length
        ts = np.array([entry[3] for entry in group])
        amps = np.array([entry[5] for entry in group])
        low = np.minimum.outer(ts, ts)
        high = np.maximum.outer(ts, ts)
        extra = rail_ohms * (low * (1 - high)) @ amps
        for entry, value in zip(group, extra):
            local[entry[0]] = value

    worst = []
    for name, a, b, t, dangling, amps, key in attached:
        value = (1 - t) * drop[a] + t * drop[b] + dangling + local.get(name, 0.0)
        worst.append((value, name, network.x[a] + t * (network.x[b] - network.x[a]), network.y[a]))
    for name, nodes in macro_nodes.items():
        if name in model["macros"]:
            node = max(nodes, key=lambda node: drop[node])
            worst.append((drop[node], name, network.x[node], network.y[node]))
    worst.sort(reverse=True)
    per_bump = [((bx, by), sum(inflow[node] for _, _, node in under)) for (bx, by), under in pads]
    return dict(worst=worst, total=total, pads=pads, per_bump=per_bump, steps=steps, moved=moved,
                grid_worst=float(drop.max()), drop=drop)


def source_points(result):
    points = []
    for (bx, by), under in result["pads"]:
        for x, y, node in sorted(under):
            points.append(f'["M9", {x:.3f}, {y:.3f}]')
    return points


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the VDD, VDD_MSG and VSS meshes.")
    parser.add_argument("--odb", default="build/flow/results/asap7/nuthatch_mad/base/3_place.odb",
                        help="placed database that gives rows, cells and memories")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--post", default="flow/pdn_post.tcl")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/nuthatch_mad.limits.toml")
    parser.add_argument("--work", default="build/ir/grid")
    parser.add_argument("--total-mw", type=float, default=95.0, help="peak power of the block (plan budget)")
    parser.add_argument("--msg-mw", type=float, default=32.0, help="peak power on VDD_MSG (plan budget)")
    parser.add_argument("--instances", help="signoff's power/instances.tsv, in place of the budget")
    parser.add_argument("--scale", type=float, default=1.25, help="load as a multiple of peak power")
    parser.add_argument("--pad", type=float, default=20.0, help="side of a square bump pad, um")
    parser.add_argument("--phase", type=int, choices=(0, 1), default=0,
                        help="0: the bump at the first site carries power; 1: ground")
    parser.add_argument("--drop-bumps", nargs="*", default=[], help="nets whose bumps are left out")
    parser.add_argument("--set", action="append", default=[], help="LAYER.width|spacing|pitch|sheet=VALUE over pdn.tcl and the kit")
    parser.add_argument("--nets", nargs="*", default=list(POWER_NETS) + [GROUND])
    parser.add_argument("--toml", action="store_true", help="print power.sources for signoff")
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        model = build(args)
        results = {net: analyse(model, args, net) for net in args.nets}
    except ModelError as error:
        print(f"grid model: cannot run: {error}", file=sys.stderr)
        return 2

    volts, limit = model["volts"], model["limit"]
    print(f"grid model: {args.pdn} and {args.post} on {args.odb}" + "".join(f", {setting}" for setting in args.set))
    print(f"supply {volts:g} V (SS Liberty nom_voltage), load {args.scale:g} x peak, bump pads {args.pad:g} um, "
          f"power bumps on {'even' if args.phase == 0 else 'odd'} sites")
    if model["measured"]:
        print(f"power per instance from {args.instances}, memories from macro_mw")
    else:
        print("power from the plan's budget (estimate): " + ", ".join(
            f"{net} logic {model['logic_mw'][net]:.1f} mW over {model['area'][net]:.0f} um2, memories {model['macro_mw'][net]:.0f} mW"
            for net in POWER_NETS))
    print("ohm/sq: " + " ".join(f"{layer} {ohms:.3f}" for layer, ohms in model["sheet"].items()) +
          f"; rail {model['rail_ohm_um']:.1f} ohm/um, rail to M5 {model['stack']:.1f} ohm")
    print("vias: " + ", ".join(f"{key} {value}" for key, value in model["counts"].items()))
    for stripe in model["stripes"]:
        if not stripe.followpins:
            print(f"  {stripe.layer} {'/'.join(stripe.grids)}{' ' + ' '.join(stripe.nets) if stripe.nets else ''}: "
                  f"width {stripe.width:g}, spacing {stripe.spacing:g}, pitch {stripe.pitch:g}")
    failed = False
    print(f"bar: {limit:g}% of the supply at peak power, so {limit * args.scale:g}% at {args.scale:g} x peak")
    print(f"{'net':8} {'load mA':>8} {'bumps':>5} {'worst mV':>9} {'worst %':>8} {'limit %':>8}  where")
    for net, result in results.items():
        value, name, x, y = result["worst"][0]
        share = 100 * value / volts
        verdict = "pass" if share <= limit * args.scale else "FAIL"
        failed |= share > limit * args.scale
        print(f"{net:8} {1e3 * result['total']:8.2f} {len(result['pads']):5d} {1e3 * value:9.2f} {share:8.3f} "
              f"{limit * args.scale:8.2f}  {verdict} at {name} ({x:.1f}, {y:.1f})")
        if result["moved"][0]:
            print(f"         {result['moved'][0]} cells off their rows took the nearest rail, "
                  f"at most {result['moved'][1]:.1f} um away")
        drop = result["drop"]
        layer = np.array(model["network"].layer)
        print("         worst node a layer, mV: " + ", ".join(
            f"{name} {1e3 * drop[layer == name].max():.1f}" for name in ("M9", "M8", "M7", "M6", "M5", "M4", "M2")
            if (layer == name).any()))
        print("         bumps: " + ", ".join(f"({bx:g}, {by:g}) {1e3 * amps:.1f} mA" for (bx, by), amps in result["per_bump"]))
    if args.toml:
        print("[power]")
        for net, result in results.items():
            print(f"sources.{net} = [" + ", ".join(source_points(result)) + "]")
    print("grid model: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
