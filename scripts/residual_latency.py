#!/usr/bin/env python3
import argparse
import sys
import traceback
from collections import Counter
from pathlib import Path

LIMIT = 7
MACROS = (0, 1)
SIGNALS = ["core_clk", "msg_clk", "ingress_write"] + [
    f"res{macro}_{port}" for macro in MACROS for port in ("rd_en", "rd_addr", "wr_en", "wr_addr")]
ADDRESSES = {f"res{macro}_{port}" for macro in MACROS for port in ("rd_addr", "wr_addr")}


class TraceError(Exception):
    pass


class Trace:
    def __init__(self):
        self.core_cycles = 0
        self.msg_edges = bytearray()  # 1 where msg_clk rose with core_clk
        self.events = []              # (cycle, macro, write, address, ingress)


# READ THE TRACE
def parse_header(lines, path):
    depth = 0
    ids = {}
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth == 1:
            if len(words) < 6 or words[-1] != "$end":
                raise TraceError(f"{path}:{number}: unparsed declaration")
            width, code, name = int(words[2]), words[3], words[4]
            if name in SIGNALS:
                if name in {signal for names in ids.values() for signal, _ in names}:
                    raise TraceError(f"{path}:{number}: {name} declared twice")
                ids.setdefault(code, []).append((name, width))
        elif words[0] == "$enddefinitions":
            break
    else:
        raise TraceError(f"{path}: no $enddefinitions")
    found = {name: width for names in ids.values() for name, width in names}
    missing = [name for name in SIGNALS if name not in found]
    if missing:
        raise TraceError(f"{path}: signals missing from the top scope: {', '.join(missing)}")
    for name, width in found.items():
        if width != (8 if name in ADDRESSES else 1):
            raise TraceError(f"{path}: {name} is {width} bits wide")
    return ids


def sample(state, trace, path, stamp):
    values = {}
    for name in SIGNALS[2:]:
        value = state[name]
        if any(bit not in "01" for bit in value):
            if name in ADDRESSES:
                values[name] = None
                continue
            raise TraceError(f"{path}: {name} is {value} at the msg_clk edge of #{stamp}")
        values[name] = int(value, 2)
    cycle = trace.core_cycles
    for macro in MACROS:
        for write, enable, address in ((False, "rd_en", "rd_addr"), (True, "wr_en", "wr_addr")):
            if values[f"res{macro}_{enable}"]:
                row = values[f"res{macro}_{address}"]
                if row is None:
                    raise TraceError(f"{path}: res{macro}_{address} is unknown at an access, #{stamp}")
                trace.events.append((cycle, macro, write, row, write and values["ingress_write"] == 1))


def read_trace(path):
    with open(path) as handle:
        lines = enumerate(handle, 1)
        ids = parse_header(lines, path)
        state = {name: "x" for name in SIGNALS}
        trace = Trace()
        changes = {}
        stamp = None

        def close_step():
            core = changes.get("core_clk")
            msg = changes.get("msg_clk")
            core_rise = core == "1" and state["core_clk"] == "0"
            msg_rise = msg == "1" and state["msg_clk"] == "0"
            if core_rise:
                trace.core_cycles += 1
                trace.msg_edges.append(0)
            if msg_rise:
                # The memories take the values from before the edge, so the
                # sample is the state before this step's changes.
                if not core_rise:
                    raise TraceError(f"{path}: msg_clk rose without core_clk at #{stamp}")
                trace.msg_edges[-1] = 1
                sample(state, trace, path, stamp)
            state.update(changes)
            changes.clear()

        for number, line in lines:
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_step()
                stamp = line[1:]
                if not stamp.isdigit():
                    raise TraceError(f"{path}:{number}: unparsed time '{line}'")
            elif head in "01xXzZ":
                for name, _ in ids.get(line[1:], ()):
                    changes[name] = head.lower()
            elif head in "bB":
                parts = line.split()
                if len(parts) != 2:
                    raise TraceError(f"{path}:{number}: unparsed change '{line}'")
                for name, width in ids.get(parts[1], ()):
                    changes[name] = parts[0][1:].lower().rjust(width, "0")
            elif head in "rR":
                if len(line.split()) != 2:
                    raise TraceError(f"{path}:{number}: unparsed change '{line}'")
            elif line in ("$dumpvars", "$dumpall", "$end"):
                continue
            else:
                raise TraceError(f"{path}:{number}: unparsed line '{line}'")
        close_step()
    return trace


# MEASURE
def measure(trace):
    last_read = {}
    latencies = Counter()
    words = set()
    updates = []
    ingress_writes = 0
    reads = 0
    errors = []
    slots = set()
    for cycle, macro, write, row, ingress in trace.events:
        word = (macro, row)
        slot = (cycle, macro)
        if slot in slots:
            errors.append(f"cycle {cycle}: res{macro} has a read and a write in one cycle")
        slots.add(slot)
        if not write:
            last_read[word] = cycle
            reads += 1
        elif ingress:
            last_read.pop(word, None)
            ingress_writes += 1
        elif word not in last_read:
            errors.append(f"cycle {cycle}: res{macro} row {row} updated without a read since its last write")
        else:
            read_cycle = last_read.pop(word)
            latencies[cycle - read_cycle] += 1
            words.add(word)
            updates.append((read_cycle, cycle, macro, row))
    return {"reads": reads, "ingress_writes": ingress_writes, "latencies": latencies,
            "words": words, "updates": updates, "errors": errors}


# FAULT TRACE
# One update is moved so that it lands one cycle past the limit. The moved
# write goes to a cycle where its macro is otherwise idle, so the only change
# the analysis can see is the longer latency.
def delay_one_update(trace):
    busy = {(cycle, macro) for cycle, macro, _, _, _ in trace.events}
    result = measure(trace)
    for read_cycle, cycle, macro, row in reversed(result["updates"]):
        target = read_cycle + LIMIT + 1
        if target > trace.core_cycles or not trace.msg_edges[target - 1]:
            continue
        if any((step, macro) in busy for step in range(cycle + 1, target + 1)):
            continue
        events = [event for event in trace.events if event != (cycle, macro, True, row, False)]
        events.append((target, macro, True, row, False))
        events.sort(key=lambda event: event[0])
        trace.events = events
        return f"res{macro} row {row}: read in cycle {read_cycle}, write moved from cycle {cycle} to {target}"
    raise TraceError("no update can be moved past the limit without meeting another access")


def write_trace(trace, path):
    codes = {name: chr(33 + index) for index, name in enumerate(SIGNALS)}
    by_cycle = {}
    for cycle, macro, write, row, ingress in trace.events:
        values = by_cycle.setdefault(cycle, {})
        port = "wr" if write else "rd"
        values[f"res{macro}_{port}_en"] = 1
        values[f"res{macro}_{port}_addr"] = row
        if ingress:
            values["ingress_write"] = 1

    def text(name, value):
        if name in ADDRESSES:
            return f"b{value:08b} {codes[name]}\n"
        return f"{value}{codes[name]}\n"

    with open(path, "w") as handle:
        handle.write("$comment written by residual_latency.py --make-fault $end\n$timescale 1ps $end\n")
        handle.write("$scope module residual_trace_top $end\n")
        for name in SIGNALS:
            width = 8 if name in ADDRESSES else 1
            handle.write(f"$var wire {width} {codes[name]} {name} $end\n")
        handle.write("$upscope $end\n$enddefinitions $end\n#0\n$dumpvars\n")
        current = {name: 0 for name in SIGNALS}
        for name in SIGNALS:
            handle.write(text(name, 0))
        handle.write("$end\n")
        for cycle in range(1, trace.core_cycles + 1):
            wanted = {name: 0 for name in SIGNALS if name not in ADDRESSES}
            wanted.update(by_cycle.get(cycle, {}))
            handle.write(f"#{1000 * cycle - 500}\n0{codes['core_clk']}\n")
            if current["msg_clk"]:
                handle.write(f"0{codes['msg_clk']}\n")
            current["core_clk"] = current["msg_clk"] = 0
            for name, value in wanted.items():
                if name not in ("core_clk", "msg_clk") and current[name] != value:
                    handle.write(text(name, value))
                    current[name] = value
            handle.write(f"#{1000 * cycle}\n1{codes['core_clk']}\n")
            current["core_clk"] = 1
            if trace.msg_edges[cycle - 1]:
                handle.write(f"1{codes['msg_clk']}\n")
                current["msg_clk"] = 1


def main():
    parser = argparse.ArgumentParser(description="Residual loop latency from a trace of the residual memory ports.")
    parser.add_argument("trace", type=Path, help="VCD from tb/residual/residual_trace_top.sv")
    parser.add_argument("--make-fault", type=Path, metavar="VCD",
                        help="write a copy of the trace with one update moved past the limit, and stop")
    args = parser.parse_args()

    try:
        trace = read_trace(args.trace)
        if args.make_fault:
            change = delay_one_update(trace)
            write_trace(trace, args.make_fault)
            print(f"fault trace {args.make_fault}: {change}")
            return 0
        result = measure(trace)
    except (TraceError, OSError, ValueError) as error:
        print(f"RESIDUAL LATENCY ERROR: {error}")
        return 2

    # REPORT
    latencies = result["latencies"]
    updates = sum(latencies.values())
    print(f"trace {args.trace}: {trace.core_cycles} core cycles, {sum(trace.msg_edges)} with a msg_clk edge")
    print(f"  reads {result['reads']}, ingress writes {result['ingress_writes']}, "
          f"updates {updates} of {len(result['words'])} distinct words")
    print(f"  {'cycles':>6} {'updates':>8}")
    for latency in sorted(latencies):
        print(f"  {latency:6d} {latencies[latency]:8d}")
    for error in result["errors"][:10]:
        print(f"  {error}")
    if result["errors"]:
        print(f"RESIDUAL LATENCY ERROR: {len(result['errors'])} inconsistent accesses")
        return 2
    if not updates:
        print("RESIDUAL LATENCY ERROR: no residual word was updated")
        return 2
    worst = max(latencies)
    verdict = "FAIL" if worst > LIMIT else "PASS"
    print(f"RESIDUAL LATENCY {verdict}: at most {worst} cycles from read to write-back, limit {LIMIT}")
    return 1 if worst > LIMIT else 0


if __name__ == "__main__":
    # A crash exits with 2, so that it never reads as the limit being exceeded
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
