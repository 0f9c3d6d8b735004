#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_spares_map.py : metal-only patch from the spare cells
# ---------------------------------------------------------------------------
"""Find what the new RTL changes and make it from the placed spare cells.

Endpoints that changed and registers that were added are found by the net
signatures of flow/eco_cones.py. The logic that an endpoint needs is then
sought among the routed nets: first a net that carries the new function,
then one spare gate over routed nets (a multiplexer that keeps the old
function where a select net is low, or an XOR with the old function), with
inverters where a source is only found inverted. Each gate is mapped onto
the spare cells of the cluster nearest its load. No cell is created,
removed, moved or resized. The patched netlist is simulated again with
other random values and compared with the new one, and the equivalence
check of the patched layout is the proof."""

import argparse
import collections
import fnmatch
import itertools
import json
import os
import re
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402

WIDTH = 16384                  # random assignments: a CTRL write has 1 in 256
MASK = (1 << WIDTH) - 1
cones.WIDTH, cones.MASK = WIDTH, MASK
CLOCK_PINS = ('CLK', 'RESET_B', 'GATE')


def ones(value):
    return bin(value).count('1')


# ===========================================================================
# Routed nets
# ===========================================================================

def read_routing(path):
    """Layers of every routed net, and cell locations, from the DEF."""
    text = open(path).read()
    locations = cones.read_locations(path)
    start = text.index('\nNETS ')
    section = text[start:text.index('\nEND NETS', start)]
    layers = {}
    for entry in re.split(r'\n\s*- ', section)[1:]:
        name = entry.split(None, 1)[0].replace('\\', '')
        found = set(re.findall(r'\b(Metal\d|TopMetal\d)\b', entry))
        for via in re.findall(r'\b(Via\d|TopVia\d)\w*', entry):
            found.add(via)
        layers[name] = found
    return layers, locations


# ===========================================================================
# Spare cells and their logic
# ===========================================================================
# Input pins and function of each spare gate, over Python booleans
GATES = {
    'mux2':  (('A0', 'A1', 'S'), lambda a0, a1, s: a1 if s else a0),
    'xor2':  (('A', 'B'), lambda a, b: a != b),
    'nand2': (('A', 'B'), lambda a, b: not (a and b)),
    'nor2':  (('A', 'B'), lambda a, b: not (a or b)),
}
INVERTERS = ('inv', 'xor2', 'nand2', 'nor2')


def truth_table(function, count):
    return tuple(bool(function(*bits)) for bits in itertools.product((False, True), repeat=count))


def implementations(table, count):
    """Ways to make a function of count variables from one spare gate,
    inverters in front of its inputs and one behind it. Each is (gate,
    {pin: literal}, inverted variables, inverted output), a literal being
    ('var', i, inverted) or ('const', bit)."""
    found = []
    if table == truth_table(lambda *v: v[0], count) and count == 1:
        found.append(('wire', {}, set(), False))
    if table == truth_table(lambda *v: not v[0], count) and count == 1:
        found.append(('inv', {'A': ('var', 0, False)}, set(), False))
    literals = [('const', False), ('const', True)]
    literals += [('var', i, inverted) for i in range(count) for inverted in (False, True)]
    for gate, (pins, function) in GATES.items():
        for choice in itertools.product(literals, repeat=len(pins)):
            used = {item[1] for item in choice if item[0] == 'var'}
            if used != set(range(count)):
                continue

            def value(bits, choice=choice):
                args = [item[1] if item[0] == 'const' else bits[item[1]] != item[2] for item in choice]
                return function(*args)
            result = tuple(bool(value(bits)) for bits in itertools.product((False, True), repeat=count))
            inverted = {item[1] for item in choice if item[0] == 'var' and item[2]}
            if result == table:
                found.append((gate, dict(zip(pins, choice)), inverted, False))
            elif tuple(not bit for bit in result) == table:
                found.append((gate, dict(zip(pins, choice)), inverted, True))
    found.sort(key=lambda item: (cells_needed(item), item[0] != 'mux2'))
    return found


def cells_needed(implementation):
    gate, pins, inverted, output = implementation
    return (0 if gate == 'wire' else 1) + len(inverted) + (1 if output else 0)


class Clusters:
    def __init__(self, layout, locations):
        self.free = collections.defaultdict(list)
        self.ties = {}
        self.points = collections.defaultdict(list)
        for name, (cell, pins) in layout.instances.items():
            if not name.startswith('spare_'):
                continue
            cluster = name.split('_')[1]
            kind = cones.family(cell)
            if kind in ('tiehi', 'tielo'):
                continue
            self.free[cluster].append((kind, name))
            self.points[cluster].append(locations[name])
        self.free = {cluster: sorted(cells) for cluster, cells in self.free.items()}
        self.centre = {cluster: (sum(p[0] for p in points) / len(points),
                                 sum(p[1] for p in points) / len(points))
                       for cluster, points in self.points.items()}
        self.all = {cluster: list(cells) for cluster, cells in self.free.items()}

    def nearest(self, point):
        return sorted(self.free, key=lambda c: abs(self.centre[c][0] - point[0]) + abs(self.centre[c][1] - point[1]))

    def take(self, cluster, kind):
        for item in self.free[cluster]:
            if item[0] == kind:
                self.free[cluster].remove(item)
                return item[1]
        return None

    def has(self, cluster, kinds):
        """Whether the cluster holds the gate and inverters that kinds asks."""
        pool = [kind for kind, name in self.free[cluster]]
        for kind in kinds:
            if kind == 'inverter':
                choice = next((k for k in INVERTERS if k in pool), None)
            else:
                choice = kind if kind in pool else None
            if choice is None:
                return False
            pool.remove(choice)
        return True


# ===========================================================================
# Search for the logic of one endpoint
# ===========================================================================

class Sources:
    """Routed nets that a spare gate may read, by signature."""

    def __init__(self, layout, values, routing, locations, max_fanout, extra):
        self.items = []
        self.by_value = collections.defaultdict(list)
        for net, (instance, pin) in layout.driver.items():
            if layout.ports.get(net) == 'output' or instance.startswith('spare_'):
                continue
            if instance != 'PORT' and layout.kind(instance) in ('gate',):
                continue
            value = values.of(net)
            if value in (0, MASK):
                continue
            points = [locations[i] for i, p in layout.loads.get(net, []) if i in locations]
            if instance in locations:
                points.append(locations[instance])
            fanout = len(layout.loads.get(net, []))
            item = (net, value, fanout, routing.get(net, set()), points)
            self.items.append(item)
            self.by_value[value].append(item)
        for net, value in extra.items():
            item = (net, value, 0, set(), [])
            self.items.append(item)
            self.by_value[value].append(item)
        self.max_fanout = max_fanout

    def usable(self, item):
        return item[2] < self.max_fanout

    def find(self, target, mask):
        """Nets equal to target where mask is set, then nets equal to its
        complement, each as (item, inverted)."""
        target &= mask
        if mask == MASK:
            plain = self.by_value.get(target, [])
            inverted = self.by_value.get(~target & MASK, [])
        else:
            plain = [item for item in self.items if (item[1] & mask) == target]
            inverted = [item for item in self.items if (~item[1] & mask) == target]
        return ([(item, False) for item in plain if self.usable(item)]
                + [(item, True) for item in inverted if self.usable(item)])

    def covering(self, needed, mask, limit, point, avoid):
        """Nets that are high wherever needed is, or low wherever it is,
        fewest ones first; of nets with one signature, the one off the
        avoided layers and nearest the point."""
        found = {}
        for item in self.items:
            if not self.usable(item):
                continue
            for inverted in (False, True):
                value = (~item[1] if inverted else item[1]) & mask
                if needed & ~value:
                    continue
                key = (value, inverted)
                rank = (bool(item[3] & avoid), distance(item, point))
                if key not in found or rank < found[key][0]:
                    found[key] = (rank, item)
        ordered = sorted(found.items(), key=lambda entry: (ones(entry[0][0]), entry[1][0]))
        return [(item, key[1]) for key, (rank, item) in ordered[:limit]]


def distance(item, point):
    if not item[4]:
        return 0
    return min(abs(p[0] - point[0]) + abs(p[1] - point[1]) for p in item[4])


def nearest_of(candidates, point, avoid):
    """The candidate whose net is nearest the point, preferring nets off the
    avoided layers."""
    return min(candidates, key=lambda c: (bool(c[0][3] & avoid), distance(c[0], point)))


def recipes(target, mask, old_item, sources, point, avoid):
    """Ways to make target from routed nets: (variables, truth table)."""
    found = []
    exact = sources.find(target, mask)
    if exact:
        item, inverted = nearest_of(exact, point, avoid)
        found.append(([item], (True, False) if inverted else (False, True)))
    if old_item is None:
        return found
    old = old_item[1]
    difference = (target ^ old) & mask
    # old XOR y
    partners = sources.find(difference, mask)
    if partners:
        item, inverted = nearest_of(partners, point, avoid)
        table = truth_table(lambda o, y, inverted=inverted: o != (y != inverted), 2)
        found.append(([old_item, item], table))
    # select ? y : old, with y a constant or a net
    for select, select_inverted in sources.covering(difference, mask, 40, point, avoid):
        chosen = (select[1] if not select_inverted else ~select[1]) & mask
        if chosen & target == 0:
            table = truth_table(lambda o, s, si=select_inverted: o and not (s != si), 2)
            found.append(([old_item, select], table))
            break
        if chosen & ~target & MASK == 0:
            table = truth_table(lambda o, s, si=select_inverted: o or (s != si), 2)
            found.append(([old_item, select], table))
            break
        partners = sources.find(target, chosen)
        if partners:
            item, inverted = nearest_of(partners, point, avoid)
            table = truth_table(lambda o, s, y, si=select_inverted, yi=inverted:
                                (y != yi) if (s != si) else o, 3)
            found.append(([old_item, select, item], table))
            break
    return found


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist of the RTL that the layout carries')
    parser.add_argument('--new', required=True, help='netlist of the new RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed layout')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF')
    parser.add_argument('--chains', required=True, help='scan chain order of the layout')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--avoid-layers', default='Metal5 Via4',
                        help='layers that a touched net should not have')
    parser.add_argument('--inserted', nargs='*', default=[], help='endpoints that scan insertion rewired')
    parser.add_argument('--tcl', required=True, help='edit script to write')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    avoid = set(args.avoid_layers.split())

    cells = cones.read_liberty(args.liberty)
    old = cones.Netlist(args.old, cells)
    new = cones.Netlist(args.new, cells)
    layout = cones.Netlist(args.layout, cells)
    old_values, new_values, layout_values = cones.Values(old), cones.Values(new), cones.Values(layout)
    routing, locations = read_routing(args.def_file)

    old_ends = cones.endpoints(old, old_values)
    new_ends = cones.endpoints(new, new_values)
    layout_ends = cones.endpoints(layout, layout_values)

    # The layout must carry the old function
    bad = check_function(old, old_values, layout, layout_values, old_ends, layout_ends, args.inserted)
    if bad:
        sys.exit(f'FAIL: the layout differs from the old netlist at {len(bad)} pins: {bad[:5]}')
    print(f'layout: {len(layout_ends)} endpoints carry the old netlist\'s function')

    changed, added, removed = compare(old, old_values, new, new_values, old_ends, new_ends)
    print(f'endpoints: {len(changed)} changed, {len(added)} added, {len(removed)} removed')
    for instance, pins in sorted(changed.items()):
        print(f'  changed {instance}: {" ".join(pins)}')
    for instance in added:
        print(f'  added {instance}')
    if removed:
        sys.exit(f'FAIL: removed registers cannot be made in metal: {removed[:5]}')
    if any(new.kind(i) != 'flop' for i in added):
        sys.exit('FAIL: only added flip-flops can be made from spares')

    clusters = Clusters(layout, locations)
    chains = [line.split() for line in open(args.chains) if line.strip()]
    edits = Edits(layout)
    report = {'endpoints_changed': {k: v for k, v in sorted(changed.items())}, 'registers_added': [],
              'logic': [], 'spares_used': {}, 'clock_sink': {}}

    # Added registers take spare flip-flops first, as their outputs are
    # sources for the changed endpoints.
    extra = {}
    flops = {}
    for instance in added:
        register = cones.register_name(instance)
        extra['spare output of ' + register] = cones.random_vector('register ' + register)
    sources = Sources(layout, layout_values, routing, locations, args.max_fanout, extra)
    for instance in added:
        register = cones.register_name(instance)
        point = neighbourhood(new, new_values, layout_ends, locations, instance)
        cluster = next((c for c in clusters.nearest(point) if clusters.has(c, ['sdfrbp'])), None)
        if cluster is None:
            sys.exit(f'FAIL: no spare flip-flop left for {instance}')
        spare = clusters.take(cluster, 'sdfrbp')
        flops[instance] = (spare, cluster)
        net = register
        edits.new_net(net)
        edits.rename['spare output of ' + register] = net
        edits.connect(spare, 'Q', net)
        report['registers_added'].append({'register': register, 'spare': spare, 'cluster': cluster})
        print(f'  {register}: spare {spare} of cluster {cluster}, '
              f'{(abs(point[0] - locations[spare][0]) + abs(point[1] - locations[spare][1])) / 1000:.0f} um '
              'from the registers it joins')

    for instance, (spare, cluster) in flops.items():
        place_flop(args, new, new_values, layout, layout_values, locations, routing, sources,
                   clusters, edits, chains, report, instance, spare, cluster, avoid)

    # Changed endpoints: the new logic may go in front of the endpoint or of
    # any gate of its cone whose output reaches only that endpoint
    requirements = []
    for instance, pins in sorted(changed.items()):
        target_instance = layout_ends[cones.endpoint_key(new, new_values, instance)]
        mask = cones.enable(new, new_values, instance)
        for pin in pins:
            net = cones.input_pins(new, instance)[pin]
            target = new_values.of(net)
            data_mask = MASK if pin in CLOCK_PINS else mask
            alternatives = []
            for gate, gate_pin, depth in cone_pins(layout, target_instance, pin, 4):
                need = required_input(layout, layout_values, target_instance, pin, gate, gate_pin,
                                      target, data_mask)
                if need is None:
                    continue
                value, care = need
                old_net = layout.instances[gate][1][gate_pin]
                old_item = (old_net, layout_values.of(old_net), len(layout.loads.get(old_net, [])),
                            routing.get(old_net, set()), [])
                point = locations.get(gate, locations[target_instance])
                for variables, table in recipes(value, care, old_item, sources, point, avoid):
                    implementation = implementations(table, len(variables))[0]
                    alternatives.append((cells_needed(implementation), depth, variables, implementation,
                                         (gate, gate_pin), point))
            if not alternatives:
                sys.exit(f'FAIL: no recipe from routed nets and one spare gate for {target_instance}/{pin}')
            alternatives.sort(key=lambda a: (a[0], a[1]))
            requirements.append((f'{target_instance}/{pin}', alternatives))
    for label, choice in allocate(clusters, requirements):
        build(edits, clusters, choice, report, label)

    # The patched netlist against the new one, with other random values
    edits.apply(layout)
    for salt in ('first', 'second'):
        saved = cones.random_vector
        cones.random_vector = lambda label, salt=salt, saved=saved: saved(salt + ' ' + label)
        try:
            bad = check_patched(new, layout, added, flops, args.inserted)
        finally:
            cones.random_vector = saved
        if bad:
            sys.exit(f'FAIL: the patched layout differs from the new netlist ({salt} values) at {bad[:5]}')
    print('patched layout: every endpoint carries the new netlist\'s function on two other random sets')

    write_outputs(args, edits, clusters, chains, report, routing, avoid)


def check_function(old, old_values, layout, layout_values, old_ends, layout_ends, inserted):
    bad = []
    for key, instance in old_ends.items():
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in inserted):
            continue
        if key not in layout_ends:
            bad.append(f'{instance} missing')
            continue
        layout_pins = cones.input_pins(layout, layout_ends[key])
        mask = cones.enable(old, old_values, instance)
        for pin, net in cones.input_pins(old, instance).items():
            data_mask = MASK if pin in CLOCK_PINS else mask
            if pin in layout_pins and not cones.same(layout_values.of(layout_pins[pin]),
                                                     old_values.of(net), data_mask):
                bad.append(f'{instance}/{pin}')
    return bad


def compare(old, old_values, new, new_values, old_ends, new_ends):
    changed, added = {}, []
    for key, instance in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(instance)
            continue
        old_pins = cones.input_pins(old, old_ends[key])
        mask = cones.enable(new, new_values, instance)
        pins = [pin for pin, net in sorted(cones.input_pins(new, instance).items())
                if pin not in old_pins or not cones.same(old_values.of(old_pins[pin]), new_values.of(net),
                                                         MASK if pin in CLOCK_PINS else mask)]
        if pins:
            changed[instance] = pins
    removed = sorted(instance for key, instance in old_ends.items() if key not in new_ends)
    return changed, added, removed


def cone_pins(layout, endpoint, pin, depth):
    """Input pins of the endpoint and of the gates of its cone whose
    outputs reach nothing else, nearest first."""
    found = [(endpoint, pin, 0)]
    inside = {endpoint}
    frontier = [(endpoint, pin)]
    for level in range(1, depth + 1):
        following = []
        for instance, input_pin in frontier:
            net = layout.instances[instance][1][input_pin]
            driver = layout.driver.get(net)
            if driver is None or driver[0] == 'PORT' or layout.kind(driver[0]) != 'comb':
                continue
            gate = driver[0]
            if any(load[0] not in inside for load in layout.loads.get(net, [])):
                continue
            cell, pins = layout.instances[gate]
            if cones.family(cell).startswith(('tie', 'dly')):
                continue
            inside.add(gate)
            for gate_pin in sorted(pins):
                if gate_pin in layout.cells[cell]['outputs']:
                    continue
                found.append((gate, gate_pin, level))
                following.append((gate, gate_pin))
        frontier = following
    return found


def required_input(layout, values, endpoint, pin, gate, gate_pin, target, mask):
    """The value that gate_pin must take for the endpoint's pin to carry
    target, and where it matters; None if no value serves."""
    if (gate, gate_pin) == (endpoint, pin):
        return target, mask
    results = []
    for forced in (0, MASK):
        memo = {}

        def of(net, forced=forced):
            if net in memo:
                return memo[net]
            driver = layout.driver.get(net)
            if driver is None or driver[0] == 'PORT' or driver[0] not in on_path:
                return values.of(net)
            instance, output = driver
            cell, pins = layout.instances[instance]
            info = layout.cells[cell]
            scope = {}
            for name in info['inputs']:
                if (instance, name) == (gate, gate_pin):
                    scope[name] = forced
                else:
                    scope[name] = of(pins[name]) if name in pins else 0
            key = (cell, output)
            if key not in values.code:
                values.code[key] = cones.python_function(info['outputs'][output])
            memo[net] = eval(values.code[key], {}, scope) & MASK
            return memo[net]
        on_path = path_gates(layout, gate, endpoint, pin)
        results.append(of(layout.instances[endpoint][1][pin]))
    low, high = results
    care = (low ^ high) & mask
    if (low ^ target) & mask & ~care:
        return None
    return (~(high ^ target)) & MASK, care


def path_gates(layout, gate, endpoint, pin):
    """Gates between gate's output and the endpoint's pin."""
    end_net = layout.instances[endpoint][1][pin]
    found, frontier = {gate}, [gate]
    while frontier:
        following = []
        for instance in frontier:
            cell, pins = layout.instances[instance]
            for output, net in pins.items():
                if output not in layout.cells[cell]['outputs'] or net == end_net:
                    continue
                for load, load_pin in layout.loads.get(net, []):
                    if load != endpoint and load not in found and load != 'PORT' \
                            and layout.kind(load) == 'comb':
                        found.add(load)
                        following.append(load)
        frontier = following
    return found


def neighbourhood(new, new_values, layout_ends, locations, instance):
    """Mean place of the registers, macros and pads that an added
    register's logic joins."""
    points, seen, frontier = [], {instance}, [instance]
    for depth in range(8):
        following = []
        for current in frontier:
            for pin, net in new.instances[current][1].items():
                if pin in CLOCK_PINS:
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
                    key = cones.endpoint_key(new, new_values, other)
                    if key in layout_ends and layout_ends[key] in locations:
                        points.append(locations[layout_ends[key]])
        frontier = following
        if points:
            break
    if not points:
        sys.exit(f'FAIL: no placed cell connects to {instance}')
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ===========================================================================
# Edits
# ===========================================================================

class Edits:
    def __init__(self, layout):
        self.layout = layout
        self.nets = []
        self.connections = []      # (instance, pin, net)
        self.rename = {}
        self.count = 0
        self.original = {}         # (instance, pin) -> net before the patch

    def new_net(self, name=None):
        if name is None:
            self.count += 1
            name = f'eco_metal_net_{self.count}'
        self.nets.append(name)
        return name

    def connect(self, instance, pin, net):
        key = (instance, pin)
        if key not in self.original:
            self.original[key] = self.layout.instances[instance][1].get(pin)
        if self.original[key] == net:
            return
        self.connections = [c for c in self.connections if c[:2] != key]
        self.connections.append((instance, pin, net))

    def net_of(self, net):
        return self.rename.get(net, net)

    def apply(self, layout):
        for instance, pin, net in self.connections:
            net = self.net_of(net)
            cell, pins = layout.instances[instance]
            previous = pins.get(pin)
            if previous is not None:
                if previous in layout.driver and layout.driver[previous] == (instance, pin):
                    del layout.driver[previous]
                else:
                    layout.loads[previous] = [l for l in layout.loads[previous] if l != (instance, pin)]
            pins[pin] = net
            if pin in layout.cells[cell]['outputs']:
                layout.driver[net] = (instance, pin)
            else:
                layout.loads[net].append((instance, pin))

    def touched(self, layout_before):
        nets = set()
        for instance, pin, net in self.connections:
            nets.add(self.net_of(net))
            previous = layout_before.get((instance, pin))
            if previous is not None:
                nets.add(previous)
        return nets


def tie_net(instance, level):
    cluster = instance.split('_')[1]
    return f'spare_{cluster}_tie_{"high" if level else "low"}'


def kinds_of(implementation):
    gate, pins, inverted, output_inverted = implementation
    if gate == 'wire':
        return []
    return ([gate] if gate != 'inv' else ['inverter']) + ['inverter'] * (len(inverted) + output_inverted)


DISTANCE_PER_CELL = 100000     # 100 um of wire weighs as one more spare cell


def allocate(clusters, requirements):
    """Spare cells for every requirement: of all orders of the requirements,
    the one whose choices take the fewest cells and shortest distances."""
    best = None
    for order in itertools.permutations(range(len(requirements))):
        free = {cluster: list(cells) for cluster, cells in clusters.free.items()}
        saved, clusters.free = clusters.free, free
        total, chosen = 0, {}
        try:
            for index in order:
                label, alternatives = requirements[index]
                pick = None
                for alternative in alternatives:
                    kinds = kinds_of(alternative[3])
                    for cluster in clusters.nearest(alternative[5]):
                        if not clusters.has(cluster, kinds):
                            continue
                        centre = clusters.centre[cluster]
                        span = abs(centre[0] - alternative[5][0]) + abs(centre[1] - alternative[5][1])
                        score = alternative[0] + (span / DISTANCE_PER_CELL if kinds else 0)
                        if pick is None or score < pick[0]:
                            pick = (score, alternative, cluster if kinds else None)
                        break
                if pick is None:
                    total = None
                    break
                total += pick[0]
                chosen[index] = (pick[1], pick[2])
                for kind in kinds_of(pick[1][3]):
                    if kind == 'inverter':
                        kind = next(k for k in INVERTERS if any(item[0] == k for item in free[pick[2]]))
                    clusters.take(pick[2], kind)
        finally:
            clusters.free = saved
        if total is not None and (best is None or total < best[0]):
            best = (total, [(requirements[i][0], chosen[i]) for i in order])
    if best is None:
        sys.exit('FAIL: the spare cells cannot hold every change')
    return best[1]


def build(edits, clusters, choice, report, label):
    """Connects the chosen spare cells of one requirement."""
    (count, depth, variables, implementation, load, point), cluster = choice
    gate, pins, inverted, output_inverted = implementation
    instance, pin = load
    entry = {'endpoint': label, 'load': f'{instance}/{pin}', 'gate': gate,
             'sources': [v[0] for v in variables],
             'inverted_sources': sorted(variables[i][0] for i in inverted),
             'inverted_output': output_inverted, 'cells': []}
    if gate == 'wire':
        edits.connect(instance, pin, variables[0][0])
        report['logic'].append(entry)
        print(f'  {label}: {instance}/{pin} wired to {variables[0][0]}')
        return

    def inverter(source_net):
        for kind in INVERTERS:
            spare = clusters.take(cluster, kind)
            if spare is None:
                continue
            out = edits.new_net()
            if kind == 'inv':
                edits.connect(spare, 'A', source_net)
            elif kind == 'xor2':
                edits.connect(spare, 'A', source_net)
                edits.connect(spare, 'B', tie_net(spare, True))
            else:
                edits.connect(spare, 'A', source_net)
                edits.connect(spare, 'B', source_net)
            edits.connect(spare, 'Y' if kind != 'xor2' else 'X', out)
            entry['cells'].append(spare)
            return out
        sys.exit(f'FAIL: no inverter left in cluster {cluster}')

    if gate == 'inv':
        out = inverter(variables[0][0])
        edits.connect(instance, pin, out)
    else:
        spare = clusters.take(cluster, gate)
        entry['cells'].append(spare)
        inverted_nets = {i: inverter(variables[i][0]) for i in sorted(inverted)}
        for gate_pin, literal in pins.items():
            if literal[0] == 'const':
                edits.connect(spare, gate_pin, tie_net(spare, literal[1]))
            elif literal[2]:
                edits.connect(spare, gate_pin, inverted_nets[literal[1]])
            else:
                edits.connect(spare, gate_pin, variables[literal[1]][0])
        out = edits.new_net()
        edits.connect(spare, 'X' if gate in ('mux2', 'xor2') else 'Y', out)
        if output_inverted:
            out = inverter(out)
        edits.connect(instance, pin, out)
    entry['cluster'] = cluster
    report['logic'].append(entry)
    print(f'  {label}: {gate} over {", ".join(v[0] for v in variables)} into {instance}/{pin} '
          f'({count} spare cells of cluster {cluster}: {" ".join(entry["cells"])})')


def place_flop(args, new, new_values, layout, layout_values, locations, routing, sources,
               clusters, edits, chains, report, instance, spare, cluster, avoid):
    """Clock, reset, data and scan of a spare flip-flop that becomes an
    added register."""
    cell, pins = new.instances[instance]
    register = cones.register_name(instance)
    point = locations[spare]
    fanout = collections.Counter({net: len(loads) for net, loads in layout.loads.items()})

    def nearest_net(value, pin_name):
        best = None
        for net, loads in layout.loads.items():
            if fanout[net] >= args.max_fanout or layout_values.of(net) != value:
                continue
            if not any(p == pin_name for i, p in loads):
                continue
            where = [locations[i] for i, p in loads if i in locations]
            span = min(abs(x - point[0]) + abs(y - point[1]) for x, y in where)
            key = (bool(routing.get(net, set()) & avoid), span)
            if best is None or key < best[0]:
                best = (key, net)
        return best

    # Clock: the new register's own clock, else the root clock with the
    # enable made in logic
    clock_value = new_values.of(pins['CLK'])
    enable_value = cones.enable(new, new_values, instance)
    data = new_values.of(pins['D'])
    own = cones.random_vector('register ' + register)
    options = []
    gated = nearest_net(clock_value, 'CLK')
    if gated:
        options.append((gated, data, enable_value, 'gated clock of ' + register))
    gate_driver = new.driver.get(pins['CLK'])
    root_value = None
    if gate_driver and gate_driver[0] != 'PORT' and new.kind(gate_driver[0]) == 'gate':
        root_value = new_values.of(new.instances[gate_driver[0]][1]['CLK'])
        root = nearest_net(root_value, 'CLK')
        if root:
            next_state = (data & enable_value) | (own & ~enable_value & MASK)
            options.append((root, next_state, MASK, 'free-running clock'))
    if not options:
        sys.exit(f'FAIL: no clock leaf with room for {register}')
    own_item = ('spare output of ' + register, own, 0, set(), [point])
    scored = []
    for (key, net), target, mask, kind in options:
        found = recipes(target, mask, own_item, sources, point, avoid)
        cost = min((cells_needed(next(iter(implementations(t, len(v))), ('x', {}, set(), True)))
                    for v, t in found), default=None)
        if cost is not None:
            scored.append((cost, key, net, target, mask, kind, found))
    if not scored:
        sys.exit(f'FAIL: no data logic for {register}')
    scored.sort(key=lambda entry: (entry[0], entry[1]))
    cost, key, clock_net, target, mask, kind, found = scored[0]
    edits.connect(spare, 'CLK', clock_net)
    alternatives = []
    for variables, table in found:
        implementation = implementations(table, len(variables))[0]
        alternatives.append((cells_needed(implementation), 0, variables, implementation, (spare, 'D'), point))
    alternatives.sort(key=lambda a: a[0])
    for label, choice in allocate(clusters, [(f'{spare}/D ({register})', alternatives)]):
        build(edits, clusters, choice, report, label)
    report['clock_sink'] = {'register': register, 'spare': spare, 'clock_net': clock_net, 'kind': kind,
                            'sinks_before': fanout[clock_net], 'distance_um': key[1] / 1000}
    print(f'  {register}: clock {clock_net} ({kind}, {fanout[clock_net]} sinks before, '
          f'{key[1] / 1000:.0f} um)')

    # Reset from the same source as the new netlist's register
    if 'RESET_B' in pins:
        reset = nearest_net(new_values.of(pins['RESET_B']), 'RESET_B')
        if reset is None:
            sys.exit(f'FAIL: no reset net with room for {register}')
        edits.connect(spare, 'RESET_B', reset[1])
        report['reset_net'] = reset[1]
        print(f'  {register}: reset {reset[1]} ({fanout[reset[1]]} loads before)')

    # Scan: ahead of a rising-edge flip-flop of a chain whose scan enable net
    # has room, preferring one whose chain predecessor shares the spare's
    # clock leaf, so that the shift into the spare sees no skew; then the
    # nearest
    leaf_mates = {i for i, p in layout.loads.get(clock_net, []) if i != spare}
    position = {}
    for index, chain in enumerate(chains):
        for place, entry in enumerate(chain[1:-1], start=1):
            position[entry.rsplit(':', 1)[0]] = (index, place)
    best = None
    for candidate, (index, place) in position.items():
        if not chains[index][place].endswith(':rise') or candidate not in layout.instances:
            continue
        ccell, cpins = layout.instances[candidate]
        if 'SCD' not in cpins or 'SCE' not in cpins or candidate.startswith('spare_'):
            continue
        if fanout[cpins['SCE']] >= args.max_fanout:
            continue
        x, y = locations[candidate]
        span = abs(x - point[0]) + abs(y - point[1])
        before = chains[index][place - 1].rsplit(':', 1)[0]
        high = bool(routing.get(cpins['SCD'], set()) & avoid or routing.get(cpins['SCE'], set()) & avoid)
        key = (before not in leaf_mates, high, span)
        if best is None or key < best[0]:
            best = (key, candidate)
    if best is None:
        sys.exit(f'FAIL: no chain flip-flop to stitch {register} ahead of')
    neighbour = best[1]
    after_mate = not best[0][0]
    best = (best[0][2], neighbour)
    npins = layout.instances[neighbour][1]
    edits.connect(spare, 'SCE', npins['SCE'])
    edits.connect(spare, 'SCD', npins['SCD'])
    edits.connect(neighbour, 'SCD', register)
    index, place = position[neighbour]
    chains[index].insert(place, spare + ':rise')
    report['scan'] = {'spare': spare, 'ahead_of': neighbour, 'after': chains[index][place - 1].rsplit(':', 1)[0],
                      'after_shares_clock_leaf': after_mate, 'chain': index, 'distance_um': best[0] / 1000}
    print(f'  {register}: scan ahead of {neighbour} in chain {index}, {best[0] / 1000:.0f} um away, '
          f'after {report["scan"]["after"]}' + (' on the same clock leaf' if after_mate else ''))


def clock_enable(netlist, values, instance):
    """The enable of the clock gate ahead of a flip-flop, through the
    buffers and inverter pairs of the clock tree; else always."""
    net = netlist.instances[instance][1].get('CLK')
    while net in netlist.driver and netlist.driver[net][0] != 'PORT':
        driver, pin = netlist.driver[net]
        cell, pins = netlist.instances[driver]
        kind = netlist.cells[cell]['kind']
        if kind == 'gate':
            return values.of(pins['GATE'])
        if kind != 'comb' or cones.family(cell) not in cones.BUFFERS | {'inv'}:
            break
        net = pins['A']
    return MASK


def check_patched(new, layout, added, flops, inserted):
    """Every endpoint of the new netlist against the patched layout, with
    the spare flip-flops standing for the added registers."""
    renamed = {spare: cones.register_name(instance) for instance, (spare, cluster) in flops.items()}

    class Patched(cones.Values):
        def leaf_label(self, instance, pin):
            if instance in renamed:
                return 'register ' + renamed[instance]
            return super().leaf_label(instance, pin)

    new_values, layout_values = cones.Values(new), Patched(layout)
    new_ends = cones.endpoints(new, new_values)
    layout_ends = cones.endpoints(layout, layout_values)
    for spare, register in renamed.items():
        layout_ends['register ' + register] = spare
    bad = []
    for key, instance in new_ends.items():
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in inserted):
            continue
        if key not in layout_ends:
            bad.append(f'{instance} missing')
            continue
        target = layout_ends[key]
        mask = cones.enable(new, new_values, instance)
        layout_mask = clock_enable(layout, layout_values, target)
        layout_pins = cones.input_pins(layout, target)
        for pin, net in cones.input_pins(new, instance).items():
            if pin not in layout_pins:
                bad.append(f'{instance}/{pin} missing')
                continue
            if pin in CLOCK_PINS:
                if not cones.same(layout_values.of(layout_pins[pin]), new_values.of(net), MASK) \
                        and not (pin == 'CLK' and instance in flops):
                    bad.append(f'{instance}/{pin}')
                continue
            if instance in flops:
                # The spare may sit on the free-running clock with its
                # enable made in logic: compare next states.
                own = cones.random_vector(key)
                want = (new_values.of(net) & mask) | (own & ~mask & MASK)
                have = (layout_values.of(layout_pins[pin]) & layout_mask) | (own & ~layout_mask & MASK)
                if want != have:
                    bad.append(f'{instance}/{pin}')
            elif not cones.same(layout_values.of(layout_pins[pin]), new_values.of(net), mask):
                bad.append(f'{instance}/{pin}')
    return bad


def write_outputs(args, edits, clusters, chains, report, routing, avoid):
    before = {}
    # Old nets of the reconnected pins are read from the edit list itself
    for instance, pin, net in edits.connections:
        before[(instance, pin)] = edits.original.get((instance, pin))
    touched = sorted(n for n in edits.touched(before) if n is not None)
    with open(args.tcl, 'w') as out:
        out.write('# generated by flow/eco_spares_map.py: pin edits of the metal-only patch\n')
        out.write('set block [ord::get_db_block]\n')
        out.write('proc metal_pin {inst_name pin} {\n'
                  '  set inst [$::block findInst $inst_name]\n'
                  '  if {$inst eq "NULL"} { error "no instance $inst_name" }\n'
                  '  set iterm [$inst findITerm $pin]\n'
                  '  if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }\n'
                  '  return $iterm\n}\n')
        out.write('proc metal_net {name} {\n  set net [$::block findNet $name]\n'
                  '  if {$net eq "NULL"} { error "no net $name" }\n  return $net\n}\n')
        out.write('\n# new nets\n')
        for net in edits.nets:
            out.write(f'odb::dbNet_create $block {{{net}}}\n')
        out.write('\n# pins moved to other nets\n')
        for instance, pin, net in edits.connections:
            out.write(f'set iterm [metal_pin {{{instance}}} {pin}]\n$iterm disconnect\n'
                      f'$iterm connect [metal_net {{{edits.net_of(net)}}}]\n')
        out.write('\nset metal_touched_nets {\n')
        for net in touched:
            out.write(f'  {{{net}}}\n')
        out.write('}\n')
    with open(args.chains_out, 'w') as out:
        for chain in chains:
            out.write(' '.join(chain) + '\n')
    used = sorted({instance for instance, pin, net in edits.connections if instance.startswith('spare_')})
    report['spares_used'] = used
    report['spares_left'] = {cluster: collections.Counter(kind for kind, name in cells)
                             for cluster, cells in sorted(clusters.free.items())}
    report['spares_total'] = {cluster: collections.Counter(kind for kind, name in cells)
                              for cluster, cells in sorted(clusters.all.items())}
    report['nets_touched'] = touched
    report['touched_on_avoided_layers'] = sorted(n for n in touched if routing.get(n, set()) & avoid)
    report['chain_lengths'] = [len(chain) - 2 for chain in chains]
    json.dump(report, open(args.report, 'w'), indent=1)
    print(f'patch: {len(used)} spare cells used, {len(edits.connections)} pins reconnected, '
          f'{len(edits.nets)} new nets, {len(touched)} nets touched')
    if report['touched_on_avoided_layers']:
        print('touched nets with wires on ' + ' '.join(sorted(avoid)) + ': '
              + ' '.join(report['touched_on_avoided_layers']))
    print('chain lengths: ' + ' '.join(str(n) for n in report['chain_lengths']))
    print('spares left: ' + ', '.join(f'{c} {sum(k.values())}' for c, k in report['spares_left'].items()))


if __name__ == '__main__':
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
