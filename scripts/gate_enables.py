#!/usr/bin/env python3
"""Cones of the clock gate enables in a synthesized block netlist.

For each ICG we walk the ENA cone back to flops, macro outputs, ties and the
block's input ports, and report the longest path in cells (buffers not counted),
the input ports in the cone, the start of the longest path and the flops that
the gate clocks. With --max-depth, or --no-inputs, the run fails on any gate
that breaks the rule.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        # Escaped name, with an optional bit select after the space
        name, _, rest = text[1:].partition(" ")
        rest = rest.strip()
        return name + rest if rest.startswith("[") else name
    return text.replace(" ", "")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        return [net_name(part) for part in body.split(",") if part.strip()]
    return [net_name(text)]


def parse(path, top):
    cells = {}
    inputs = set()
    module_outputs = defaultdict(set)
    module = None
    statement = ""

    with open(path) as handle:
        lines = handle.read().split("\n")

    # Port directions of every module, for the kept submodules
    for line in lines:
        found = re.match(r"\s*module\s+([^\s(]+)", line)
        if found:
            module = found.group(1).lstrip("\\")
            continue
        found = re.match(r"\s*output\s+(\[[^\]]*\]\s*)?(\S+);", line)
        if found and module:
            module_outputs[module].add(found.group(2).lstrip("\\"))

    module = None
    for line in lines:
        found = re.match(r"\s*module\s+([^\s(]+)", line)
        if found:
            module = found.group(1).lstrip("\\")
            continue
        if module != top:
            continue
        if line.startswith("endmodule"):
            break
        found = re.match(r"\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+);", line)
        if found:
            name = found.group(4).lstrip("\\")
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
            continue
        if statement:
            statement += line + "\n"
        elif re.match(r"  [^ .].*\($", line) and not line.lstrip().startswith(("wire", "assign")):
            statement = line + "\n"
        if statement and line.strip() == ");":
            head = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
            kind = head.group(1).lstrip("\\")
            name = head.group(2).lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"^\s+\.(\w+)\((.*)\),?$", statement, re.M):
                pins[pin] = split_nets(value)
            cells[name] = (kind, pins)
            statement = ""

    return cells, inputs, module_outputs


def analyse(cells, inputs, module_outputs):
    driver = {}
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            output = pin in OUTPUT_PINS or pin in module_outputs.get(kind, ())
            for net in nets:
                if output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_start(name):
        kind = cells[name][0]
        return kind.startswith("DFF") or kind.startswith("TIE") or kind in module_outputs

    def is_buffer(name):
        return cells[name][0].startswith("BUF")

    # Longest path in cells back to a start point, with the start it came from
    memo = {}

    def depth(net):
        if net in memo:
            return memo[net]
        if net in inputs or net not in driver:
            memo[net] = (0, net, {net} if net in inputs else set())
            return memo[net]
        name, _ = driver[net]
        if is_start(name):
            memo[net] = (0, name, set())
            return memo[net]
        best = (0, name)
        ports = set()
        for pin, nets in cells[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            for source in nets:
                level, start, seen = depth(source)
                ports |= seen
                if level > best[0] or best[1] == name:
                    best = (level, start)
        level = best[0] + (0 if is_buffer(name) else 1)
        memo[net] = (level, best[1], ports)
        return memo[net]

    sys.setrecursionlimit(100000)
    rows = []
    for name, (kind, pins) in cells.items():
        if not kind.startswith("ICG"):
            continue
        enable = pins["ENA"][0]
        level, start, ports = depth(enable)
        clocked = []
        pending = list(pins["GCLK"])
        while pending:
            net = pending.pop()
            for load, pin in loads[net]:
                if cells[load][0].startswith("BUF"):
                    pending.extend(cells[load][1]["Y"])
                elif pin == "CLK":
                    clocked.append(load)
        rows.append((name, enable, level, start, sorted(ports), sorted(clocked)))
    return rows


def group_label(flops):
    # Common prefix of the clocked flops, cut at a name boundary
    if not flops:
        return "-"
    prefix = flops[0]
    for flop in flops[1:]:
        while not flop.startswith(prefix):
            prefix = prefix[:-1]
    cut = max(prefix.rfind("."), prefix.rfind("["))
    return (prefix[:cut] if cut > 0 else prefix) or flops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="iocu_slice")
    parser.add_argument("--max-depth", type=int)
    parser.add_argument("--no-inputs", action="store_true")
    parser.add_argument("--all", action="store_true", help="list every gate, not only the deepest")
    args = parser.parse_args()

    cells, inputs, module_outputs = parse(args.netlist, args.top)
    rows = analyse(cells, inputs, module_outputs)
    if not rows:
        print("no clock gate found")
        return 1

    def order(row):
        number = re.search(r"(\d+)$", row[0])
        return int(number.group(1)) if number else 0

    failures = 0
    print(f"{'gate':<16} {'depth':>5}  {'inputs':<24} {'longest from':<44} {'flops':>5}  group")
    for name, enable, level, start, ports, clocked in sorted(rows, key=order):
        bad = (args.max_depth is not None and level > args.max_depth) or (args.no_inputs and bool(ports))
        failures += bad
        if args.all or bad or ports or level > 3:
            print(f"{name:<16} {level:>5}  {','.join(ports) or '-':<24} {start:<44} {len(clocked):>5}  "
                  f"{group_label(clocked)}{'  FAIL' if bad else ''}")
    deepest = max(row[2] for row in rows)
    with_inputs = sum(1 for row in rows if row[4])
    print(f"{len(rows)} gates, deepest enable {deepest} cells, {with_inputs} with an input port in the cone")
    if failures:
        print(f"{failures} gates break the rule")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
