#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pad_currents.py : core supply current through each supply pad
# ---------------------------------------------------------------------------
"""Sums, for each core supply pad, the current of the grid segments that
cross the edge of its bond pad, from the segment currents of sign-off's IR
check. The bond pads are taken from the bond table of the pinout document."""

import argparse
import csv
import re
import sys
from pathlib import Path

BOND_PAD_UM = 70.0
TOLERANCE_UM = 0.01


def read_bond_table(path, rails):
    """Lead, rail, side and bond pad centre of every pad of the rails."""
    pads = []
    in_table = False
    for line in Path(path).read_text().splitlines():
        if line.startswith(".. table:: Bond table"):
            in_table = True
            continue
        if not in_table:
            continue
        words = re.split(r"\s{2,}", line.strip())
        if len(words) == 7 and words[0].isdigit() and words[1] in rails:
            pads.append({"lead": int(words[0]), "rail": words[1], "side": words[3],
                         "x": float(words[5]), "y": float(words[6])})
        elif pads and not line.strip():
            break
    return pads


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def pad_currents(path, pads):
    """Current through each pad's edge, in A."""
    half = BOND_PAD_UM / 2
    boxes = [(p["x"] - half, p["y"] - half, p["x"] + half, p["y"] + half) for p in pads]
    totals = [0.0] * len(pads)
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or "Current" not in header[6]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for row in reader:
            x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            for number, box in enumerate(boxes):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    totals[number] += abs(current)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Core supply current through each supply pad.")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.current.csv of the IR check")
    parser.add_argument("--pinout", required=True, help="pinout document with the bond table")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--run", default="", help="run that made the currents, for the heading")
    arguments = parser.parse_args()

    failures = []
    print("pad currents%s" % (" of run %s" % arguments.run if arguments.run else ""))
    print("%-5s %-5s %-6s %10s" % ("lead", "rail", "side", "current"))
    for net in arguments.nets:
        pads = read_bond_table(arguments.pinout, {net})
        path = Path(arguments.ir_dir) / ("%s.current.csv" % net)
        if not pads:
            failures.append("no %s pad in the bond table of %s" % (net, arguments.pinout))
            continue
        if not path.is_file():
            failures.append("no %s" % path)
            continue
        try:
            totals = pad_currents(path, pads)
        except (ValueError, IndexError) as error:
            failures.append(str(error))
            continue
        for pad, total in sorted(zip(pads, totals), key=lambda item: item[0]["lead"]):
            print("%-5d %-5s %-6s %7.2f mA" % (pad["lead"], net, pad["side"], 1e3 * total))
        if not any(totals):
            failures.append("%s: no current crosses any bond pad edge" % net)
        print("%s: %d pads, %.2f mA in all" % (net, len(pads), 1e3 * sum(totals)))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("pad currents: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
