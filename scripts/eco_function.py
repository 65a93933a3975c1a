#!/usr/bin/env python3
"""Functional metal-only patch: the logic that a changed RTL needs, on the base layout's spares.

'cones' compares the resynthesized netlist with the base layout by random
simulation from the registers, ports and macro outputs, which both name
alike, and writes the logic in front of every changed register, macro pin
or output port as a small module. Its inputs are base nets that carry the
same function (or its complement), so only the new part of the logic is
rebuilt. 'spares' takes that module, mapped onto the spare cell types by
synthesis, puts each gate on the nearest unused spare and writes the patch
with its connections for the metal-only stage.

Simulation only chooses what to rebuild. The patched netlist is proven
equal to the changed RTL by the equivalence check afterwards.
"""
import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from spare_check import InputError, read_def, read_lefs

WIDTH = 2048
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {'CLK', 'CLK_N', 'GATE_N', 'clk0', 'clk1'}
# Functional mode: scan shift off. The scan outputs are tied low in the RTL
# and driven by the chains in the layout.
CONSTANTS = {'dft_se': 0}
SCAN_OUTPUT = re.compile(r'dft_so\[\d+\]$')
SPARE_NAME = re.compile(r'spare_(c\d+)_\d+$')


def plain(name):
    if name.startswith('\\'):
        return name[1:].strip()
    return name.replace('\\', '')


# Each 64-bit block of a source's random word has its own density of ones,
# so that wide AND and OR terms also see their rare values. With even
# odds alone, the OR of 14 valid bits read as constant 1 on every vector.
DENSITIES = [(1, 'and'), (2, 'and'), (2, 'or'), (3, 'and'), (3, 'or'), (5, 'and'), (5, 'or'), (1, 'and')]


def uniform_bits(seed, count):
    words = bytearray()
    counter = 0
    while len(words) * 8 < count:
        words += hashlib.sha256(seed + counter.to_bytes(4, 'little')).digest()
        counter += 1
    return int.from_bytes(words[:count // 8], 'little')


def word(key):
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    for block in range(WIDTH // 64):
        terms, kind = DENSITIES[block % len(DENSITIES)]
        bits = uniform_bits(seed + block.to_bytes(4, 'little') + b'0', 64)
        for term in range(1, terms):
            other = uniform_bits(seed + block.to_bytes(4, 'little') + bytes([term]), 64)
            bits = bits & other if kind == 'and' else bits | other
        value |= bits << (64 * block)
    return value


# Liberty functions

def read_liberty(path):
    cells = {}
    cell = pin = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = {'functions': {}, 'sequential': False, 'inputs': set()}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', line):
                cell['sequential'] = True
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin and match.group(1) == 'input':
                cell['inputs'].add(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell['functions'][pin] = match.group(1)
    if not cells:
        raise InputError(f'{path}: no cells')
    return cells


def python_expression(function, operand, one='MASK', zero='0'):
    """A Liberty function as a Python or Verilog expression; operand(name) spells a pin."""
    out = []
    for token in re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^+*()]|\s+|.', function):
        if token.isspace():
            continue
        if token in ('!', '&', '|', '^', '(', ')', '+', '*'):
            out.append({'!': '~', '+': '|', '*': '&'}.get(token, token))
        elif token in ('0', '1'):
            out.append(zero if token == '0' else one)
        elif re.match(r'[A-Za-z_]', token):
            out.append(operand(token))
        else:
            raise InputError(f'cannot read the function "{function}"')
    return ' '.join(out)


def verilog_expression(function, operand):
    return python_expression(function, operand, "1'b1", "1'b0")


# Designs: instances with their pins' nets, and each net's driver

class Design:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        self.places = {}


def def_design(path, lefs):
    """A DEF's instances and nets under their plain names; raw gives the DEF's own spelling."""
    units, components, nets, _ = read_def(path)
    design = Design()
    design.raw = {}
    for raw, (master, status, x, y, orient) in components.items():
        name = plain(raw)
        design.raw[name] = raw
        design.masters[name] = master
        if x is not None:
            size = lefs.get(master, {}).get('size') or (0, 0)
            design.places[name] = (x / units + size[0] / 2, y / units + size[1] / 2)
    for raw_net, members in nets.items():
        net = plain(raw_net)
        design.raw[net] = raw_net
        ports = [plain(pin) for instance, pin in members if instance == 'PIN']
        driven = False
        for raw_instance, pin in members:
            if raw_instance == 'PIN':
                continue
            instance = plain(raw_instance)
            pin = plain(pin)
            design.pins[instance][pin] = net
            direction = lefs.get(design.masters.get(instance), {}).get('pins', {}).get(pin, {}).get('direction')
            if direction == 'OUTPUT':
                design.driver[net] = (instance, pin)
                driven = True
        for port in ports:
            if driven:
                design.outputs[port] = net
            else:
                design.inputs[port] = net
                design.driver[net] = ('PIN', port)
    return design


def verilog_statements(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', '', open(path).read(), flags=re.S)
    statement = []
    for token in re.findall(r'\\\S+|[^\s;]+|;', text):
        if token == ';':
            yield ' '.join(statement)
            statement = []
        else:
            statement.append(token)


def connection_nets(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise InputError(f'cannot read the concatenation {expression[:60]}')
        return [plain(item.strip()) for item in expression[1:-1].split(',')]
    if re.fullmatch(r"\d+'b[01]", expression):
        return ['1\'b' + expression[-1]]
    return [plain(expression)]


def verilog_design(path, lefs, liberty):
    design = Design()
    widths = {}
    for statement in verilog_statements(path):
        words = statement.split()
        if not words or words[0] in ('module', 'endmodule', 'wire'):
            if words and words[0] == 'endmodule':
                break
            continue
        if words[0] in ('input', 'output'):
            match = re.fullmatch(r'(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)', statement)
            if not match:
                raise InputError(f'{path}: cannot read "{statement[:80]}"')
            kind, high, low, name = match.groups()
            bits = [name] if high is None else [f'{name}[{index}]' for index in range(int(low), int(high) + 1)]
            for bit in bits:
                (design.inputs if kind == 'input' else design.outputs)[bit] = bit
                if kind == 'input':
                    design.driver[bit] = ('PIN', bit)
            continue
        if words[0] == 'assign':
            raise InputError(f'{path}: assign statements are not expected ("{statement[:80]}")')
        match = re.fullmatch(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)', statement, re.S)
        if not match:
            raise InputError(f'{path}: cannot read "{statement[:80]}"')
        master, instance, body = match.groups()
        instance = plain(instance)
        design.masters[instance] = master
        lef_pins = lefs.get(master, {}).get('pins', {})
        for pin, expression in re.findall(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)', body):
            nets = connection_nets(expression)
            names = [pin] if len(nets) == 1 and pin in lef_pins else \
                [f'{pin}[{len(nets) - 1 - index}]' for index in range(len(nets))]
            for name, net in zip(names, nets):
                if name not in lef_pins:
                    raise InputError(f'{path}: {master} has no pin {name}')
                design.pins[instance][name] = net
                if lef_pins[name]['direction'] == 'OUTPUT':
                    design.driver[net] = (instance, name)
    for net in ("1'b0", "1'b1"):
        design.driver[net] = ('CONST', net)
    return design


# Random simulation from the registers, ports and macro outputs

class Simulation:
    def __init__(self, design, liberty):
        self.design = design
        self.liberty = liberty
        self.values = {}
        self.compiled = {}

    def source_word(self, instance, pin):
        master = self.design.masters[instance]
        cell = self.liberty.get(master)
        function = cell['functions'].get(pin) if cell else None
        if function in ('IQ', 'IQ_N'):
            state = word('state:' + plain(instance))
            return state if function == 'IQ' else ~state & MASK
        if function in ('0', '1'):
            return 0 if function == '0' else MASK
        return word(f'pin:{plain(instance)}/{pin}')

    def combinational(self, instance, pin):
        cell = self.liberty.get(self.design.masters[instance])
        if not cell or cell['sequential'] or pin not in cell['functions']:
            return None
        function = cell['functions'][pin]
        if 'IQ' in function or function in ('0', '1'):
            return None
        return function

    def evaluate(self, function, inputs):
        key = function
        if key not in self.compiled:
            self.compiled[key] = eval('lambda v: (' + python_expression(function, lambda name: f'v[{name!r}]') + ') & MASK',
                                      {'MASK': MASK})
        return self.compiled[key](inputs)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = word('open:' + plain(current))
                stack.pop()
                continue
            instance, pin = driver
            if instance == 'PIN':
                self.values[current] = CONSTANTS[pin] * MASK if pin in CONSTANTS else word('port:' + pin)
                stack.pop()
                continue
            if instance == 'CONST':
                self.values[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            function = self.combinational(instance, pin)
            if function is None:
                self.values[current] = self.source_word(instance, pin)
                stack.pop()
                continue
            missing = []
            inputs = {}
            for name in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function):
                source = self.design.pins[instance].get(name)
                if source is None:
                    raise InputError(f'{instance}/{name} is not connected')
                if source in self.values:
                    inputs[name] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                if len(stack) > 200000:
                    raise InputError(f'combinational loop through {current}')
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(function, inputs)
            stack.pop()
        return self.values[net]


# Roots: the pins that hold state or leave the block, compared by name

def roots(new, base, liberty):
    found = []
    missing = []
    for instance, master in new.masters.items():
        cell = liberty.get(master)
        is_macro = cell is None
        if not is_macro and not cell['sequential']:
            continue
        if instance not in base.masters:
            missing.append(instance)
            continue
        for pin, net in new.pins[instance].items():
            if pin in CLOCK_PINS or (not is_macro and pin not in cell['inputs']):
                continue
            if is_macro and new.driver.get(net) == (instance, pin):
                continue
            base_net = base.pins[instance].get(pin)
            if base_net is None:
                raise InputError(f'the base has no net on {instance}/{pin}')
            found.append(('pin', instance, pin, net, base_net))
    for port, net in new.outputs.items():
        if SCAN_OUTPUT.match(port):
            continue
        if port not in base.outputs:
            raise InputError(f'the base has no output port {port}')
        found.append(('port', port, None, net, base.outputs[port]))
    return found, missing


def port_buffer_input(base, port, liberty):
    """The input pin of the cell that drives an output port, which a new cone drives instead."""
    instance, pin = base.driver[base.outputs[port]]
    inputs = [name for name in base.pins[instance] if name in liberty[base.masters[instance]]['inputs']]
    if len(inputs) != 1:
        raise InputError(f'the driver of port {port} is not a buffer')
    return instance, inputs[0]


def registers_read_by(design, liberty, net):
    """The registers and macros that a net reaches through logic alone."""
    loads = defaultdict(list)
    for instance, pins in design.pins.items():
        for pin, name in pins.items():
            if design.driver.get(name) != (instance, pin):
                loads[name].append(instance)
    found = set()
    seen = {net}
    queue = [net]
    while queue:
        for instance in loads[queue.pop()]:
            cell = liberty.get(design.masters[instance])
            if cell is None or cell['sequential']:
                found.add(instance)
                continue
            for pin, name in design.pins[instance].items():
                if design.driver.get(name) == (instance, pin) and name not in seen:
                    seen.add(name)
                    queue.append(name)
    return found


def cones(args):
    lefs = read_lefs(args.lef)
    liberty = read_liberty(args.lib)
    base = def_design(args.base, lefs)
    new = verilog_design(args.netlist, lefs, liberty)
    base_sim = Simulation(base, liberty)
    new_sim = Simulation(new, liberty)

    all_roots, missing = roots(new, base, liberty)
    added = {}
    for instance in missing:
        master = new.masters[instance]
        functions = liberty.get(master, {}).get('functions', {})
        pins = new.pins[instance]
        if functions.get('Q') != 'IQ' or set(pins) - {'CLK', 'D', 'Q', 'RESET_B'}:
            raise InputError(f'{instance} ({master}) of the new netlist is not in the base, and only a rising-edge '
                             'flip-flop with D, Q and an active-low reset can go on a spare flip-flop')
        added[instance] = f'q{len(added)}'
    changed = [root for root in all_roots if new_sim.value(root[3]) != base_sim.value(root[4])]
    print(f'eco_function: {len(all_roots)} register, macro and port inputs compared, {len(changed)} changed, '
          f'{len(added)} registers added')
    if not changed and not added:
        raise InputError('the new netlist changes no register, macro or output port')

    # Base nets by function, for reuse. Clock nets, spare tie nets and
    # nets without a driving cell are left out.
    by_word = defaultdict(list)
    for net, driver in base.driver.items():
        if driver[0] == 'PIN' or net.startswith('clknet') or net.startswith('spare_'):
            continue
        by_word[base_sim.value(net)].append(net)
    for port, net in base.inputs.items():
        if port not in CONSTANTS and not port.startswith('clk'):
            by_word[base_sim.value(net)].append(net)

    # An added register goes near the base cells that share its clock or
    # read it in the new netlist, and takes its clock from the leaf net of
    # the nearest base register on the same clock
    registers = []
    for instance, leaf_name in added.items():
        clock = new.pins[instance]['CLK']
        peers = [name for name, pins in new.pins.items()
                 if name in base.masters and pins.get('CLK') == clock and 'CLK' in base.pins[name]]
        if not peers:
            raise InputError(f'no base register shares the clock of {instance}')
        readers = registers_read_by(new, liberty, new.pins[instance]['Q'])
        placed = [base.places[name] for name in (readers & set(base.places) or peers) if name in base.places]
        anchor = [sum(place[axis] for place in placed) / len(placed) for axis in (0, 1)]
        clocks = sorted((math.hypot(base.places[name][0] - anchor[0], base.places[name][1] - anchor[1]),
                         base.pins[name]['CLK']) for name in peers if name in base.places)
        registers.append({'name': instance, 'q': leaf_name, 'anchor': anchor, 'clock': base.raw[clocks[0][1]]})

    def distance(net, anchor):
        instance = base.driver[net][0]
        place = base.places.get(instance)
        if place is None:
            return 1e9
        return math.hypot(place[0] - anchor[0], place[1] - anchor[1])

    leaves = {}
    nodes = {}
    lines = []
    outputs = []
    report = []

    for register in registers:
        for pin in ('D', 'RESET_B'):
            if pin in new.pins[register['name']]:
                changed.append(('added', register['name'], pin, new.pins[register['name']][pin], None))

    for index, (kind, name, pin, new_net, base_net) in enumerate(changed):
        if kind == 'added':
            register = next(item for item in registers if item['name'] == name)
            expression = resolve(new_net, new, new_sim, liberty, by_word, register['anchor'], distance, leaves, nodes,
                                 lines, added)
            root_name = f'r{index}'
            lines.append(f'  assign {root_name} = {expression};')
            register[pin] = root_name
            outputs.append({'name': root_name, 'instance': None, 'pin': pin, 'anchor': register['anchor'],
                            'register': name})
            report.append(f'{name}/{pin} (added): {expression}')
            continue
        if kind == 'port':
            instance, pin = port_buffer_input(base, name, liberty)
        else:
            instance = name
        anchor = base.places[instance]
        root_name = f'r{index}'
        expression = resolve(new_net, new, new_sim, liberty, by_word, anchor, distance, leaves, nodes, lines, added)
        lines.append(f'  assign {root_name} = {expression};')
        outputs.append({'name': root_name, 'instance': base.raw[instance], 'pin': pin, 'anchor': anchor,
                        'was': base.raw[base.pins[instance][pin]]})
        report.append(f'{instance}/{pin}: {expression}')

    gates = sum(1 for line in lines if line.startswith('  assign n'))
    print(f'eco_function: {len(leaves)} base nets reused, {gates} gates of the new netlist rebuilt')
    for line in report:
        print(f'eco_function: {line}')
    leaf_names = sorted(leaves.values(), key=lambda item: int(item[1:])) + \
        sorted(set(added.values()) & set(' '.join(lines).replace('(', ' ').replace(')', ' ').replace('~', ' ').split()))
    ports = leaf_names + [item['name'] for item in outputs]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'cone.v', 'w') as cone:
        cone.write(f'// generated by scripts/eco_function.py from {args.netlist} against {args.base}\n')
        cone.write(f'module eco_cone ({", ".join(ports)});\n')
        for name in leaf_names:
            cone.write(f'  input {name};\n')
        for item in outputs:
            cone.write(f'  output {item["name"]};\n')
        for name in sorted(nodes.values(), key=lambda item: int(item[1:])):
            cone.write(f'  wire {name};\n')
        cone.write('\n'.join(lines) + '\nendmodule\n')
    json.dump({'leaves': {name: base.raw[net] for net, name in leaves.items()}, 'roots': outputs,
               'registers': registers},
              open(out / 'cone.json', 'w'), indent=1)


def resolve(net, new, new_sim, liberty, by_word, anchor, distance, leaves, nodes, lines, added):
    """A Verilog expression for a net of the new netlist over base nets and rebuilt gates."""
    driver = new.driver.get(net)
    if driver and driver[0] in added:
        return added[driver[0]]
    value = new_sim.value(net)
    if value == 0:
        return "1'b0"
    if value == MASK:
        return "1'b1"
    for candidate, prefix in ((value, ''), (~value & MASK, '~')):
        nets = by_word.get(candidate)
        if nets:
            chosen = min(nets, key=lambda item: (distance(item, anchor), item))
            if chosen not in leaves:
                leaves[chosen] = f'l{len(leaves)}'
            return prefix + leaves[chosen]
    if net in nodes:
        return nodes[net]
    instance, pin = new.driver[net]
    function = new_sim.combinational(instance, pin) if instance not in ('PIN', 'CONST') else None
    if function is None:
        raise InputError(f'{net} comes from {instance}/{pin}, which the base does not have')
    operands = {}
    for name in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function):
        operands[name] = resolve(new.pins[instance][name], new, new_sim, liberty, by_word, anchor, distance,
                                 leaves, nodes, lines, added)
    nodes[net] = f'n{len(nodes)}'
    lines.append(f'  assign {nodes[net]} = {verilog_expression(function, lambda name: "(" + operands[name] + ")")};')
    return nodes[net]


# Spares for the mapped module

def mapped_gates(path):
    gates = []
    assigns = {}
    for statement in verilog_statements(path):
        words = statement.split()
        if not words or words[0] in ('module', 'input', 'output', 'wire'):
            continue
        if words[0] == 'endmodule':
            break
        if words[0] == 'assign':
            match = re.fullmatch(r'assign\s+(\S+)\s*=\s*(\S+)', statement)
            if not match:
                raise InputError(f'{path}: cannot read "{statement}"')
            assigns[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.fullmatch(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)', statement, re.S)
        if not match:
            raise InputError(f'{path}: cannot read "{statement[:80]}"')
        master, instance, body = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body)}
        gates.append((master, plain(instance), pins))
    return gates, assigns


def spares(args):
    lefs = read_lefs(args.lef)
    units, components, nets, spare_pins = read_def(args.base)
    cone = json.load(open(args.cone))
    patch = tomllib.load(open(args.patch, 'rb'))
    gates, assigns = mapped_gates(args.mapped)
    prefix = f'eco_{patch["name"]}'

    unused = defaultdict(list)
    for name, (master, status, x, y, orient) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        pins = [(pin, spare_pins.get((name, pin))) for pin, item in lefs[master]['pins'].items()
                if item.get('use', 'SIGNAL') == 'SIGNAL']
        if any(net and not net.startswith('spare_') for pin, net in pins):
            continue
        if any(net for pin, net in pins if lefs[master]['pins'][pin]['direction'] == 'OUTPUT'):
            continue
        size = lefs[master]['size']
        unused[master].append((name, match.group(1), x / units + size[0] / 2, y / units + size[1] / 2))

    def net_of(signal):
        if signal in cone['leaves']:
            return cone['leaves'][signal]
        if signal in ("1'b0", "1'b1"):
            raise InputError('a constant in the mapped logic: tie it to the cluster\'s LO or HI net')
        return f'{prefix}_{signal}'

    # Each gate goes to the nearest unused spare of its type, measured from
    # the pin that the gate's logic drives
    roots = {item['name']: item for item in cone['roots']}
    anchors = {}
    for master, instance, pins in gates:
        anchor = None
        for name, signal in pins.items():
            if signal in roots:
                anchor = roots[signal]['anchor']
        anchors[instance] = anchor
    fallback = [sum(item['anchor'][axis] for item in cone['roots']) / len(cone['roots']) for axis in (0, 1)]

    connects = []
    used = []
    for master, instance, pins in gates:
        if master not in unused or not unused[master]:
            raise InputError(f'no unused spare {master} for {instance}')
        anchor = anchors[instance] or fallback
        choice = min(unused[master], key=lambda item: (math.hypot(item[2] - anchor[0], item[3] - anchor[1]), item[0]))
        unused[master].remove(choice)
        spare, cluster, x, y = choice
        used.append((spare, master, math.hypot(x - anchor[0], y - anchor[1])))
        for pin, signal in sorted(pins.items()):
            connects.append((f'{spare}/{pin}', net_of(signal)))

    # Added registers on the nearest spare flip-flops, clocked from the leaf
    # net chosen beside them; a register without reset has RESET_B high
    for register in cone.get('registers', []):
        master = 'sky130_fd_sc_hd__dfrtp_1'
        anchor = register['anchor']
        if not unused[master]:
            raise InputError(f'no unused spare flip-flop for {register["name"]}')
        choice = min(unused[master], key=lambda item: (math.hypot(item[2] - anchor[0], item[3] - anchor[1]), item[0]))
        unused[master].remove(choice)
        spare, cluster, x, y = choice
        used.append((spare, master, math.hypot(x - anchor[0], y - anchor[1])))
        connects.append((f'{spare}/CLK', register['clock']))
        connects.append((f'{spare}/D', net_of(assigns.get(register['D'], register['D']))))
        reset = register.get('RESET_B')
        connects.append((f'{spare}/RESET_B', net_of(assigns.get(reset, reset)) if reset else f'spare_{cluster}_hi'))
        connects.append((f'{spare}/Q', net_of(register['q'])))
        print(f'eco_function: {spare} holds the added register {register["name"]}')

    reconnects = []
    for item in cone['roots']:
        if item.get('register'):
            continue
        signal = assigns.get(item['name'], item['name'])
        if signal in roots or signal in cone['leaves'] or any(signal in pins.values() for _, _, pins in gates):
            pass
        else:
            raise InputError(f'{args.mapped}: nothing drives {signal}')
        pin = f'{item["instance"]}/{item["pin"]}'
        reconnects.append((pin, net_of(signal)))

    with open(args.out, 'w') as out:
        out.write(f'# generated by scripts/eco_function.py from {args.patch}, {args.mapped} and {args.base}\n')
        for key in ('name', 'base', 'reason'):
            out.write(f'{key} = {json.dumps(patch[key])}\n')
        out.write('function_neutral = false\n')
        for pin, net in connects:
            out.write(f'\n[[connect]]\nspare_pin = {json.dumps(pin)}\nnet = {json.dumps(net)}\n')
        for pin, net in reconnects:
            out.write(f'\n[[reconnect]]\npin = {json.dumps(pin)}\nnet = {json.dumps(net)}\n')
    tomllib.load(open(args.out, 'rb'))
    for spare, master, distance in used:
        print(f'eco_function: {spare} ({master.split("__")[-1]}) {distance:.1f} um from the pin it serves')
    for pin, net in reconnects:
        print(f'eco_function: {pin} moves to {net}')
    print(f'eco_function: {len(used)} spares, {len(reconnects)} pins reconnected')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('cones')
    first.add_argument('--base', required=True, help="the base's signed-off DEF")
    first.add_argument('--netlist', required=True, help='the netlist synthesized from the changed RTL')
    first.add_argument('--lib', required=True)
    first.add_argument('--lef', action='append', required=True)
    first.add_argument('--out', required=True)
    second = commands.add_parser('spares')
    second.add_argument('--base', required=True)
    second.add_argument('--lef', action='append', required=True)
    second.add_argument('--cone', required=True)
    second.add_argument('--mapped', required=True)
    second.add_argument('--patch', required=True)
    second.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        cones(args) if args.command == 'cones' else spares(args)
    except (InputError, KeyError, OSError) as error:
        sys.exit(f'eco_function: {error}')


if __name__ == '__main__':
    main()
