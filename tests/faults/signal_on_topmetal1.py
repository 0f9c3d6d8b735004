#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signal_on_topmetal1.py : moves one signal wire of a DEF to TopMetal1
# ---------------------------------------------------------------------------
# Deliberate test bug: the first Metal4 segment of a signal net is put on
# TopMetal1, so that the floorplan check of the routed DEF must fail.
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()

in_nets = False
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and "NEW Metal4 " in line:
        lines[number] = line.replace("NEW Metal4 ", "NEW TopMetal1 ", 1)
        break
else:
    sys.exit("no Metal4 segment of a signal net in %s" % path)

with open(path, "w") as handle:
    handle.writelines(lines)
print("moved to TopMetal1: line %d of %s" % (number + 1, path))
