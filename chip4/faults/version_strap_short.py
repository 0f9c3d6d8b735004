#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# version_strap_short.py : cuts one version bit's Metal2 strap short
# ---------------------------------------------------------------------------
# Deliberate test bug: the strap of version bit 2 is made to stop 1 um past
# its Via1 on the tie cell, short of the partner's output pin, so that the
# floorplan check with its version straps must fail.
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()


def location(name):
    match = re.search(r"^ *- " + re.escape(name) + r" \S+ \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    if not match:
        sys.exit("no placed %s in %s" % (name.replace("\\", ""), path))
    return int(match.group(1)), int(match.group(2))


dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
prefix = r"u_core.u_csr.g_version\[2\]"
partner_x, partner_y = location(prefix + ".u_partner")
net = re.search(r"^ *- " + re.escape(prefix) + r"\.u_tie\.q .*?;\n", text, re.M | re.S)
if not net:
    sys.exit("no net of version bit 2 in %s" % path)
tie = re.search(r"\( (" + re.escape(prefix) + r"\.u_tie\.\S+) L_(HI|LO) \)", net.group(0))
tie_x, tie_y = location(tie.group(1))
north = partner_y > tie_y

# Via1 on the tie cell
vias = [(int(x), int(y)) for x, y in re.findall(r"NEW Metal1 \( (\d+) (\d+) \) Via1_\w+", net.group(0))
        if tie_x <= int(x) <= tie_x + 1.92 * dbu and tie_y <= int(y) <= tie_y + 3.78 * dbu]
if len(vias) != 1:
    sys.exit("%d Via1 cuts on the tie cell of version bit 2, expected 1" % len(vias))
via_x, via_y = vias[0]

# Metal2 over that cut, running on towards the partner
segment = re.compile(r"Metal2 \( %d (\d+) \) \( \* (\d+) \)" % via_x)
straps = []
for match in segment.finditer(net.group(0)):
    ends = [int(match.group(1)), int(match.group(2))]
    far = 1 if (ends[1] > ends[0]) == north else 0
    if min(ends) <= via_y <= max(ends) and (ends[far] > via_y) == north and ends[far] != via_y:
        straps.append((match, far + 1))
if len(straps) != 1:
    sys.exit("%d Metal2 straps over the Via1 of version bit 2, expected 1" % len(straps))
strap, far_group = straps[0]
end = via_y + dbu if north else via_y - dbu
body = net.group(0)[:strap.start(far_group)] + str(end) + net.group(0)[strap.end(far_group):]
text = text[:net.start()] + body + text[net.end():]
with open(path, "w") as handle:
    handle.write(text)
print("cut the strap of version bit 2 at y %.2f in %s" % (end / dbu, path))
