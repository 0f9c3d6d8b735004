#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_resets.py : asynchronous reset pins come from reset sources
# ---------------------------------------------------------------------------
# Every asynchronous clear or set of a flip-flop in the flat netlist must
# trace back, through combinational cells only, to the reset synchronizers,
# the SPI shifter's clear (spi_cs_n and its chip-reset hold) or a constant.
# A datapath register in that cone would make a clear that static timing
# does not check (review finding R10).

import argparse
import glob
import os
import re
import sys

RESET_PINS = ("RESET_B", "SET_B")

ALLOWED_REGISTERS = (
    r"u_core\.u_clk_reset\.",
    r"u_core\.u_bclk_reset\.",
    r"u_core\.u_tdm_if\.u_frame_reset\.",
    r"u_core\.u_tdm_if\.u_tdm_reset_sync\.",
    r"u_core\.u_spi_if\.hold_q",
)

ALLOWED_PORTS = ("rst_n", "spi_cs_n", "test_mode")


# ===========================================================================
# Liberty: pin directions and sequential cells
# ===========================================================================

def read_liberty(paths):
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b", line)
                if match and cell:
                    sequential.add(cell)
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions, sequential


# ===========================================================================
# Netlist: instances and their connections
# ===========================================================================

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    name = r"(\\\S+|[\w$]+)"
    instance_pattern = re.compile(r"\b([\w$]+)\s+" + name + r"\s*\((.*?)\)\s*;", re.S)
    connection_pattern = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    instances = []
    for match in instance_pattern.finditer(text):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for connection in connection_pattern.finditer(body.strip()):
            pins[connection.group(1)] = connection.group(2).strip()
        if pins:
            instances.append((master, instance.lstrip("\\"), pins))
    assigns = {}
    for match in re.finditer(r"\bassign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(\S+(?:\s*\[[^\]]*\])?)\s*;", text):
        assigns[normal(match.group(1))] = normal(match.group(2))
    return instances, assigns


def normal(net):
    return net.replace(" ", "").lstrip("\\")


# ===========================================================================
# Trace
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        paths += glob.glob(os.path.expandvars(pattern))
    if not paths:
        print("FAIL: no Liberty file found")
        return 1
    directions, sequential = read_liberty(paths)
    instances, assigns = read_netlist(arguments.netlist)

    drivers = {}
    unknown = set()
    for master, instance, pins in instances:
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[normal(net)] = (master, instance, pins)
    if unknown:
        print("FAIL: cells without Liberty: " + ", ".join(sorted(unknown)))
        return 1

    allowed_register = re.compile("|".join(ALLOWED_REGISTERS))
    checked = 0
    failures = []
    cache = {}

    def sources(net, depth=0):
        net = normal(net)
        if net in cache:
            return cache[net]
        if depth > 200:
            return {("loop", net)}
        found = set()
        while net in assigns:
            net = assigns[net]
        if re.fullmatch(r"\d+'[bh][01]+|1'b[01]", net):
            found.add(("constant", net))
        elif net in drivers:
            master, instance, pins = drivers[net]
            if master in sequential:
                found.add(("register", instance))
            elif not any(directions[master].get(pin) == "input" for pin in pins):
                found.add(("constant", instance))
            else:
                for pin, source in pins.items():
                    if directions[master].get(pin) == "input":
                        found |= sources(source, depth + 1)
        else:
            found.add(("port", net.split("[")[0]))
        cache[net] = found
        return found

    for master, instance, pins in instances:
        if master not in sequential:
            continue
        for pin in RESET_PINS:
            if pin not in pins:
                continue
            checked += 1
            for kind, name in sources(pins[pin]):
                if kind == "register" and allowed_register.match(name):
                    continue
                if kind == "port" and name in ALLOWED_PORTS:
                    continue
                if kind == "constant":
                    continue
                failures.append(f"{instance}/{pin} <- {kind} {name}")

    if checked == 0:
        print("FAIL: no asynchronous reset pin found")
        return 1
    for failure in failures[:20]:
        print("FAIL: " + failure)
    if failures:
        print(f"FAIL: {len(failures)} reset pins reach other sources, of {checked}")
        return 1
    print(f"PASS: {checked} asynchronous reset pins trace to reset sources only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
