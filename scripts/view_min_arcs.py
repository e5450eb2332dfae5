#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_min_arcs.py: give a timing view's clock-to-output arcs the shortest
# arrival
# ---------------------------------------------------------------------------
# Usage: view_min_arcs.py LATE.lib SPREAD.tsv EARLY.lib [LIBRARY]
#
# LATE.lib is a view from write_timing_model, whose clock-to-output arcs
# (timing_type rising_edge) carry the longest arrival at each port. EARLY.lib
# is written with the shortest, and named LIBRARY where that is given.
# SPREAD.tsv, from flow/view_arcs.tcl, gives each clocked output's rise and
# fall spread: the longest less the shortest arrival, in ps. Every value of
# an arc's cell_rise table is lowered by the rise spread, and of cell_fall by
# the fall spread; transition tables and every other arc are copied as they
# are. The run stops, and writes nothing, on a view not in ps, a clocked
# output without a spread, a spread for a port without such an arc, a
# negative spread or value, a table that is not on one line, or a LIBRARY
# for a view without one library line.
import re
import sys

PIN = re.compile(r'^\s*pin\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\s*\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")]+?)("?\s*\)\s*\{)')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def fail(message):
    raise SystemExit("view_min_arcs: " + message)


def read_spread(path):
    spread = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected port, rise and fall spread: {line.strip()}")
            port, edges = fields[0], {}
            for edge, text in zip(("cell_rise", "cell_fall"), fields[1:]):
                if text == "-":
                    continue
                try:
                    value = float(text)
                except ValueError:
                    fail(f"{path}:{number}: spread '{text}' is not a number")
                if value < 0.0:
                    fail(f"{path}:{number}: negative spread {value} for {port}")
                edges[edge] = value
            if port in spread:
                fail(f"{path}:{number}: {port} given twice")
            spread[port] = edges
    if not spread:
        fail(f"{path}: no spread")
    return spread


def rewrite(lines, spread):
    if not any(re.match(r'^\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        fail("the view's time unit is not 1ps")
    out, used, edited = [], set(), 0
    pin = None
    in_timing = False
    timing_type = None
    table = None
    depth = 0
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            in_timing, timing_type, timing_depth = True, None, depth
        match = TYPE.match(line)
        if match and in_timing:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match and in_timing:
            if timing_type is None:
                fail(f"line {number}: a table before its timing_type")
            if timing_type == "rising_edge":
                table = match.group(1)
        if table and line.lstrip().startswith("values("):
            match = VALUES.match(line)
            if not match:
                fail(f"line {number}: table of {pin} is not on one line")
            edges = spread.get(pin)
            if edges is None or table not in edges:
                fail(f"line {number}: no {table} spread for the clocked output {pin}")
            values = [float(v) - edges[table] for v in match.group(2).split(",")]
            if min(values) < 0.0:
                fail(f"line {number}: {pin} {table} would fall below zero")
            line = match.group(1) + ",".join(f"{v:.5f}" for v in values) + match.group(3)
            used.add((pin, table))
            edited += 1
            table = None
        depth += line.count("{") - line.count("}")
        if in_timing and depth <= timing_depth:
            in_timing, timing_type, table = False, None, None
        out.append(line)
    unused = sorted(f"{port} {edge}" for port, edges in spread.items()
                    for edge in edges if (port, edge) not in used)
    if unused:
        fail(f"{len(unused)} spreads without a clock-to-output arc, first {unused[0]}")
    if depth != 0:
        fail(f"unbalanced braces ({depth}) at the end of the view")
    return out, edited


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: view_min_arcs.py LATE.lib SPREAD.tsv EARLY.lib [LIBRARY]")
    source, spread_path, target = sys.argv[1:4]
    spread = read_spread(spread_path)
    with open(source) as view:
        lines = view.readlines()
    out, edited = rewrite(lines, spread)
    if len(sys.argv) == 5:
        named = [n for n, line in enumerate(out) if LIBRARY.match(line)]
        if len(named) != 1:
            fail(f"{len(named)} library lines in {source}, expected one")
        out[named[0]] = LIBRARY.sub(lambda m: m.group(1) + sys.argv[4] + m.group(3), out[named[0]])
    note = ('  comment                        : "clock-to-output arcs at the shortest '
            'arrival, by scripts/view_min_arcs.py";\n')
    out = [note if re.match(r'^\s*comment\s*:', line) else line for line in out]
    with open(target, "w") as view:
        view.writelines(out)
    largest = max(value for edges in spread.values() for value in edges.values())
    print(f"view_min_arcs: {edited} tables of {len(spread)} outputs lowered, "
          f"largest spread {largest:.2f} ps, to {target}")


if __name__ == "__main__":
    main()
