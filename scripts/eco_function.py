#!/usr/bin/env python3
"""Functional metal-only patch: the logic that a changed RTL needs, on the base layout's spares.

'cones' compares the resynthesized netlist with the base layout by random
simulation from the registers, ports and macro outputs, which both name
alike, and writes the logic in front of every changed register, macro pin
or output port as a small module. Its inputs are base nets that carry the
same function (or its complement), so only the new part of the logic is
rebuilt. 'spares' takes that module, mapped onto the spare cell types by
synthesis, places its gates on unused spares by wire length and writes the
patch with its connections for the metal-only stage.

Random simulation proposes: a root whose words differ has changed, and a
base net whose word equals a new node's may stand in for it. A change that
shows only in a rare state (a READ of one address, say) leaves equal
words, so every proposal of equality is proven by an SMT solver (z3) on
the two cones before it is taken, and a root or a net that is not proven
equal counts as changed. The patched netlist is still proven equal to the
changed RTL by the equivalence check afterwards.
"""
import argparse
import ast
import hashlib
import itertools
import json
import math
import re
import subprocess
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


# Proofs of equality on the two designs' cones

def smt_expression(function, operand):
    """A Liberty function as an SMT-LIB term; operand(name) spells a pin."""
    text = python_expression(function, lambda name: f'pin_{name}', one='TRUE', zero='FALSE')

    def term(node):
        if isinstance(node, ast.BinOp):
            kind = {ast.BitAnd: 'and', ast.BitOr: 'or', ast.BitXor: 'xor'}.get(type(node.op))
            if kind is None:
                raise InputError(f'cannot read the function "{function}"')
            return f'({kind} {term(node.left)} {term(node.right)})'
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f'(not {term(node.operand)})'
        if isinstance(node, ast.Name):
            if node.id in ('TRUE', 'FALSE'):
                return node.id.lower()
            return operand(node.id[4:])
        raise InputError(f'cannot read the function "{function}"')

    return term(ast.parse(text, mode='eval').body)


class Prover:
    """Nets of the base and the new design, defined on demand for the solver over shared sources."""

    def __init__(self, simulations, timeout_ms=20000):
        self.simulations = simulations
        self.defined = set()
        self.solver = subprocess.Popen(['z3', '-in'], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.send(f'(set-option :timeout {timeout_ms})')
        self.queries = 0
        self.undecided = 0

    def send(self, text):
        self.solver.stdin.write(text + '\n')

    @staticmethod
    def quote(name):
        return '|' + name.replace('|', '_').replace('\\', '_') + '|'

    def source(self, key):
        symbol = self.quote('s:' + key)
        if symbol not in self.defined:
            self.defined.add(symbol)
            self.send(f'(declare-const {symbol} Bool)')
        return symbol

    def term(self, tag, net):
        """The net's definition over its drivers' nets, which must be defined already."""
        simulation = self.simulations[tag]
        design = simulation.design
        driver = design.driver.get(net)
        if driver is None:
            return self.source(f'open:{tag}:{net}'), []
        instance, pin = driver
        if instance == 'PIN':
            if pin in CONSTANTS:
                return 'true' if CONSTANTS[pin] else 'false', []
            return self.source('port:' + pin), []
        if instance == 'CONST':
            return ('true' if net.endswith('1') else 'false'), []
        function = simulation.combinational(instance, pin)
        if function is None:
            cell = simulation.liberty.get(design.masters[instance])
            kind = cell['functions'].get(pin) if cell else None
            if kind in ('IQ', 'IQ_N'):
                state = self.source('state:' + instance)
                return (state if kind == 'IQ' else f'(not {state})'), []
            if kind in ('0', '1'):
                return ('true' if kind == '1' else 'false'), []
            return self.source(f'pin:{instance}/{pin}'), []
        inputs = {}
        for name in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function):
            source = design.pins[instance].get(name)
            if source is None:
                raise InputError(f'{instance}/{name} is not connected')
            inputs[name] = source
        return smt_expression(function, lambda name: self.quote(f'{tag}:{inputs[name]}')), list(inputs.values())

    def symbol(self, tag, net):
        symbol = self.quote(f'{tag}:{net}')
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.quote(f'{tag}:{current}')
            if name in self.defined:
                stack.pop()
                continue
            text, inputs = self.term(tag, current)
            missing = [item for item in inputs if self.quote(f'{tag}:{item}') not in self.defined]
            if missing:
                if len(stack) > 200000:
                    raise InputError(f'combinational loop through {current}')
                stack.extend(missing)
                continue
            self.send(f'(define-fun {name} () Bool {text})')
            self.defined.add(name)
            stack.pop()
        return symbol

    def equal(self, first, second, complement=False):
        """True only when the solver proves the two nets ((tag, net) or a constant) always equal."""
        terms = [item if isinstance(item, str) else self.symbol(*item) for item in (first, second)]
        if complement:
            terms[1] = f'(not {terms[1]})'
        return self.holds(f'(= {terms[0]} {terms[1]})')

    def holds(self, term):
        """True only when the solver proves the term true in every state."""
        self.send(f'(push)\n(assert (not {term}))\n(check-sat)\n(pop)')
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        self.queries += 1
        if answer not in ('sat', 'unsat', 'unknown'):
            raise InputError(f'the solver answered "{answer}"')
        if answer == 'unknown':
            self.undecided += 1
        return answer == 'unsat'

    def close(self):
        self.solver.stdin.close()
        self.solver.wait()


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
    prover = Prover({'b': base_sim, 'n': new_sim})
    unproven = [root for root in all_roots if root not in changed and not prover.equal(('n', root[3]), ('b', root[4]))]
    changed += unproven
    print(f'eco_function: {len(all_roots)} register, macro and port inputs compared, {len(changed)} changed '
          f'({len(unproven)} of them with equal words but not proven equal), {len(added)} registers added')
    for root in unproven:
        print(f'eco_function: {root[1]}{"/" + root[2] if root[2] else ""} changes in a state that the words missed')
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

    # A changed register's new next state is first sought as its old one
    # with one term ORed in (or ANDed out): the AND of a few literals of
    # base nets near it and added registers, each proven to hold wherever
    # the change does, and together proven to change nothing else. That
    # reuses the base's logic where synthesis rebuilt it in another shape.
    candidates = []
    for net, (instance, pin) in base.driver.items():
        if instance in ('PIN', 'CONST') or net.startswith('clknet') or net.startswith('spare_'):
            continue
        if instance in base.places:
            candidates.append(net)

    def conjunction(terms):
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    depths = logic_depths(base, base_sim)
    base_loads = defaultdict(list)
    for instance, pins in base.pins.items():
        for pin, net in pins.items():
            if base.driver.get(net) != (instance, pin):
                base_loads[net].append((instance, pin))

    def find_literals(change, limit, anchor):
        """The fewest literals whose AND holds wherever the change does and implies the limit."""
        if not prover.holds(f'(=> {change} {limit})'):
            return None
        near = sorted((net for net in candidates if distance(net, anchor) <= RECTIFY_RADIUS_UM),
                      key=lambda net: (distance(net, anchor), net))[:RECTIFY_CANDIDATES]
        literals = []
        for instance, label in added.items():
            term = prover.source('state:' + instance)
            for positive in (True, False):
                literal = term if positive else f'(not {term})'
                if prover.holds(f'(=> {change} {literal})'):
                    literals.append((WIDTH // 2, 0.0, literal, label if positive else '~' + label, None))
        for net in near:
            term = prover.symbol('b', net)
            ones = bin(base_sim.value(net)).count('1')
            for positive in (True, False):
                literal = term if positive else f'(not {term})'
                if prover.holds(f'(=> {change} {literal})'):
                    literals.append((ones if positive else WIDTH - ones, distance(net, anchor), literal,
                                     '' if positive else '~', net))
        # The smallest set among the rarest literals, or else the rarest
        # literals in turn, then dropping each that the rest do without
        # Among the sets of the fewest literals, the one whose latest
        # literal is the shallowest
        ordered = sorted(literals, key=lambda item: item[:2])
        shallow = sorted(literals, key=lambda item: (depths.get(item[4], 0), item[0], item[1]))
        for size, reach in ((1, RECTIFY_PAIRS), (2, RECTIFY_PAIRS), (3, RECTIFY_TRIPLES)):
            pool = list({id(item): item for item in ordered[:reach] + shallow[:reach]}.values())
            sets = [list(subset) for subset in itertools.combinations(pool, size)
                    if prover.holds(f'(=> {conjunction([entry[2] for entry in subset])} {limit})')]
            if sets:
                return min(sets, key=lambda subset: (max(depths.get(entry[4], 0) for entry in subset),
                                                     sum(depths.get(entry[4], 0) for entry in subset)))
        chosen = []
        for item in ordered:
            chosen.append(item)
            if prover.holds(f'(=> {conjunction([entry[2] for entry in chosen])} {limit})'):
                break
        else:
            return None
        for item in list(chosen):
            rest = [entry for entry in chosen if entry is not item]
            if rest and prover.holds(f'(=> {conjunction([entry[2] for entry in rest])} {limit})'):
                chosen = rest
        return chosen if len(chosen) <= RECTIFY_LITERALS else None

    def rectify(new_net, old_net, register, register_pin):
        """A changed register pin's new function as one pin of the base moved to the old net with a term ORed
        in or ANDed out: the register's own pin, or an input of the cell that drives it alone. The term is
        the AND of a few literals, base nets near it or added registers, each proven to hold wherever the
        change does, and together proven to change nothing else. An input pin ahead of the register keeps
        a late enable of the old logic out of the new gates."""
        new_term = prover.symbol('n', new_net)
        old_term = prover.symbol('b', old_net)
        change = f'(distinct {new_term} {old_term})'
        points = [(register, register_pin, old_net, 'true', 'false')]
        driver, driver_pin = base.driver.get(old_net, ('PIN', None))
        function = base_sim.combinational(driver, driver_pin) if driver not in ('PIN', 'CONST') else None
        if function and base_loads[old_net] == [(register, register_pin)]:
            inputs = {name: base.pins[driver][name] for name in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function)}
            for pin, net in inputs.items():
                forced = [smt_expression(function, lambda name: value if name == pin else
                                         prover.symbol('b', inputs[name])) for value in ('false', 'true')]
                points.append((driver, pin, net, forced[1], forced[0]))
        found = []
        for instance, pin, net, high, low in points:
            anchor = base.places[instance]
            for form, forced in (('or', high), ('and', low)):
                chosen = find_literals(change, f'(= {new_term} {forced})', anchor)
                if chosen is not None:
                    latest = max(depths.get(entry[4], 0) for entry in chosen)
                    found.append((len(chosen), latest, instance == register, form, instance, pin, net, chosen))
        if not found:
            return None
        size, _, _, form, instance, pin, net, chosen = min(found, key=lambda item: item[:3])
        labels = []
        for _, _, _, label, literal_net in chosen:
            if literal_net is not None:
                if literal_net not in leaves:
                    leaves[literal_net] = f'l{len(leaves)}'
                label += leaves[literal_net]
            labels.append(label)
        if net not in leaves:
            leaves[net] = f'l{len(leaves)}'
        term = ' & '.join(f'({label})' for label in labels)
        expression = f'({leaves[net]}) | ({term})' if form == 'or' else f'({leaves[net]}) & ~({term})'
        return expression, instance, pin

    for index, (kind, name, pin, new_net, base_net) in enumerate(changed):
        if kind == 'added':
            register = next(item for item in registers if item['name'] == name)
            expression = resolve(new_net, new, new_sim, liberty, by_word, register['anchor'], distance, leaves, nodes,
                                 lines, added, prover)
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
        root_name = f'r{index}'
        rectified = rectify(new_net, base_net, instance, pin) if kind == 'pin' else None
        if rectified:
            expression, instance, pin = rectified
        else:
            expression = resolve(new_net, new, new_sim, liberty, by_word, base.places[instance], distance, leaves,
                                 nodes, lines, added, prover)
        anchor = base.places[instance]
        lines.append(f'  assign {root_name} = {expression};')
        outputs.append({'name': root_name, 'instance': base.raw[instance], 'pin': pin, 'anchor': anchor,
                        'was': base.raw[base.pins[instance][pin]]})
        report.append(f'{instance}/{pin}: {expression}')

    prover.close()
    gates = sum(1 for line in lines if line.startswith('  assign n'))
    print(f'eco_function: {len(leaves)} base nets reused, {gates} gates of the new netlist rebuilt')
    print(f'eco_function: {prover.queries} proofs of equality, {prover.undecided} undecided (taken as unequal)')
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
    # Arrival of each input for the mapping, from its depth of logic in the
    # base, so that the latest inputs (a changed register's old next state
    # and its load enable) pass the fewest new gates
    wired = {match.group(1) for match in (re.fullmatch(r'  assign r\d+ = (l\d+);', line) for line in lines) if match}
    latest = max([depths.get(net, 0) for net, name in leaves.items() if name not in wired] + [1])
    arrivals = {name: CONE_PERIOD_NS * CONE_INPUT_SHARE * min(depths.get(net, 0) / latest, 1.0)
                for net, name in leaves.items()}
    json.dump({'leaves': {name: base.raw[net] for net, name in leaves.items()}, 'roots': outputs,
               'registers': registers, 'arrivals': arrivals},
              open(out / 'cone.json', 'w'), indent=1)
    with open(out / 'cone.sdc', 'w') as sdc:
        sdc.write(f'# generated by scripts/eco_function.py: input arrivals from the depth of logic in {args.base}\n')
        sdc.write(f'create_clock -name eco -period {CONE_PERIOD_NS:.3f}\n')
        for net, name in sorted(leaves.items(), key=lambda item: int(item[1][1:])):
            sdc.write(f'set_input_delay -clock eco {arrivals[name]:.3f} [get_ports {name}]\n')
        for name in sorted(set(added.values())):
            sdc.write(f'set_input_delay -clock eco 0.000 [get_ports {name}]\n')
        for item in outputs:
            sdc.write(f'set_output_delay -clock eco 0.000 [get_ports {item["name"]}]\n')


def logic_depths(design, simulation):
    """The most cells between each net and a register, port or macro."""
    depths = {}
    for net in design.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            instance, pin = design.driver.get(current, ('PIN', None))
            function = simulation.combinational(instance, pin) if instance not in ('PIN', 'CONST') else None
            if function is None:
                depths[current] = 0
                stack.pop()
                continue
            inputs = [design.pins[instance].get(name) for name in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function)]
            missing = [item for item in inputs if item is not None and item not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[current] = 1 + max((depths[item] for item in inputs if item is not None), default=0)
            stack.pop()
    return depths


# The mapping's clock, and the share of it that the latest input takes
CONE_PERIOD_NS = 4.0
CONE_INPUT_SHARE = 0.75

# Base nets of an equal word tried for a node, nearest first
CANDIDATES = 12
# A changed register's term is sought among the base nets this near it
RECTIFY_RADIUS_UM = 300.0
RECTIFY_CANDIDATES = 1500
RECTIFY_LITERALS = 6
# Literals tried in every pair and every triple, rarest first
RECTIFY_PAIRS = 30
RECTIFY_TRIPLES = 15


def resolve(net, new, new_sim, liberty, by_word, anchor, distance, leaves, nodes, lines, added, prover):
    """A Verilog expression for a net of the new netlist over base nets and rebuilt gates."""
    driver = new.driver.get(net)
    if driver and driver[0] in added:
        return added[driver[0]]
    if net in nodes:
        return nodes[net]
    value = new_sim.value(net)
    if value in (0, MASK) and prover.equal(('n', net), 'true' if value else 'false'):
        return "1'b1" if value else "1'b0"
    for candidate, prefix in ((value, ''), (~value & MASK, '~')):
        nets = sorted(by_word.get(candidate, []), key=lambda item: (distance(item, anchor), item))
        for chosen in nets[:CANDIDATES]:
            if prover.equal(('n', net), ('b', chosen), complement=bool(prefix)):
                if chosen not in leaves:
                    leaves[chosen] = f'l{len(leaves)}'
                return prefix + leaves[chosen]
    instance, pin = new.driver[net]
    function = new_sim.combinational(instance, pin) if instance not in ('PIN', 'CONST') else None
    if function is None:
        raise InputError(f'{net} comes from {instance}/{pin}, which the base does not have')
    operands = {}
    for name in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function):
        operands[name] = resolve(new.pins[instance][name], new, new_sim, liberty, by_word, anchor, distance,
                                 leaves, nodes, lines, added, prover)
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


# Spares this far from the patch's pins may take its gates
PATCH_REACH_UM = 500.0
CRITICAL_WEIGHT = 4
# An input this late, against the latest, is on the changed register's path
LATE_SHARE = 0.6
# A new wire longer than this from its driver, a base cell or a spare, gets
# a spare buffer within half of it from the driver
LONG_WIRE_UM = 150.0
BUFFER_REACH_UM = 2 * LONG_WIRE_UM / 3
BUFFERS = ('sky130_fd_sc_hd__buf_4', 'sky130_fd_sc_hd__buf_2')


def driver_place(net, nets, components, lefs, units):
    """The centre of the cell that drives a DEF net, or None for a port."""
    for instance, pin in nets.get(net, []):
        if instance == 'PIN':
            continue
        master, status, x, y, orient = components[instance]
        if lefs.get(master, {}).get('pins', {}).get(pin, {}).get('direction') == 'OUTPUT':
            size = lefs[master]['size']
            return (x / units + size[0] / 2, y / units + size[1] / 2)
    return None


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
        if match.group(1) in patch.get('avoid_clusters', []):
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

    def nearest(master, target):
        return min(unused[master], key=lambda item: (math.hypot(item[2] - target[0], item[3] - target[1]), item[0]))

    # Each gate starts on the nearest unused spare of its type to the pin
    # that its logic drives
    # The gate that drives a changed pin takes its spare first and keeps it,
    # since the changed register's old next state passes through it, and so
    # do the gates before it that take a late input. Then the gates of an
    # added register's logic, and the rest.
    placed = {}
    root_signals = {assigns.get(item['name'], item['name']) for item in cone['roots'] if not item.get('register')}

    def drives(pins, master, signals):
        return any(signal in signals for pin, signal in pins.items()
                   if lefs[master]['pins'][pin]['direction'] == 'OUTPUT')

    final = {instance for master, instance, pins in gates if drives(pins, master, root_signals)}
    final_inputs = {signal for master, instance, pins in gates if instance in final
                    for pin, signal in pins.items() if lefs[master]['pins'][pin]['direction'] != 'OUTPUT'}
    late = max(cone.get('arrivals', {}).values(), default=0.0) * LATE_SHARE
    old_leaves = {name for name, net in cone['leaves'].items()
                  if net in {item['was'] for item in cone['roots'] if item.get('was')}}
    critical = {instance for master, instance, pins in gates
                if instance not in final and drives(pins, master, final_inputs)
                and any(cone.get('arrivals', {}).get(signal, 0.0) >= late or signal in old_leaves
                        for signal in pins.values())}
    fixed = final | critical

    def rank(gate):
        master, instance, pins = gate
        if instance in final:
            return 0
        if instance in critical:
            return 1
        return 2 if anchors[instance] else 3

    for master, instance, pins in sorted(gates, key=rank):
        if master not in unused or not unused[master]:
            raise InputError(f'no unused spare {master} for {instance}')
        anchor = anchors[instance] or fallback
        if instance in critical:
            outputs = {signal for pin, signal in pins.items() if lefs[master]['pins'][pin]['direction'] == 'OUTPUT'}
            readers = [placed[other] for other_master, other, other_pins in gates
                       if other in final and outputs & set(other_pins.values())]
            anchor = readers[0][2:] if readers else anchor
        placed[instance] = nearest(master, anchor)
        unused[master].remove(placed[instance])
    register_places = {}
    for register in cone.get('registers', []):
        master = 'sky130_fd_sc_hd__dfrtp_1'
        if not unused[master]:
            raise InputError(f'no unused spare flip-flop for {register["name"]}')
        register['spare'] = nearest(master, register['anchor'])
        unused[master].remove(register['spare'])
        register_places[register['q']] = register['spare'][2:]
        for pin in ('D', 'RESET_B'):
            if register.get(pin):
                register_places.setdefault(register[pin], register['spare'][2:])
    outputs_of = {}
    for master, instance, pins in gates:
        for pin, signal in pins.items():
            if lefs[master]['pins'][pin]['direction'] == 'OUTPUT':
                outputs_of[signal] = instance
    root_places = {}
    for item in cone['roots']:
        signal = assigns.get(item['name'], item['name'])
        root_places.setdefault(signal, []).append(register_places.get(item['name'], item['anchor']))

    def place_of(signal):
        if signal in outputs_of:
            return placed[outputs_of[signal]][2:]
        if signal in register_places:
            return register_places[signal]
        if signal in cone['leaves']:
            return driver_place(cone['leaves'][signal], nets, components, lefs, units)
        return None

    # Then each gate moves to, or swaps with, the spare of its type that
    # makes the patch's wires shortest, a wire past 150 um costing the more
    # the longer it is, until no move helps
    # A changed register's old next state passes through the patch to its
    # pin, so those two wires weigh the most
    old_states = {item['was'] for item in cone['roots'] if item.get('was')}
    edges = []
    for master, instance, pins in gates:
        for pin, signal in pins.items():
            if lefs[master]['pins'][pin]['direction'] == 'OUTPUT':
                edges += [(instance, None, place, CRITICAL_WEIGHT) for place in root_places.get(signal, [])]
            elif signal in outputs_of:
                edges.append((instance, outputs_of[signal], None, 1))
            else:
                place = place_of(signal)
                if place is not None:
                    weight = CRITICAL_WEIGHT if cone['leaves'].get(signal) in old_states else 1
                    edges.append((instance, None, place, weight))

    def wire_cost(assignment):
        total = 0.0
        for instance, other, place, weight in edges:
            start = assignment[instance][2:]
            end = assignment[other][2:] if other else place
            length = math.dist(start, end)
            total += weight * (length + max(0.0, length - LONG_WIRE_UM) ** 2 / 20)
        return total

    masters = {instance: master for master, instance, pins in gates}
    cost = wire_cost(placed)
    for _ in range(20):
        improved = False
        for master, instance, pins in gates:
            if instance in fixed:
                continue
            options = [('move', spare) for spare in unused[master]
                       if math.hypot(spare[2] - fallback[0], spare[3] - fallback[1]) <= PATCH_REACH_UM]
            options += [('swap', other) for other in placed
                        if other != instance and other not in fixed and masters[other] == master]
            best = None
            for kind, target in options:
                trial = dict(placed)
                if kind == 'move':
                    trial[instance] = target
                else:
                    trial[instance], trial[target] = placed[target], placed[instance]
                trial_cost = wire_cost(trial)
                if trial_cost < cost - 1e-6 and (best is None or trial_cost < best[0]):
                    best = (trial_cost, kind, target)
            if best:
                cost, kind, target = best
                if kind == 'move':
                    unused[master].append(placed[instance])
                    unused[master].remove(target)
                    placed[instance] = target
                else:
                    placed[instance], placed[target] = placed[target], placed[instance]
                improved = True
        if not improved:
            break

    for master, instance, pins in gates:
        spare, cluster, x, y = placed[instance]
        anchor = anchors[instance] or fallback
        used.append((spare, master, math.hypot(x - anchor[0], y - anchor[1])))
        for pin, signal in sorted(pins.items()):
            connects.append((f'{spare}/{pin}', net_of(signal)))

    # Added registers on the nearest spare flip-flops, clocked from the leaf
    # net chosen beside them; a register without reset has RESET_B high
    for register in cone.get('registers', []):
        master = 'sky130_fd_sc_hd__dfrtp_1'
        anchor = register['anchor']
        spare, cluster, x, y = register.pop('spare')
        used.append((spare, master, math.hypot(x - anchor[0], y - anchor[1])))
        connects.append((f'{spare}/CLK', register['clock']))
        connects.append((f'{spare}/D', net_of(assigns.get(register['D'], register['D']))))
        reset = register.get('RESET_B')
        connects.append((f'{spare}/RESET_B', net_of(assigns.get(reset, reset)) if reset else f'spare_{cluster}_hi'))
        connects.append((f'{spare}/Q', net_of(register['q'])))
        print(f'eco_function: {spare} holds the added register {register["name"]}')

    # A net that a spare far from its driver reads goes through a spare
    # buffer beside the driver, since a small driver with a long new wire
    # breaks its slew limit
    spare_places = {}
    for name, (master, status, x, y, orient) in components.items():
        if SPARE_NAME.match(name):
            size = lefs[master]['size']
            spare_places[name] = (x / units + size[0] / 2, y / units + size[1] / 2)
    leaf_nets = set(cone['leaves'].values())

    def direction(spare_pin):
        spare, pin = spare_pin.split('/')
        return lefs[components[spare][0]]['pins'][pin]['direction']

    spare_drivers = {net: spare_places[pin.split('/')[0]] for pin, net in connects if direction(pin) == 'OUTPUT'}
    buffered = {}
    for index, (pin, net) in enumerate(list(connects)):
        if pin.endswith('/CLK') or direction(pin) == 'OUTPUT':
            continue
        if net in leaf_nets:
            driver = driver_place(net, nets, components, lefs, units)
        elif net in spare_drivers:
            driver = spare_drivers[net]
        else:
            continue
        spare = pin.split('/')[0]
        if driver is None or math.dist(driver, spare_places[spare]) <= LONG_WIRE_UM:
            continue
        if net not in buffered:
            options = [(cell, item) for cell in BUFFERS for item in unused[cell]]
            if not options:
                raise InputError(f'no unused spare buffer for {net}')
            master, choice = min(options, key=lambda option: (
                math.hypot(option[1][2] - driver[0], option[1][3] - driver[1]), BUFFERS.index(option[0]), option[1][0]))
            # a buffer as far from the driver as the gate would only add a stage
            if math.hypot(choice[2] - driver[0], choice[3] - driver[1]) > BUFFER_REACH_UM:
                print(f'eco_function: {net} reaches {spare} {math.dist(driver, spare_places[spare]):.0f} um from its '
                      f'driver, with no spare buffer within {BUFFER_REACH_UM:.0f} um of the driver')
                continue
            unused[master].remove(choice)
            buffer = choice[0]
            used.append((buffer, master, math.hypot(choice[2] - driver[0], choice[3] - driver[1])))
            buffered[net] = f'{prefix}_buffer{len(buffered)}'
            connects.append((f'{buffer}/A', net))
            connects.append((f'{buffer}/X', buffered[net]))
            print(f'eco_function: {net} reaches {spare} {math.dist(driver, spare_places[spare]):.0f} um from its '
                  f'driver, through {buffer} ({master.split("__")[-1]})')
        connects[index] = (pin, buffered[net])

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
