#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_utilization.py : core utilization and the outline it sets
# ---------------------------------------------------------------------------

import argparse
import math
import re
import sys

# Utilization counts standard cells and SRAMs over the core area. Fill and
# decap cells (LEF class CORE SPACER), well taps and end caps are left out,
# and so are the pads and the pad ring's fillers, corners and bond pads.
COUNTED = re.compile(r"CORE( (FEEDTHRU|TIEHIGH|TIELOW|ANTENNACELL))?$|BLOCK( \S+)?$")
EXCLUDED = re.compile(r"CORE (SPACER|WELLTAP)$|ENDCAP( \S+)?$|PAD( \S+)?$|COVER( \S+)?$")

TARGET_PCT = 56.0


class CheckError(Exception):
    pass


# ===========================================================================
# LEF: size and class of every master, height of the sites
# ===========================================================================
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None}
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = None
                    site = None
                elif words[0] == "CLASS" and macro and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        masters[macro]["size"] = size
                    elif site:
                        sites[site] = size
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise CheckError("LEF macro %s has no CLASS or SIZE" % name)
    return masters, sites


# ===========================================================================
# DEF: components and rows
# ===========================================================================
def read_def(path, masters, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("%s: no UNITS DISTANCE MICRONS" % path)
    dbu = float(units.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("%s: no COMPONENTS section" % path)
    components = []
    for item in section.group(2).split(";"):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError("%s: unparsed component: %s" % (path, " ".join(words)[:120]))
        if words[2] not in masters:
            raise CheckError("%s: component %s has master %s, which no LEF defines" % (path, words[1], words[2]))
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise CheckError("%s: COMPONENTS gives %s, %d read" % (path, section.group(1), len(components)))

    # The rows span the core. Their extent is the core box.
    rows = None
    for site, x, y, orient, columns, lines, step_x, step_y in re.findall(
            r"^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        if site not in sites:
            raise CheckError("%s: row site %s has no LEF size" % (path, site))
        width, height = sites[site]
        x0 = float(x) / dbu
        y0 = float(y) / dbu
        x1 = x0 + (int(columns) - 1) * float(step_x) / dbu + width
        y1 = y0 + (int(lines) - 1) * float(step_y) / dbu + height
        box = [x0, y0, x1, y1]
        rows = box if rows is None else [min(rows[0], x0), min(rows[1], y0), max(rows[2], x1), max(rows[3], y1)]
    return components, rows


# ===========================================================================
# Flow settings: margin of the pad ring
# ===========================================================================
def read_margin(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(DIE_SIZE|CORE_SIZE)\s*[:?]?=\s*(\S+)\s*$", line)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise CheckError("%s: %s is not a number: %s" % (path, match.group(1), match.group(2)))
    if set(values) != {"DIE_SIZE", "CORE_SIZE"}:
        raise CheckError("%s: DIE_SIZE and CORE_SIZE are not both set" % path)
    margin = values["DIE_SIZE"] - values["CORE_SIZE"]
    if margin <= 0:
        raise CheckError("%s: DIE_SIZE %g is not larger than CORE_SIZE %g" % (path, values["DIE_SIZE"],
                                                                           values["CORE_SIZE"]))
    return values, margin


# ===========================================================================
# Report
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF, and the square outline "
                                                 "that the target utilization gives for its cell area.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the sites and every master")
    parser.add_argument("--core", type=float, nargs=4, metavar=("LLX", "LLY", "URX", "URY"),
                        help="core area in um (default: the extent of the rows)")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with DIE_SIZE and CORE_SIZE")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="utilization that sets the outline, in %%")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        components, rows = read_def(arguments.def_file, masters, sites)
        sizes, margin = read_margin(arguments.config)

        if arguments.core:
            core = arguments.core
            source = "given"
        elif rows:
            core = rows
            source = "extent of the rows"
        else:
            raise CheckError("%s has no rows, and no core area was given" % arguments.def_file)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if core_area <= 0:
            raise CheckError("empty core area %s" % core)

        groups = {"standard cells": [0, 0.0], "macros": [0, 0.0], "left out": [0, 0.0]}
        for name, master in components:
            kind = masters[master]["class"]
            width, height = masters[master]["size"]
            if EXCLUDED.match(kind):
                group = "left out"
            elif COUNTED.match(kind):
                group = "macros" if kind.startswith("BLOCK") else "standard cells"
            else:
                raise CheckError("master %s of %s has LEF class %s, neither counted nor left out"
                                 % (master, name, kind))
            groups[group][0] += 1
            groups[group][1] += width * height
        area = groups["standard cells"][1] + groups["macros"][1]
        if groups["standard cells"][0] == 0:
            raise CheckError("%s has no standard cell" % arguments.def_file)
    except (OSError, CheckError) as error:
        print("FAIL: %s" % error)
        return 1

    print("%-16s %8s %14s" % ("", "count", "area (um2)"))
    for group, (count, group_area) in groups.items():
        print("%-16s %8d %14.0f" % (group, count, group_area))
    print("core %.2f x %.2f um (%s), %.0f um2" % (core[2] - core[0], core[3] - core[1], source, core_area))
    print("utilization %.1f%% (standard cells and macros over the core)" % (100.0 * area / core_area))

    # Square outline at the target utilization, with the margin of the
    # current floorplan between core and die edge
    core_side = math.sqrt(area / (arguments.target / 100.0))
    die_side = core_side + margin
    print("outline at %.0f%%: core %.1f um, die %.1f um (margin %g um from DIE_SIZE %g and CORE_SIZE %g)"
          % (arguments.target, core_side, die_side, margin, sizes["DIE_SIZE"], sizes["CORE_SIZE"]))
    print("die area %.0f um2" % (die_side * die_side))
    return 0


if __name__ == "__main__":
    sys.exit(main())
