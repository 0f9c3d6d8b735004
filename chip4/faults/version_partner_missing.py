#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# version_partner_missing.py : removes one version tie partner from a DEF
# ---------------------------------------------------------------------------
# Deliberate test bug: the partner tie cell beside version bit 2 is taken
# out of the layout, so that the floorplan check with its version partners
# must fail.
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

partner = r"u_core\.u_csr\.g_version\\\[2\\\]\.u_partner"
component = re.compile(r"^ *- " + partner + r" sg13g2_tie(hi|lo) [^;]*;\n", re.M)
found = component.findall(text)
if len(found) != 1:
    sys.exit("%d partner cells of version bit 2 in %s, expected 1" % (len(found), path))
if re.search(r"\( " + partner + r" ", text):
    sys.exit("the partner of version bit 2 is on a net in %s" % path)

count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
text = component.sub("", text)

# Its name in the register file's group
groups = re.search(r"^GROUPS \d+ ;.*?^END GROUPS", text, re.M | re.S)
if groups:
    members = re.sub(r" " + partner + r"(?=\s)", "", groups.group(0))
    text = text[:groups.start()] + members + text[groups.end():]
with open(path, "w") as handle:
    handle.write(text)
print("removed the partner of version bit 2 from %s" % path)
