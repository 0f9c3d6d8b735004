#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_version_bits.py : version field of ID on its own tie cells
# ---------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS  = {"L_HI", "L_LO", "X", "Y", "Q", "Q_N", "GCLK", "p2c", "pad", "A_DOUT", "A_DOUT_", "B_DOUT"}
TIE_PIN  = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def cell_pins(netlist):
    for master, name, body in INSTANCE.findall(netlist):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield master, name.strip().lstrip("\\"), pins


def main():
    parser = argparse.ArgumentParser(description="Checks that each bit of the ID version field is driven "
                                                 "by a tie cell of its own that feeds the read logic.")
    parser.add_argument("netlist")
    parser.add_argument("--version", type=int, required=True, help="value of the version field")
    parser.add_argument("--prefix", default="u_core.u_csr.g_version")
    parser.add_argument("--bits", type=int, default=4)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    ties = {}
    loads = {}
    drivers = {}
    for master, name, pins in cell_pins(text):
        for pin, net in pins.items():
            if master in TIE_PIN and pin == TIE_PIN[master]:
                drivers.setdefault(net, []).append(name)
            elif pin not in OUTPUTS:
                loads.setdefault(net, []).append((master, name))
        if name.startswith(arguments.prefix + "["):
            ties[name] = (master, pins)

    failures = []
    for bit in range(arguments.bits):
        value = (arguments.version >> bit) & 1
        master = "sg13g2_tiehi" if value else "sg13g2_tielo"
        found = [(name, cell) for name, cell in ties.items() if name.startswith(f"{arguments.prefix}[{bit}].")]

        # Beside its tie, a tie cell of the other value with an open output
        # is the bit's partner, which a version change joins in its place.
        partners = [name for name, (kind, pins) in found
                    if len(found) > 1 and kind in TIE_PIN and kind != master and not pins.get(TIE_PIN[kind])]
        found = [(name, cell) for name, cell in found if name not in partners]
        if len(found) != 1:
            failures.append(f"bit {bit}: {len(found)} tie cells, expected 1")
            continue
        name, (kind, pins) = found[0]
        if kind != master:
            failures.append(f"bit {bit}: {name} is {kind}, expected {master} for value {value}")
            continue
        net = pins.get(TIE_PIN[kind])
        if not net:
            failures.append(f"bit {bit}: {name} drives no net")
            continue
        if drivers.get(net, []) != [name]:
            failures.append(f"bit {bit}: net {net} is driven by {drivers.get(net)}")
        logic = [load for load in loads.get(net, []) if load[0] not in TIE_PIN]
        if not logic:
            failures.append(f"bit {bit}: net {net} of {name} reaches no logic")
            continue
        print(f"bit {bit}: {kind} {name} -> {len(logic)} load(s): "
              + ", ".join(f"{load_name} ({load_master})" for load_master, load_name in logic)
              + "".join(f"; partner {partner} (open)" for partner in partners))
    extra = [name for name in ties if not any(name.startswith(f"{arguments.prefix}[{bit}].") for bit in range(arguments.bits))]
    if extra:
        failures.append(f"tie cells outside the field: {extra}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("version bits: FAIL")
        return 1
    print(f"version bits: PASS, {arguments.bits} tie cells of their own for version {arguments.version}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
