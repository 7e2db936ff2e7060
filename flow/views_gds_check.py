import re
import sys
from collections import Counter

import klayout.db as db


def read_lef(path):
    macros, size = [], None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macros.append(words[1])
            elif words[:1] == ["SIZE"]:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise ValueError(f"{path}: SIZE line not understood: {line.strip()}")
                size = (float(words[1]), float(words[3]))
    if len(macros) != 1 or size is None:
        raise ValueError(f"{path}: {len(macros)} macros and {'a' if size else 'no'} SIZE, not one of each")
    return macros[0], size


def read_memories(path):
    counts = Counter()
    pattern = re.compile(r"^\s*(fakeram\S*)\s+\S")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        raise ValueError(f"{path}: no memory instance")
    return counts


def check(gds, lef, netlist):
    problems = []
    name, (width, height) = read_lef(lef)
    memories = read_memories(netlist)

    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        problems.append(f"top cells {tops}, not exactly one {name}")
    top = layout.cell(name)
    if top is not None:
        die = (0, 0, round(width / dbu), round(height / dbu))
        for value in (width, height):
            if abs(value / dbu - round(value / dbu)) > 1e-6:
                problems.append(f"the LEF size {value} um is not on the GDS grid of {dbu} um")
        box = top.bbox()
        found = (box.left, box.bottom, box.right, box.top)
        if found != die:
            problems.append(f"the bounding box of {name} is {box.to_dtype(dbu)} um, not the LEF's 0,0;{width},{height}")
        print(f"GDS TOP: {name}, {box.width()} x {box.height()} at {dbu} um a unit, LEF SIZE {width} BY {height}")

    # MEMORIES
    placed = Counter()
    if top is not None:
        for inst in top.each_inst():
            if inst.cell.name.startswith("fakeram"):
                placed[inst.cell.name] += inst.cell_inst.size()
    cells = {cell.name: cell for cell in layout.each_cell() if cell.name.startswith("fakeram")}
    for master in sorted(set(memories) | set(cells)):
        cell = cells.get(master)
        if cell is None:
            problems.append(f"memory {master} ({memories[master]} in the netlist) has no cell in the GDS")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        empty = shapes == 0 and cell.child_cells() == 0
        state = "no shapes (abstract)" if empty else f"{shapes} shapes"
        print(f"GDS MEMORY: {master}, {placed[master]} placed, {memories[master]} in the netlist, {state}")
        if placed[master] != memories[master]:
            problems.append(f"memory {master} is placed {placed[master]} times in {name}, "
                            f"and the netlist has {memories[master]}")
    return problems


def main():
    if len(sys.argv) != 4:
        print("usage: views_gds_check.py GDS LEF NETLIST")
        print("GDS CHECK FAIL: wrong arguments")
        return 1
    gds, lef, netlist = sys.argv[1:]
    try:
        problems = check(gds, lef, netlist)
    except Exception as error:
        print(f"GDS CHECK FAIL: {gds} could not be checked: {type(error).__name__}: {error}")
        return 1
    for problem in problems:
        print(f"GDS CHECK: {problem}")
    if problems:
        print(f"GDS CHECK FAIL: {gds}, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print(f"GDS CHECK PASS: {gds}, one top cell whose box is the LEF's outline, every memory cell present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
