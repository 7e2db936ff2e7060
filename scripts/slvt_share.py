#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
import traceback
from collections import Counter
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = Fraction(32, 100)
THRESHOLDS = ("R", "L", "SL", "SRAM")

# Every instance of a kit standard cell counts, tie cells included. Taps,
# fillers and decaps are physical only and macros are not standard cells, so
# none of them count. A master that is neither a kit cell nor a listed macro
# stops the check, because its class is unknown.
KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>[A-Z]+)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam",
}

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<word>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<other>.)
""", re.S | re.X)


class CheckError(Exception):
    pass


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind != "skip":
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def skip_group(tokens, index, path):
    depth = 0
    while index < len(tokens):
        value = tokens[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CheckError(f"{path}: unbalanced parentheses at end of file")


def skip_statement(tokens, index, path):
    while index < len(tokens) and tokens[index][1] != ";":
        index += 1
    if index == len(tokens):
        raise CheckError(f"{path}: statement not closed at end of file")
    return index + 1


def parse_netlist(path):
    tokens = tokenize(path.read_text())
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index] if index < len(tokens) else ("end", "end of file", "?")
            raise CheckError(f"{path}:{found[2]}: expected '{value}', found '{found[1]}'")
        index += 1

    while index < len(tokens):
        kind, value, line = tokens[index]
        if value != "module":
            raise CheckError(f"{path}:{line}: unparsed text '{value}' outside a module")
        name = tokens[index + 1][1].lstrip("\\")
        index = skip_statement(tokens, index, path)
        cells = []

        # MODULE BODY
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: module {name} has no endmodule")
            kind, value, line = tokens[index]
            if value == "endmodule":
                index += 1
                break
            if value in DECLARATIONS:
                index = skip_statement(tokens, index, path)
                continue
            if kind != "word":
                raise CheckError(f"{path}:{line}: unparsed text '{value}' in module {name}")
            master = value.lstrip("\\")
            index += 1
            if index < len(tokens) and tokens[index][1] == "#":
                index = skip_group(tokens, index + 1, path)
            if index >= len(tokens) or tokens[index][0] != "word":
                raise CheckError(f"{path}:{line}: instance of {master} without a name")
            instance = tokens[index][1]
            index += 1
            expect("(")
            index = skip_group(tokens, index - 1, path)
            expect(";")
            cells.append((master, instance))

        if name in modules:
            raise CheckError(f"{path}: module {name} defined twice")
        modules[name] = cells
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def flatten(modules, top):
    totals = {}

    def count(name, stack):
        if name in stack:
            raise CheckError(f"module {name} instantiates itself")
        if name not in totals:
            masters = Counter()
            for master, _ in modules[name]:
                if master in modules:
                    masters.update(count(master, stack + (name,)))
                else:
                    masters[master] += 1
            totals[name] = masters
        return totals[name]

    return count(top, ())


def write_netlist(odb, folder):
    netlist = folder / "design.v"
    script = folder / "write.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.exists():
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise CheckError(f"openroad could not write the netlist of {odb}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or an OpenROAD database.")
    parser.add_argument("design", type=Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top module, when the netlist has more than one candidate")
    args = parser.parse_args()

    try:
        if not args.design.is_file():
            raise CheckError(f"{args.design}: no such file")
        macros = set(json.loads((ROOT / "design.json").read_text())["macros"])

        with tempfile.TemporaryDirectory() as folder:
            netlist = args.design
            if args.design.suffix == ".odb":
                netlist = write_netlist(args.design.resolve(), Path(folder))
            modules = parse_netlist(netlist)

        used = {master for cells in modules.values() for master, _ in cells}
        top = args.top
        if top is None:
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise CheckError(f"{args.design}: top module is ambiguous ({', '.join(tops)}), give --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"{args.design}: no module {top}")
        masters = flatten(modules, top)

        # CLASSIFY
        counted = Counter()
        ties = 0
        physical = 0
        macro_cells = 0
        unknown = []
        for master, number in sorted(masters.items()):
            kit = KIT_CELL.match(master)
            if kit and kit["vt"] in THRESHOLDS:
                if kit["base"].startswith(PHYSICAL_ONLY):
                    physical += number
                else:
                    counted[kit["vt"]] += number
                    if kit["base"].startswith("TIE"):
                        ties += number
            elif master in macros:
                macro_cells += number
            else:
                unknown.append(f"{master} ({number})")
        if unknown:
            raise CheckError("masters that are neither kit cells nor macros: " + ", ".join(unknown))
        total = sum(counted.values())
        if total == 0:
            raise CheckError(f"{args.design}: no standard cell to count")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"SLVT SHARE ERROR: {error}")
        return 2

    # REPORT
    share = Fraction(counted["SL"], total)
    print(f"design {args.design}, top {top}")
    print(f"  {'Vt':6} {'cells':>8} {'share':>8}")
    for vt in THRESHOLDS:
        print(f"  {vt:6} {counted[vt]:8d} {100 * counted[vt] / total:7.2f}%")
    print(f"  {'total':6} {total:8d}")
    print(f"  counted ties {ties}, not counted: taps, fillers and decaps {physical}, macros {macro_cells}")
    if ties < total:
        print(f"  SLVT share without the ties {100 * counted['SL'] / (total - ties):.2f}%")
    verdict = "FAIL" if share > LIMIT else "PASS"
    print(f"SLVT SHARE {verdict}: {counted['SL']} of {total} cells, {100 * float(share):.2f}% "
          f"against at most {100 * float(LIMIT):.0f}%")
    return 1 if share > LIMIT else 0


if __name__ == "__main__":
    # A crash exits with 2, so that it never reads as the limit being exceeded
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
