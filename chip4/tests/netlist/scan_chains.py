#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : scan chain order to scan shift bench parameters
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# Output pins of the kit cells that can stand on a clock path or drive a net
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

CLOCK_PORT = "clk"
SCAN_PINS  = ("SCD", "SCE")


class ChainError(Exception):
    pass


# ===========================================================================
# Chain order file
# ===========================================================================
# One line a chain: its scan input port, its flip-flops from scan_in to
# scan_out, each with ":rise" or ":fall" for its clock edge, and its scan
# output port. Blank lines and text after '#' are ignored.
PORT = re.compile(r"(scan_in|scan_out)\[(\d+)\]$")


def read_chains(path):
    chains = {}
    stated = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            first = PORT.match(words[0])
            last = PORT.match(words[-1])
            if (len(words) < 3 or not first or not last or first.group(1) != "scan_in"
                    or last.group(1) != "scan_out" or first.group(2) != last.group(2)):
                raise ChainError("%s:%d: unparsed line: %s" % (path, number, line.strip()[:160]))
            index = int(first.group(2))
            if index in chains:
                raise ChainError("%s:%d: chain %d listed twice" % (path, number, index))
            chains[index] = []
            stated[index] = []
            for word in words[1:-1]:
                name, _, edge = word.rpartition(":")
                if not name or edge not in ("rise", "fall"):
                    raise ChainError("%s:%d: unparsed flip-flop %s" % (path, number, word))
                chains[index].append(plain(name))
                stated[index].append(edge)
    if not chains:
        raise ChainError("%s: no chain" % path)
    return chains, stated


def plain(name):
    return name.replace("\\", "")


# ===========================================================================
# Netlist
# ===========================================================================
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"\b([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?" + identifier + r"\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

    cells = {}
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in keywords:
            continue
        pins = {pin: net_name(net) for pin, net in connection.findall(body.strip())}
        cells[plain(name)] = (master, pins)

    aliases = {}
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", text):
        aliases[net_name(left)] = net_name(right)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return cells, drivers, aliases


def net_name(text):
    return plain(text).replace(" ", "")


# ===========================================================================
# Clock edge of a flip-flop
# ===========================================================================
# The clock pin is traced back to the clk pad through buffers, inverters,
# clock gates and the test input of the clock multiplexers, counting
# inversions. Any other cell on the way leaves the edge unknown.
def clock_edge(cells, drivers, aliases, instance):
    net = cells[instance][1].get("CLK", "")
    inverted = False
    for _ in range(1000):
        while net in aliases:
            net = aliases[net]
        if net == CLOCK_PORT:
            return "fall" if inverted else "rise"
        driver = drivers.get(net)
        if driver is None:
            return "unknown"
        master, pins = cells[driver]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins.get("A", "")
        elif re.match(r"sg13g2_inv_", master):
            net = pins.get("A", "")
            inverted = not inverted
        elif re.match(r"sg13g2_s?lgcp_", master):
            net = pins.get("CLK", "")
        elif re.match(r"sg13g2_mux2_", master):
            net = pins.get("A1", "")
        elif master == "sg13g2_IOPadIn":
            net = pins.get("pad", "")
        else:
            return "unknown"
    return "unknown"


# ===========================================================================
# Bench parameters
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Reads a scan chain order file and a stitched netlist, "
                                                 "and writes the parameters of the scan shift bench.")
    parser.add_argument("chains", help="chain order file")
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--ports", type=int, default=4, help="scan_in and scan_out ports of the chip")
    arguments = parser.parse_args()

    try:
        chains, stated = read_chains(arguments.chains)
        cells, drivers, aliases = read_netlist(arguments.netlist)
        if not cells:
            raise ChainError("%s: no cell found" % arguments.netlist)

        missing = [index for index in range(arguments.ports) if index not in chains]
        if missing:
            raise ChainError("no chain from scan_in[%d]" % missing[0])

        listed = set()
        for index in sorted(chains):
            if index >= arguments.ports:
                raise ChainError("chain %d has no scan port (ports 0 to %d)" % (index, arguments.ports - 1))
            for flop in chains[index]:
                if flop in listed:
                    raise ChainError("%s stands in more than one place" % flop)
                listed.add(flop)
                if flop not in cells:
                    raise ChainError("chain %d: %s is not in the netlist" % (index, flop))
                master, pins = cells[flop]
                if not all(pin in pins for pin in SCAN_PINS):
                    raise ChainError("chain %d: %s (%s) is not a scan flip-flop" % (index, flop, master))
    except (OSError, ChainError) as error:
        print("FAIL: %s" % error)
        return 1

    print("%-6s %-8s %s" % ("chain", "count", "falling-edge flip-flops (positions from scan_in)"))
    for index in sorted(chains):
        traced = [clock_edge(cells, drivers, aliases, flop) for flop in chains[index]]
        edges = stated[index]
        falling = [position for position, edge in enumerate(edges) if edge == "fall"]
        text = ", ".join(str(p) for p in falling) if falling else "none"
        if len(falling) > 8:
            text = "%d, from %d to %d" % (len(falling), falling[0], falling[-1])
        print("%-6d %-8d %s" % (index, len(edges), text))

        differ = [p for p, edge in enumerate(traced) if edge != "unknown" and edge != edges[p]]
        unknown = traced.count("unknown")
        if differ:
            print("note: chain %d: the netlist gives another clock edge at %s"
                  % (index, ", ".join(str(p) for p in differ[:10])))
        if unknown:
            print("note: chain %d: no clock edge traced for %d flip-flops" % (index, unknown))

        # The simulation judges this; the note tells where to look.
        first_rising = edges.index("rise") if "rise" in edges else len(edges)
        late = [p for p in falling if p > first_rising]
        if late:
            print("note: chain %d has falling-edge flip-flops after a rising-edge one, at %s"
                  % (index, ", ".join(str(p) for p in late[:10])))

    outside = [name for name, (master, pins) in cells.items()
               if all(pin in pins for pin in SCAN_PINS) and name not in listed]
    if outside:
        print("note: %d scan flip-flops of the netlist stand in no chain, such as %s" % (len(outside), outside[0]))

    order = sorted(chains)
    with open(arguments.header, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % len(order))
        header.write("localparam int CHAIN_PORT [CHAINS] = '{%s};\n" % ", ".join(str(i) for i in order))
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(len(chains[i])) for i in order))
    print("%d chains, %d flip-flops, parameters in %s" % (len(order), len(listed), arguments.header))
    return 0


if __name__ == "__main__":
    sys.exit(main())
