#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# version_bit_folded.py : folds one version bit into the read logic
# ---------------------------------------------------------------------------
# Deliberate test bug: the load of version bit 1 is tied to a constant net
# of its own, as if synthesis had merged the bit into the read logic, so that
# the version bit check of the netlist must fail.
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

net = r"\\u_core\.u_csr\.g_version\[1\]\.u_tie\.q\s"
loads = list(re.finditer(r"\.(?!L_HI)\w+\(\s*" + net + r"\)", text))
if not loads:
    sys.exit("no load of version bit 1 in %s" % path)

text = re.sub(r"\.((?!L_HI)\w+)\(\s*" + net + r"\)", r".\1(1'b1)", text)
with open(path, "w") as handle:
    handle.write(text)
print("tied %d load(s) of version bit 1 to 1'b1 in %s" % (len(loads), path))
