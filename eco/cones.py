#!/usr/bin/env python3
import argparse
import csv
import gzip
import multiprocessing
import re
import random
import sys

SAMPLES = 4096


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                pins[pin.group(1)] = pin.group(2)
            functions[match.group(1)] = pins
    return functions


# NETLIST AND PLACEMENT
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', body)}
        instances[name.lstrip('\\')] = (master, pins)
    return instances


def read_places(path, names):
    places = {}
    pattern = re.compile(r'^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace('\\', '')
                if name in names:
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            elif line.startswith('END COMPONENTS'):
                break
    return places


def is_register(master):
    return 'DFF' in master or master.startswith('SDF') or master.startswith('DHL') or master.startswith('ICG') \
        or master.startswith('fake') or master.startswith('dsb_')


# BIT-PARALLEL EVALUATION
# Each leaf of a cone is a pattern over every assignment of all leaves, so one
# integer operation evaluates a gate for all of them at once.
class Cone:
    def __init__(self, design, functions, register):
        self.design = design
        self.functions = functions
        self.register = register
        master, pins = design.instances[register]
        self.d_net = pins['D']
        self.cells = []
        self.leaves = []
        seen = set()
        stack = [self.d_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver, pin = design.drivers[net]
            driver_master, driver_pins = design.instances[driver]
            if is_register(driver_master):
                self.leaves.append(net)
                continue
            self.cells.append(driver)
            for input_pin, input_net in driver_pins.items():
                if input_pin not in functions[driver_master]:
                    stack.append(input_net)
        self.order = []
        placed = set()
        for cell in sorted(self.cells):
            self._visit(cell, placed)
        size = 1 << len(self.leaves)
        self.full_mask = (1 << size) - 1
        self.full_patterns = {}
        for bit, net in enumerate(self.leaves):
            pattern = ((1 << (1 << bit)) - 1) << (1 << bit)
            length = 1 << (bit + 1)
            while length < size:
                pattern |= pattern << length
                length *= 2
            self.full_patterns[net] = pattern & self.full_mask
        generator = random.Random(1)
        self.sample_mask = (1 << SAMPLES) - 1
        self.sample_patterns = {net: generator.getrandbits(SAMPLES) for net in self.leaves}
        self.use(sample=False)

    # A random sample of assignments screens the candidates, and every
    # assignment then decides each one that passes.
    def use(self, sample):
        self.mask = self.sample_mask if sample else self.full_mask
        self.patterns = self.sample_patterns if sample else self.full_patterns

    def _visit(self, cell, placed):
        if cell in placed:
            return
        placed.add(cell)
        master, pins = self.design.instances[cell]
        for pin, net in pins.items():
            if pin not in self.functions[master] and net not in self.leaves:
                driver = self.design.drivers[net][0]
                if driver in self.cells:
                    self._visit(driver, placed)
        self.order.append(cell)

    def evaluate(self, change=None):
        values = dict(self.patterns)
        for cell in self.order:
            master, pins = self.design.instances[cell]
            inputs = {}
            for pin, net in pins.items():
                if pin not in self.functions[master]:
                    inputs[pin] = values[net]
            if change and change[0] == cell:
                inputs[change[1]] = values[change[2]] if change[2] in values else (self.mask if change[2] == '1' else 0)
            for pin, expression in self.functions[master].items():
                if pin in pins:
                    values[pins[pin]] = self._apply(expression, inputs)
        return values[self.d_net], values

    def _apply(self, expression, inputs):
        code = re.sub(r'\b([A-Za-z]\w*)\b', lambda match: f'inputs["{match.group(1)}"]', expression)
        code = code.replace('!', '~').replace('*', '&').replace('+', '|')
        return eval(code, {'inputs': inputs}) & self.mask

    def register_value(self, pattern):
        hits = []
        for net in self.leaves:
            driver, pin = self.design.drivers[net]
            if re.search(pattern, driver):
                hits.append(self.patterns[net] if pin == 'Q' else ~self.patterns[net] & self.mask)
        if len(hits) != 1:
            raise SystemExit(f'FAIL cones: {len(hits)} leaves of {self.register} match {pattern}')
        return hits[0]


class Design:
    def __init__(self, netlist, functions):
        self.instances = read_netlist(netlist)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = set(functions.get(master, {}))
            if is_register(master):
                outputs = {'Q', 'QN'}
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# REFERENCE
# The flag's next state from the queue's registers, as the RTL gives it:
# place_next = place_q + credit_return_q - link_taken in seven signed bits,
# and the flag rises at or below the threshold, out of reset.
def full_function(cone, queue, threshold):
    mask = cone.mask
    place = [cone.register_value(rf'u_cmd_in\.queue\[{queue}\]\.place_q\[{bit}\]') for bit in range(7)]
    credit = cone.register_value(rf'u_cmd_in\.credit_return_q\[{queue}\]')
    running = cone.register_value(r'u_reset_top\.')
    write_pointer = cone.register_value(r'u_cmd_in\.write_pointer_q')
    taken = cone.register_value(r'u_cmd_in\.taken_q')

    def word(bit):
        first = cone.register_value(rf'u_cmd_in\.entry\[0\]\.value_q\[{bit}\]')
        second = cone.register_value(rf'u_cmd_in\.entry\[1\]\.value_q\[{bit}\]')
        return (write_pointer & first) | (~write_pointer & mask & second)

    selected = mask
    for bit in range(5):
        value = word(122 + bit)
        selected &= value if (queue >> bit) & 1 else ~value & mask
    link_taken = taken & ~word(127) & mask & selected
    result = 0
    for code in range(128):
        count = place[0] if code & 1 else ~place[0] & mask
        for bit in range(1, 7):
            count &= place[bit] if (code >> bit) & 1 else ~place[bit] & mask
        current = code - 128 if code >= 64 else code
        for credit_bit in (0, 1):
            for taken_bit in (0, 1):
                following = (current + credit_bit - taken_bit + 64) % 128 - 64
                if following <= threshold:
                    term = count & (credit if credit_bit else ~credit & mask)
                    result |= term & (link_taken if taken_bit else ~link_taken & mask)
    return result & running


# SEARCH
# A candidate moves one input pin of a cell that feeds only this cone onto
# another net of the cone, or onto a constant. It must give the new function,
# form no loop, and leave no cell driving nothing: the pin's old net keeps a
# load, or its driver has another output that does. A change that keeps the
# old net loaded is taken first, then the shortest new connection.
def other_output_used(design, functions, net):
    driver, driver_pin = design.drivers[net]
    master, pins = design.instances[driver]
    return any(pin != driver_pin and pin in functions.get(master, {}) and design.loads.get(other)
               for pin, other in pins.items())


def candidates(cone, queue, target, places):
    design = cone.design
    cone_cells = set(cone.cells)
    own = []
    for cell in cone.cells:
        master, pins = design.instances[cell]
        outputs = [net for pin, net in pins.items() if pin in cone.functions[master]]
        if all(load in cone_cells or load == cone.register for net in outputs for load, _ in design.loads.get(net, [])):
            own.append(cell)
    downstream = {}
    for cell in reversed(cone.order):
        master, pins = design.instances[cell]
        below = set()
        for pin, net in pins.items():
            if pin in cone.functions[master]:
                for load, _ in design.loads.get(net, []):
                    if load in cone_cells:
                        below |= {load} | downstream.get(load, set())
        downstream[cell] = below
    nets = list(cone.leaves) + [net for cell in cone.order for pin, net in design.instances[cell][1].items()
                                if pin in cone.functions[design.instances[cell][0]]]
    found = []
    for cell in own:
        master, pins = design.instances[cell]
        for pin, old_net in pins.items():
            if pin in cone.functions[master]:
                continue
            orphan = len(design.loads.get(old_net, [])) < 2
            if orphan and not other_output_used(design, cone.functions, old_net):
                continue
            for new_net in nets + ['0', '1']:
                if new_net == old_net:
                    continue
                if new_net in design.drivers and design.drivers[new_net][0] in downstream[cell] | {cell}:
                    continue
                cone.use(sample=True)
                result, _ = cone.evaluate((cell, pin, new_net))
                cone.use(sample=False)
                if result != target[True]:
                    continue
                if new_net in ('0', '1'):
                    distance = float('inf')
                else:
                    ends = [design.drivers[new_net][0]] + [load for load, _ in design.loads.get(new_net, [])]
                    here = places[cell]
                    distance = round(min(abs(places[end][0] - here[0]) + abs(places[end][1] - here[1])
                                         for end in ends if end in places), 3)
                found.append({'queue': queue, 'register': cone.register, 'cell': cell, 'master': master, 'pin': pin,
                              'old_net': old_net, 'new_net': new_net, 'distance_um': distance,
                              'old_net_left': 'unloaded' if orphan else 'loaded'})
    found.sort(key=lambda item: (item['old_net_left'] == 'unloaded', item['distance_um'], item['cell'], item['pin'],
                                 item['new_net']))
    for item in found:
        result, _ = cone.evaluate((item['cell'], item['pin'], item['new_net']))
        if result == target[False]:
            return item, len(found)
    return None, len(found)


# Each cone is solved in a process of its own.
WORK = None


def solve(queue):
    cones, places, args = WORK
    cone = cones[queue]
    design = cone.design
    register = cone.register
    present, _ = cone.evaluate()
    if present != full_function(cone, queue, args.old_threshold):
        return '', None, f'FAIL cones: the cone of {register} does not give the flag at {args.old_threshold} places'
    target = {}
    for sample in (True, False):
        cone.use(sample)
        target[sample] = full_function(cone, queue, args.threshold)
    cone.use(sample=False)
    best, screened = candidates(cone, queue, target, places)
    text = (f'{register}: {len(cone.cells)} cells, {len(cone.leaves)} register inputs, '
            f'{screened} one-pin changes pass the sample\n')
    for cell in cone.order:
        master, pins = design.instances[cell]
        connections = ' '.join(f'{pin}={net}' for pin, net in sorted(pins.items()))
        text += f'  {cell} {master} {connections}\n'
    if best is None:
        return text, None, f'FAIL cones: no one-pin change of {register} gives the flag at {args.threshold} places'
    best['candidates'] = screened
    text += f'  change: {best["cell"]}/{best["pin"]} from {best["old_net"]} to {best["new_net"]}\n'
    message = (f'queue {queue}: {best["cell"]} ({best["master"]}) {best["pin"]} from {best["old_net"]} '
               f'to {best["new_net"]}, {best["distance_um"]:.2f} um, {screened} candidates')
    return text, best, message


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--threshold', type=int, required=True)
    parser.add_argument('--old-threshold', type=int, required=True)
    parser.add_argument('--queues', type=int, default=32)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', required=True)
    parser.add_argument('--cones', required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    design = Design(args.netlist, functions)
    rows = []
    failures = 0
    cones = []
    for queue in range(args.queues):
        register = f'u_cmd_in.cmd_full[{queue}]$_SDFF_PP0_'
        if register not in design.instances:
            raise SystemExit(f'FAIL cones: no register {register} in {args.netlist}')
        cones.append(Cone(design, functions, register))
    names = set()
    for cone in cones:
        names |= set(cone.cells) | {design.drivers[net][0] for net in cone.leaves}
        names |= {load for cell in cone.cells for net in design.instances[cell][1].values()
                  for load, _ in design.loads.get(net, [])}
    places = read_places(args.def_file, names)

    global WORK
    WORK = (cones, places, args)
    with multiprocessing.get_context('fork').Pool(args.jobs) as pool:
        results = pool.map(solve, range(len(cones)))
    with open(args.cones, 'w') as listing:
        for queue, (text, best, message) in enumerate(results):
            listing.write(text)
            print(message, flush=True)
            if best is None:
                failures += 1
            else:
                rows.append(best)
    with open(args.out, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=['queue', 'register', 'cell', 'master', 'pin', 'old_net',
                                                    'new_net', 'distance_um', 'old_net_left', 'candidates'])
        writer.writeheader()
        writer.writerows(rows)
    if failures:
        print(f'FAIL cones: {failures} of {args.queues} cones have no change')
        sys.exit(1)
    print(f'PASS cones: {len(rows)} cones, each changed on one pin')


if __name__ == '__main__':
    main()
