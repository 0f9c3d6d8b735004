#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_breakdown.py : cells per top-level unit of a flat netlist
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
REGISTER = re.compile(r"sg13g2_s?df\w*|sg13g2_dl\w*")


# ===========================================================================
# Units
# ===========================================================================
# A cell belongs to the unit whose instance path it carries: the second
# level below the core (u_core.u_step_unit, u_core.g_lane[0]), the core
# itself, the pad ring, or none where synthesis dropped the path.
def unit_of(name, core):
    parts = name.lstrip("\\").split(".")
    if parts[0].startswith("u_pad_"):
        return "pad ring"
    if parts[0] != core:
        return "no path"
    if len(parts) == 2:
        return core
    return parts[1]


def kind_of(cell):
    if cell.startswith("RM_"):
        return "srams"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if REGISTER.fullmatch(cell):
        return "registers"
    return "logic"


def count(path, core):
    with open(path) as handle:
        text = handle.read()
    cells = collections.defaultdict(collections.Counter)
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        cells[unit_of(name, core)][kind_of(cell)] += 1
    return cells


# ===========================================================================
# Report
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Counts the cells of each top-level unit in a flat netlist.")
    parser.add_argument("netlist", help="flat Verilog netlist with instance paths")
    parser.add_argument("--core", default="u_core", help="instance of the core below the top")
    args = parser.parse_args()

    cells = count(args.netlist, args.core)
    if not cells:
        print("no cell instance in %s" % args.netlist)
        return 1

    kinds = ["logic", "registers", "srams", "pads"]
    rows = sorted(cells.items(), key=lambda item: -sum(item[1].values()))
    width = max(len(unit) for unit, _ in rows) + 2
    print("%-*s %8s %10s %10s %6s %5s" % (width, "unit", "cells", "logic", "registers", "srams", "pads"))
    for unit, counts in rows:
        print("%-*s %8d %10d %10d %6d %5d" % (width, unit, sum(counts.values()), *[counts[k] for k in kinds]))
    total = collections.Counter()
    for counts in cells.values():
        total.update(counts)
    print("%-*s %8d %10d %10d %6d %5d" % (width, "total", sum(total.values()), *[total[k] for k in kinds]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
