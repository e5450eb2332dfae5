#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_count.py: cell counts and threshold shares of a netlist
# ---------------------------------------------------------------------------
import re
import sys
from collections import Counter


def slvt_share_max(path="flow/settings.tcl"):
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^set\s+slvt_share_max\s+([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit("cell_count: no slvt_share_max in " + path)


def count(path):
    cells = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "reg"):
                cells[match.group(1)] += 1
    return cells


def main():
    cells = count(sys.argv[1])
    macros = {name: n for name, n in cells.items() if name.startswith(("fakeram", "fakeregfile", "cdeq_"))}
    standard = {name: n for name, n in cells.items() if name not in macros}
    total = sum(standard.values())
    flavours = Counter()
    for name, n in standard.items():
        flavours[name.rsplit("_", 1)[-1]] += n
    flops = sum(n for name, n in standard.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in standard.items() if name.startswith("ICG"))
    slvt = flavours["SL"] / total if total else 0.0

    print(f"standard cells  {total}")
    print(f"flops           {flops}")
    print(f"clock gates     {gates}")
    for name, n in sorted(macros.items()):
        print(f"macro {name:<22} {n}")
    for flavour in ("L", "R", "SL"):
        print(f"flavour {flavour:<3} {flavours[flavour]:>7}  {flavours[flavour] / max(total, 1):6.1%}")
    limit = slvt_share_max()
    if slvt > limit:
        print(f"SLVT share {slvt:.1%} is over {limit:.0%}")
        sys.exit(1)


if __name__ == "__main__":
    main()
