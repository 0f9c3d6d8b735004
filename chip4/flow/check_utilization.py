#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_utilization.py : four-lane utilization and outline held to targets
# ---------------------------------------------------------------------------

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_utilization as base  # noqa: E402

# ===========================================================================
# Targets
# ===========================================================================
# The outline is set from the synthesized netlist with its scan flip-flops
# at 56%. Repair, the clock tree, spares and ties then add cells, so the
# layout may stand above the target, but by at most four points: beyond
# that the outline no longer holds the netlist and must be set again. Below
# the target the die is larger than the logic needs.
TARGET_PCT  = 56.0
HEADROOM    = 4.0
MARGIN_UM   = 375.0
SQUARE_TOL  = 1.0

# The core's edges snap to the site width and the row height, so a core set
# at the target may hold its cells just under it. The layout stands under
# the target only when its core is wider or taller than the target's by
# more than one row.
ROW_HEIGHT  = 3.78


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF of the four-lane die, held to "
                                                 "the target that set its outline.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the sites and every master")
    parser.add_argument("--core", type=float, nargs=4, required=True, metavar=("LLX", "LLY", "URX", "URY"),
                        help="core area in um")
    parser.add_argument("--config", default="chip4/flow/config.mk", help="flow settings with DIE_SIZE and CORE_SIZE")
    arguments = parser.parse_args()

    failures = []
    try:
        masters, sites = base.read_lefs(arguments.lef)
        components, _ = base.read_def(arguments.def_file, masters, sites)
        sizes, margin = base.read_margin(arguments.config)
    except (OSError, base.CheckError) as error:
        print("FAIL: %s" % error)
        return 1

    core = arguments.core
    width = core[2] - core[0]
    height = core[3] - core[1]
    core_area = width * height
    groups = {"standard cells": [0, 0.0], "macros": [0, 0.0]}
    for name, master in components:
        kind = masters[master]["class"]
        if base.EXCLUDED.match(kind):
            continue
        if not base.COUNTED.match(kind):
            print("FAIL: master %s of %s has LEF class %s, neither counted nor left out" % (master, name, kind))
            return 1
        cell_width, cell_height = masters[master]["size"]
        group = "macros" if kind.startswith("BLOCK") else "standard cells"
        groups[group][0] += 1
        groups[group][1] += cell_width * cell_height
    area = groups["standard cells"][1] + groups["macros"][1]
    utilization = 100.0 * area / core_area

    print("%-16s %8s %14s" % ("", "count", "area (um2)"))
    for group, (count, group_area) in groups.items():
        print("%-16s %8d %14.0f" % (group, count, group_area))
    print("core %.2f x %.2f um, %.0f um2" % (width, height, core_area))
    print("utilization %.1f%% (standard cells and macros over the core), target %.0f%% to %.0f%%"
          % (utilization, TARGET_PCT, TARGET_PCT + HEADROOM))
    print("outline at %.0f%%: core %.1f um, die %.1f um"
          % (TARGET_PCT, math.sqrt(area / (TARGET_PCT / 100.0)), math.sqrt(area / (TARGET_PCT / 100.0)) + margin))

    # Targets
    target_side = math.sqrt(area / (TARGET_PCT / 100.0))
    if max(width, height) > target_side + ROW_HEIGHT:
        failures.append("utilization %.2f%% lies under the target of %.0f%%: the core is %.1f um, over the %.1f um "
                        "that the target gives by more than a row" % (utilization, TARGET_PCT, max(width, height),
                                                                       target_side))
    if utilization > TARGET_PCT + HEADROOM:
        failures.append("utilization %.1f%% lies over %.0f%%, so the outline must be set again"
                        % (utilization, TARGET_PCT + HEADROOM))
    if abs(width - height) > SQUARE_TOL:
        failures.append("core %.2f x %.2f um is not square" % (width, height))
    if abs(width - sizes["CORE_SIZE"]) > SQUARE_TOL:
        failures.append("core width %.2f um differs from CORE_SIZE %g" % (width, sizes["CORE_SIZE"]))
    if abs(margin - 2 * MARGIN_UM) > 1e-6:
        failures.append("die and core differ by %g um, not 2 x %g" % (margin, MARGIN_UM))

    for failure in failures:
        print("FAIL: " + failure)
    print("utilization check: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
