#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py : functional patch of the routed netlist
# ---------------------------------------------------------------------------
"""Compare the netlists of the old and the new RTL and write the edits that
give the routed layout the new function.

Synthesis of the new RTL restructures logic that did not change, so gates
are matched by function, not by name or shape. Every net gets a signature:
its value over a few thousand random assignments of the register outputs,
macro and pad outputs, which are named in all three netlists. An endpoint
(register, clock gate, macro or pad input) whose input signature differs
between the old and the new netlist has changed. Its new cone is copied from
the new netlist, reusing a routed net wherever one has the same signature
and that signature is not sparse, since a sparse one (a wide decode) could
match a different function by chance. The proof that the patch is right is
the equivalence check of the patched netlist against the new one."""

import argparse
import collections
import fnmatch
import hashlib
import json
import random
import re
import sys
import threading

WIDTH = 4096
MASK = (1 << WIDTH) - 1
DENSE = WIDTH // 32            # least count of ones and of zeros for reuse


# ===========================================================================
# Liberty
# ===========================================================================

def read_liberty(paths):
    """Output pins with their functions, and the kind of every cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[match.end():index]
            outputs = {}
            inputs = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', tail)
                if direction and direction.group(1) == 'output':
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', tail.split('pin (')[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    inputs.add(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[bus.end():bus.end() + 600]
                if re.search(r'direction\s*:\s*"?output', tail):
                    outputs[bus.group(1)] = None
            kind = 'comb'
            if name.startswith('RM_'):
                kind = 'macro'
            elif name.startswith('sg13g2_IOPad'):
                kind = 'pad'
            elif 'clock_gating_integrated_cell' in body:
                kind = 'gate'
            elif re.search(r'\bff\s*\(', body):
                kind = 'flop'
            elif re.search(r'\blatch\s*\(', body):
                kind = 'latch'
            cells[name] = {'outputs': outputs, 'inputs': inputs, 'kind': kind}
    return cells


def python_function(function):
    """A Liberty function as a Python expression over integer bit vectors."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r"(\w+|\))\s*'", lambda m: '~' + m.group(1), text)
    return compile(text, function, 'eval')


# ===========================================================================
# Verilog netlists
# ===========================================================================

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(' + NAME + r')\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(' + NAME + r"|1'b[01])?\s*\)")
KEYWORDS = {'module', 'input', 'output', 'wire', 'inout', 'assign', 'endmodule'}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = set()
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            if cell not in cells:
                unknown.add(cell)
                continue
            pins = {}
            for connection in CONNECTION.finditer(body):
                if connection.group(2):
                    pins[connection.group(1)] = clean(connection.group(2))
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in cells[cell]['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            sys.exit(f'FAIL: cells without Liberty in {path}: {sorted(unknown)[:5]}')
        if not self.instances:
            sys.exit(f'FAIL: no instances read from {path}')
        for line in re.findall(r'^\s*assign\s+(.*?);', text, re.M | re.S):
            sys.exit(f'FAIL: {path} has an assign statement ({line.strip()[:60]}), which is not read')
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(' + NAME + r')\s*;', text, re.M):
            direction, high, low, name = match.group(1), match.group(2), match.group(3), clean(match.group(4))
            names = [name] if high is None else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
            for port in names:
                self.ports[port] = direction
                if direction == 'input':
                    self.driver.setdefault(port, ('PORT', port))
                else:
                    self.loads[port].append(('PORT', port))

    def kind(self, instance):
        return self.cells[self.instances[instance][0]]['kind']


def register_name(instance):
    """Registers keep their RTL name; the suffix after $ is synthesis's."""
    return instance.split('$')[0]


def random_vector(label):
    seed = int.from_bytes(hashlib.sha256(label.encode()).digest()[:8], 'little')
    return random.Random(seed).getrandbits(WIDTH)


# ===========================================================================
# Signatures
# ===========================================================================

class Values:
    """Bit-parallel simulation of a netlist's logic between named leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.code = {}

    def leaf_label(self, instance, pin):
        kind = self.netlist.kind(instance)
        cell, pins = self.netlist.instances[instance]
        if kind in ('flop', 'latch'):
            return 'register ' + register_name(instance) + (' negated' if pin.endswith('N') else '')
        if kind == 'gate':
            return 'gate ' + self.gate_key(instance)
        return 'instance %s %s' % (instance, pin)

    def gate_key(self, instance):
        """A clock gate is known by its enable and clock, not its name."""
        cell, pins = self.netlist.instances[instance]
        return '%x %x' % (self.of(pins['GATE']), self.of(pins['CLK']))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = 0
        if net == "1'b1":
            value = MASK
        elif net == "1'b0" or net not in self.netlist.driver:
            value = 0
        else:
            instance, pin = self.netlist.driver[net]
            if instance == 'PORT':
                value = random_vector('port ' + pin)
            else:
                cell, pins = self.netlist.instances[instance]
                info = self.netlist.cells[cell]
                if info['kind'] != 'comb':
                    label = self.leaf_label(instance, pin)
                    if label.endswith(' negated'):
                        value = ~random_vector(label[:-len(' negated')]) & MASK
                    else:
                        value = random_vector(label)
                else:
                    function = info['outputs'].get(pin)
                    if function is None:
                        sys.exit(f'FAIL: no function for {cell}/{pin}')
                    key = (cell, pin)
                    if key not in self.code:
                        self.code[key] = python_function(function)
                    scope = {name: self.of(pins[name]) if name in pins else 0 for name in info['inputs']}
                    value = eval(self.code[key], {}, scope) & MASK
        self.memo[net] = value
        return value


# ===========================================================================
# Endpoints
# ===========================================================================

SCAN_PINS = {'SCD', 'SCE', 'TE'}


def endpoint_key(netlist, values, instance):
    kind = netlist.kind(instance)
    if kind in ('flop', 'latch'):
        return 'register ' + register_name(instance)
    if kind == 'gate':
        return 'gate ' + values.gate_key(instance)
    return 'instance ' + instance


def endpoints(netlist, values):
    result = {}
    for instance in netlist.instances:
        if netlist.kind(instance) != 'comb':
            result[endpoint_key(netlist, values, instance)] = instance
    return result


def enable(netlist, values, instance):
    """The condition under which a flip-flop takes its data: the enable of
    the clock gate that its clock comes from, else always. Outside it the
    data pin is free, and synthesis fills it as it likes."""
    cell, pins = netlist.instances[instance]
    net = pins.get('CLK')
    while net in netlist.driver and netlist.driver[net][0] != 'PORT':
        driver, pin = netlist.driver[net]
        driver_cell, driver_pins = netlist.instances[driver]
        kind = netlist.cells[driver_cell]['kind']
        if kind == 'gate':
            return values.of(driver_pins['GATE'])
        if kind != 'comb' or family(driver_cell) not in BUFFERS:
            break
        net = driver_pins['A']
    return MASK


def same(old_value, new_value, mask):
    return (old_value ^ new_value) & mask == 0


BUFFERS = {'buf', 'dlygate4sd1', 'dlygate4sd2', 'dlygate4sd3'}


def family(cell):
    """A cell without its kit prefix and drive strength."""
    name = cell[len('sg13g2_'):] if cell.startswith('sg13g2_') else cell
    return re.sub(r'_\d+$', '', name)


def input_pins(netlist, instance):
    cell, pins = netlist.instances[instance]
    outputs = netlist.cells[cell]['outputs']
    return {pin: net for pin, net in pins.items() if pin not in outputs and pin not in SCAN_PINS}


# ===========================================================================
# DEF locations
# ===========================================================================

def read_locations(path):
    locations = {}
    text = open(path).read()
    section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        name = match.group(1).replace('\\', '')
        locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


# ===========================================================================
# Patch
# ===========================================================================

class Patch:
    def __init__(self, args, cells, new, new_values, layout, layout_values, locations):
        self.args = args
        self.cells = cells
        self.new = new
        self.new_values = new_values
        self.layout = layout
        self.layout_values = layout_values
        self.locations = locations
        self.scan_twin = dict(zip(args.scan_cells.split()[0::2], args.scan_cells.split()[1::2]))
        self.created = {}          # new netlist net -> layout net
        self.instances = []        # (name, cell, {pin: layout net})
        self.nets = []
        self.connect = []          # (instance, pin, net) on existing instances
        self.disconnect = []       # (instance, pin)
        self.reused = set()
        self.count = 0
        self.by_value = {}
        leaves = {}
        for net in layout.driver:
            if net in layout.ports and layout.ports[net] == 'output':
                continue
            value = layout_values.of(net)
            instance, pin = layout.driver[net]
            direct = instance != 'PORT' and layout.kind(instance) != 'comb'
            if value not in self.by_value or (direct and not leaves.get(value)):
                self.by_value[value] = net
                leaves[value] = direct

    def name(self, kind):
        self.count += 1
        return f'eco_{kind}_{self.count}'

    def realize(self, net):
        """The layout net that carries the new netlist's net."""
        if net in self.created:
            return self.created[net]
        value = self.new_values.of(net)
        ones = bin(value).count('1')
        driver = self.new.driver.get(net)
        leaf = driver is not None and driver[0] != 'PORT' and self.new.kind(driver[0]) != 'comb'
        if value in self.by_value and (leaf or DENSE <= ones <= WIDTH - DENSE):
            result = self.by_value[value]
            self.reused.add(result)
            self.created[net] = result
            return result
        if driver is None or driver[0] == 'PORT':
            sys.exit(f'FAIL: net {net} of the new netlist has no counterpart in the layout')
        instance, pin = driver
        if leaf:
            sys.exit(f'FAIL: {instance}/{pin} of the new netlist has no counterpart in the layout')
        cell, pins = self.new.instances[instance]
        name = self.name('cell')
        output = self.name('net')
        self.nets.append(output)
        self.created[net] = output
        connections = {pin: output}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin != pin and input_pin not in self.cells[cell]['outputs']:
                connections[input_pin] = self.realize(input_net)
        self.instances.append((name, cell, connections))
        return output


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist of the old RTL')
    parser.add_argument('--new', required=True, help='netlist of the new RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed layout')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF, for locations')
    parser.add_argument('--chains', required=True, help='scan chain order of the layout')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--scan-cells', default='', help='pairs of plain and scan flip-flop cells')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--inserted', nargs='*', default=[],
                        help='endpoints that scan insertion rewired (patterns)')
    parser.add_argument('--tcl', required=True, help='edit script to write')
    parser.add_argument('--chains-out', required=True, help='new scan chain order to write')
    parser.add_argument('--report', required=True, help='summary to write (JSON)')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    old_values, new_values, layout_values = Values(old), Values(new), Values(layout)

    old_ends = endpoints(old, old_values)
    new_ends = endpoints(new, new_values)
    layout_ends = endpoints(layout, layout_values)

    # The routed layout must carry the old function, scan aside
    mismatched = []
    for key, instance in old_ends.items():
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.inserted):
            continue
        if key not in layout_ends:
            mismatched.append(f'{instance} missing')
            continue
        layout_pins = input_pins(layout, layout_ends[key])
        mask = enable(old, old_values, instance)
        for pin, net in input_pins(old, instance).items():
            data_mask = MASK if pin in ('CLK', 'RESET_B', 'GATE') else mask
            if pin in layout_pins and not same(layout_values.of(layout_pins[pin]), old_values.of(net), data_mask):
                mismatched.append(f'{instance}/{pin}')
    if mismatched:
        sys.exit(f'FAIL: the layout differs from the old netlist at {len(mismatched)} pins: {mismatched[:5]}')
    print(f'layout: {len(layout_ends)} endpoints carry the old netlist\'s function')

    changed = {}
    added = []
    for key, instance in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(instance)
            continue
        old_pins = input_pins(old, old_ends[key])
        mask = enable(new, new_values, instance)
        pins = [pin for pin, net in sorted(input_pins(new, instance).items())
                if pin not in old_pins or not same(old_values.of(old_pins[pin]), new_values.of(net),
                                                   MASK if pin in ('CLK', 'RESET_B', 'GATE') else mask)]
        if pins:
            changed[instance] = pins
    removed = sorted(instance for key, instance in old_ends.items() if key not in new_ends)
    print(f'endpoints: {len(new_ends)} in the new netlist, {len(changed)} changed, '
          f'{len(added)} added, {len(removed)} removed')
    for instance, pins in sorted(changed.items()):
        print(f'  changed {instance}: {" ".join(pins)}')
    for instance in added:
        print(f'  added {instance}')
    for instance in removed:
        print(f'  removed {instance}')
    if removed:
        sys.exit('FAIL: removing registers is not supported by this patch')
    new_gates = [i for i in added if new.kind(i) == 'gate']
    if new_gates:
        sys.exit(f'FAIL: new clock gates are not supported by this patch: {new_gates}')

    locations = read_locations(args.def_file)
    patch = Patch(args, cells, new, new_values, layout, layout_values, locations)

    # The outputs of added registers exist before the cones that read them
    for instance in added:
        output = patch.name('net')
        patch.nets.append(output)
        patch.created[new.instances[instance][1]['Q']] = output

    # Changed endpoints take their new cones
    for instance, pins in sorted(changed.items()):
        target = layout_ends[endpoint_key(new, new_values, instance)]
        for pin in pins:
            net = input_pins(new, instance)[pin]
            patch.disconnect.append((target, pin))
            patch.connect.append((target, pin, patch.realize(net)))

    # Added registers, as scan flip-flops on the clock and reset of a
    # neighbour with the same ones, inserted ahead of it in its chain
    chains = [line.split() for line in open(args.chains) if line.strip()]
    position = {}
    for index, chain in enumerate(chains):
        for place, entry in enumerate(chain[1:-1], start=1):
            position[entry.rsplit(':', 1)[0]] = (index, place)
    fanout = collections.Counter()
    for net, loads in layout.loads.items():
        fanout[net] = len(loads)
    inserted = []
    scan_data = {}
    for instance in added:
        cell, pins = new.instances[instance]
        twin = patch.scan_twin.get(cell)
        if twin is None:
            sys.exit(f'FAIL: no scan flip-flop for {cell} of {instance}')
        clock_value = new_values.of(pins['CLK'])
        reset_value = new_values.of(pins['RESET_B']) if 'RESET_B' in pins else None
        connections = {'Q': None}
        for pin, net in pins.items():
            if pin in ('CLK', 'RESET_B') or pin in cells[cell]['outputs']:
                continue
            connections[pin] = patch.realize(net)
        # The registers, macros and pads that its logic joins, through
        # gates of the new netlist, give its place
        points = []
        seen = {instance}
        frontier = [instance]
        for depth in range(8):
            following = []
            for current in frontier:
                current_pins = new.instances[current][1]
                for pin_name, net in current_pins.items():
                    if pin_name in ('CLK', 'RESET_B', 'GATE'):
                        continue
                    ends = list(new.loads.get(net, []))
                    if net in new.driver:
                        ends.append(new.driver[net])
                    for other, other_pin in ends:
                        if other == 'PORT' or other in seen:
                            continue
                        seen.add(other)
                        if new.kind(other) == 'comb':
                            following.append(other)
                            continue
                        key = endpoint_key(new, new_values, other)
                        if key in layout_ends and layout_ends[key] in locations:
                            points.append(locations[layout_ends[key]])
            frontier = following
            if points:
                break
        if not points:
            sys.exit(f'FAIL: no placed cell connects to {instance}')
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = None
        for key, candidate in layout_ends.items():
            if not key.startswith('register ') or candidate not in position:
                continue
            ccell, cpins = layout.instances[candidate]
            if 'SCD' not in cpins or 'CLK' not in cpins:
                continue
            if layout_values.of(cpins['CLK']) != clock_value:
                continue
            if reset_value is not None and layout_values.of(cpins.get('RESET_B', '')) != reset_value:
                continue
            chain, place = position[candidate]
            if not chains[chain][place].endswith(':rise'):
                continue
            if fanout[cpins['CLK']] >= args.max_fanout:
                continue
            cx, cy = locations[candidate]
            distance = abs(cx - x) + abs(cy - y)
            if best is None or distance < best[0]:
                best = (distance, candidate)
        if best is None:
            sys.exit(f'FAIL: no flip-flop with the clock and reset of {instance} and room on its clock net')
        neighbour = best[1]
        ncell, npins = layout.instances[neighbour]
        fanout[npins['CLK']] += 1
        connections['CLK'] = npins['CLK']
        if reset_value is not None:
            connections['RESET_B'] = npins['RESET_B']
        connections['SCE'] = npins['SCE']
        connections['SCD'] = scan_data.get(neighbour, npins['SCD'])
        output = patch.created[pins['Q']]
        connections['Q'] = output
        # The database keeps the brackets of a flattened name escaped
        name = instance
        patch.instances.append((name.replace('[', '\\[').replace(']', '\\]'), twin, connections))
        if neighbour not in scan_data:
            patch.disconnect.append((neighbour, 'SCD'))
            patch.connect.append((neighbour, 'SCD', output))
        else:
            patch.connect = [(i, p, output if (i, p) == (neighbour, 'SCD') else n) for i, p, n in patch.connect]
        scan_data[neighbour] = output
        chain, place = position[neighbour]
        chains[chain].insert(place, name + ':rise')
        for index, chain_list in enumerate(chains):
            for p, entry in enumerate(chain_list[1:-1], start=1):
                position[entry.rsplit(':', 1)[0]] = (index, p)
        inserted.append((name, neighbour, (x, y)))
        print(f'  {name}: clock and reset of {neighbour}, {best[0] / 1000:.0f} um from its cone, '
              f'ahead of it in chain {chain}')

    # New registers that feed the new cones were realized before they
    # existed: their Q nets are the ones made above.
    for name, cell, connections in patch.instances:
        for pin, net in connections.items():
            if net is None:
                sys.exit(f'FAIL: {name}/{pin} left unconnected')

    # Cells left without a load: from the nets whose loads were cut, back
    # through every gate that then drives nothing
    removed_pins = set(patch.disconnect)
    loads = {net: [load for load in pins_ if load not in removed_pins] for net, pins_ in layout.loads.items()}
    for name, cell, connections in patch.instances:
        patch.reused.update(net for net in connections.values() if net in layout.driver)
    patch.reused.update(net for instance, pin, net in patch.connect if net in layout.driver)
    dead = set()
    work = [layout.instances[instance][1][pin] for instance, pin in patch.disconnect]
    while work:
        net = work.pop()
        if loads.get(net) or net in patch.reused or net in layout.ports or net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        if name == 'PORT' or name in dead:
            continue
        cell, pins = layout.instances[name]
        if cells[cell]['kind'] != 'comb':
            continue
        outputs = [n for p, n in pins.items() if p in cells[cell]['outputs']]
        if any(loads.get(n) or n in patch.reused for n in outputs):
            continue
        dead.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in cells[cell]['outputs']:
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
                work.append(input_net)
    dead_nets = set()
    for name in dead:
        cell, pins = layout.instances[name]
        for pin, net in pins.items():
            if pin in cells[cell]['outputs'] and net not in layout.ports:
                dead_nets.add(net)

    # Edit script
    touched = set(patch.nets) | set(patch.reused)
    for instance, pin in patch.disconnect:
        touched.add(layout.instances[instance][1][pin])
    for name in dead:
        cell, pins = layout.instances[name]
        touched.update(net for pin, net in pins.items() if pin not in cells[cell]['outputs'])
    touched -= dead_nets

    with open(args.tcl, 'w') as out:
        out.write('# generated by flow/eco_cones.py: edits of the functional patch\n')
        out.write('set block [ord::get_db_block]\nset db [ord::get_db]\n')
        out.write('proc eco_inst {name} {\n  set inst [$::block findInst $name]\n'
                  '  if {$inst eq "NULL"} { error "no instance $name" }\n  return $inst\n}\n')
        out.write('proc eco_net {name} {\n  set net [$::block findNet $name]\n'
                  '  if {$net eq "NULL"} { error "no net $name" }\n  return $net\n}\n')
        out.write('proc eco_pin {inst pin} {\n  set iterm [$inst findITerm $pin]\n'
                  '  if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }\n  return $iterm\n}\n')
        out.write('\n# disconnected pins\n')
        for instance, pin in patch.disconnect:
            out.write(f'[eco_pin [eco_inst {{{instance}}}] {pin}] disconnect\n')
        out.write('\n# cells left without a load\n')
        for name in sorted(dead):
            out.write(f'odb::dbInst_destroy [eco_inst {{{name}}}]\n')
        for net in sorted(dead_nets):
            out.write(f'odb::dbNet_destroy [eco_net {{{net}}}]\n')
        out.write('\n# new nets and cells\n')
        for net in patch.nets:
            out.write(f'odb::dbNet_create $block {{{net}}}\n')
        for name, cell, connections in patch.instances:
            out.write(f'set inst [odb::dbInst_create $block [$db findMaster {cell}] {{{name}}}]\n')
            for pin, net in sorted(connections.items()):
                out.write(f'[eco_pin $inst {pin}] connect [eco_net {{{net}}}]\n')
        out.write('\n# new cones on existing pins\n')
        for instance, pin, net in patch.connect:
            out.write(f'[eco_pin [eco_inst {{{instance}}}] {pin}] connect [eco_net {{{net}}}]\n')
        out.write('\nset eco_new_cells {\n')
        for name, cell, connections in patch.instances:
            out.write(f'  {{{name}}}\n')
        out.write('}\nset eco_touched_nets {\n')
        for net in sorted(touched):
            out.write(f'  {{{net}}}\n')
        out.write('}\n')

    with open(args.chains_out, 'w') as out:
        for chain in chains:
            out.write(' '.join(chain) + '\n')

    summary = {
        'endpoints_changed': {k: v for k, v in sorted(changed.items())},
        'registers_added': [name for name, neighbour, point in inserted],
        'chain_neighbours': {name: neighbour for name, neighbour, point in inserted},
        'cells_added': len(patch.instances),
        'cells_removed': sorted(dead),
        'nets_reused': len(patch.reused),
        'nets_touched': len(touched),
        'chain_lengths': [len(chain) - 2 for chain in chains],
    }
    json.dump(summary, open(args.report, 'w'), indent=1)
    print(f'patch: {len(patch.instances)} cells added ({len(inserted)} flip-flops), '
          f'{len(dead)} removed, {len(patch.reused)} routed nets reused, {len(touched)} nets touched')
    print('chain lengths: ' + ' '.join(str(len(chain) - 2) for chain in chains))


def list_new(start_def, final_def):
    """Cells of the final DEF that the start lacks, fill and spares aside."""
    def components(path):
        text = open(path).read()
        section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
        return re.findall(r'^\s+- (\S+) ', section, re.M)
    start = set(components(start_def))
    names = [name.replace('\\', '') for name in components(final_def)
             if name not in start and not name.startswith(('FILLER', 'spare_'))]
    print(' '.join(names))


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == '--list-new':
        list_new(sys.argv[2], sys.argv[3])
        sys.exit(0)
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = {'code': 1}

    def run():
        try:
            main()
            outcome['code'] = 0
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            outcome['code'] = 0 if stop.code in (None, 0) else 1

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(outcome['code'])
