#!/usr/bin/env python3
# Functional ECO patch

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fakeram|TAPCELL|FILL|DECAP)')
TIE = re.compile(r'^TIE(HI|LO)')
WIDTH = 4096


def read_lef_pins(paths):
    pins = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                pins[macro][pin] = words[1]
                pins[macro].setdefault(re.sub(r'\[\d+\]$', '', pin), words[1])
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            block = text[start:end]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)', block):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function and re.search(r'direction\s*:\s*output', pin.group(2)):
                    outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    return functions


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|').strip()
    if expression in ('0', '1'):
        return compile('M' if expression == '1' else '0', text, 'eval')
    if not re.fullmatch(r'[\w\s()&|~^]+', expression):
        sys.exit(f'eco-patch: cannot read the cell function "{text}"')
    return compile(f'({expression}) & M', text, 'eval')


def read_netlist(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    header = re.search(r'\bmodule\s+\S+\s*\([^;]*\)\s*;', text)
    if not header:
        sys.exit(f'eco-patch: no module header in {path}')
    ports, cells, assigns = {}, {}, []
    for statement in text[header.end():].split(';'):
        line = ' '.join(statement.split())
        if not line or line == 'endmodule':
            continue
        line = line.replace('endmodule', '').strip()
        if not line:
            continue
        declaration = re.match(r'(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$', line)
        if declaration:
            name = declaration.group(5).lstrip('\\')
            if declaration.group(1) != 'wire':
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        assign = re.match(r'assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$', line)
        if assign:
            assigns.append((assign.group(1).lstrip('\\'), assign.group(2).lstrip('\\')))
            continue
        instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', line)
        if not instance:
            sys.exit(f'eco-patch: unparsed line in {path}: {line[:100]}')
        master, name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', connections):
            value = pin.group(2).strip()
            if value.startswith('{'):
                nets = list(reversed([net.strip() for net in value[1:-1].split(',')]))
            else:
                nets = [value] if value else []
            pins[pin.group(1)] = [net.lstrip('\\') for net in nets]
        cells[name.lstrip('\\')] = (master, pins)
    return ports, cells, assigns


class Design:
    def __init__(self, path, directions):
        self.ports, self.cells, assigns = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('PORT', port)
            else:
                self.loads[port].append(('PORT', port))
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f'eco-patch: no LEF view of {master}')
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f'eco-patch: {master} has no pin {pin}')
                for index, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f'{pin}[{index}]')
                    if direction == 'OUTPUT':
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        for target, source in assigns:
            if target not in self.ports:
                sys.exit(f'eco-patch: assign to an internal net {target}')
            self.driver.setdefault(target, ('ASSIGN', source))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if self.directions[master][pin] != 'OUTPUT' and len(nets) == 1]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, nets in pins.items():
                    if self.directions[master][pin] != 'OUTPUT':
                        for index, net in enumerate(nets):
                            points[(name, pin if len(nets) == 1 else f'{pin}[{index}]')] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[('PORT', port)] = port
        return points


def function_name(master):
    return re.sub(r'x\d+(p\d+)?(_f)?_ASAP7_75t_\w+$', '', master)


class Evaluator:
    """Structure keys and random-pattern values of every net, over leaves shared by both designs"""

    def __init__(self, functions, seed):
        self.functions = functions
        self.compiled = {}
        self.random = random.Random(seed)
        self.leaf_values = {}
        self.keys = {}
        self.mask = (1 << WIDTH) - 1

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = self.random.getrandbits(WIDTH)
        return self.leaf_values[key]

    def key(self, item):
        return self.keys.setdefault(item, len(self.keys))

    def run(self, design):
        values, structure = {}, {}
        design.values, design.structure = values, structure

        def settle(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = design.driver.get(current)
                if source is None:
                    values[current], structure[current] = 0, self.key(('undriven', current))
                    stack.pop()
                    continue
                name, pin = source
                if name == 'PORT':
                    values[current], structure[current] = self.leaf(('port', pin)), self.key(('port', pin))
                    stack.pop()
                    continue
                if name == 'ASSIGN':
                    if pin not in values:
                        stack.append(pin)
                        continue
                    values[current], structure[current] = values[pin], structure[pin]
                    stack.pop()
                    continue
                master, _ = design.cells[name]
                if SEQUENTIAL.match(master):
                    values[current] = self.leaf(('state', name, pin))
                    structure[current] = self.key(('state', name, pin))
                    stack.pop()
                    continue
                inputs = design.inputs(name)
                waiting = [net for _, net in inputs if net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit(f'eco-patch: no function for {master}/{pin}')
                code = self.compiled.setdefault(function, compile_function(function))
                scope = {p: values[n] for p, n in inputs}
                scope['M'] = self.mask
                values[current] = eval(code, {}, scope)
                structure[current] = self.key((function_name(master), pin,
                                               tuple((p, structure[n]) for p, n in inputs)))
                stack.pop()
            return values[net]

        for net in list(design.driver) + list(design.loads):
            settle(net)


def smt_function(text, scope):
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^]|0|1', text)
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] in '+^':
            operator = tokens[position]
            position += 1
            terms.append((operator, product()))
        result = terms[0]
        for operator, term in terms[1:]:
            result = f'({"or" if operator == "+" else "xor"} {result} {term})'
        return result

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] == '*':
            position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else '(and ' + ' '.join(factors) + ')'

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return f'(not {factor()})'
        if token == '(':
            inner = expression()
            if tokens[position] != ')':
                sys.exit(f'eco-patch: cannot read the cell function "{text}"')
            position += 1
            return inner
        if token in ('0', '1'):
            return 'true' if token == '1' else 'false'
        return scope[token]

    result = expression()
    if position != len(tokens):
        sys.exit(f'eco-patch: cannot read the cell function "{text}"')
    return result


class Prover:
    """Proves pairs of nets of the two netlists equal, with the solver, over the shared leaves"""

    def __init__(self, designs, functions, solver):
        self.designs = designs
        self.functions = functions
        self.solver = solver
        self.symbols = {}

    def symbol(self, key):
        return self.symbols.setdefault(key, f'v{len(self.symbols)}')

    def term(self, tag, design, net, lines, done):
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol((tag, current))
            if name in done:
                stack.pop()
                continue
            source = design.driver.get(current)
            body = None
            if source is None:
                body = 'false'
            elif source[0] == 'ASSIGN':
                inner = self.symbol((tag, source[1]))
                if inner not in done:
                    stack.append(source[1])
                    continue
                body = inner
            else:
                instance, pin = source
                leaf = None
                if instance == 'PORT':
                    leaf = ('port', pin)
                elif SEQUENTIAL.match(design.cells[instance][0]):
                    leaf = ('state', instance, pin)
                if leaf is not None:
                    body = self.symbol(leaf)
                    if body not in done:
                        lines.append(f'(declare-const {body} Bool)')
                        done.add(body)
                else:
                    master, _ = design.cells[instance]
                    inputs = design.inputs(instance)
                    waiting = [n for _, n in inputs if self.symbol((tag, n)) not in done]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    scope = {p: self.symbol((tag, n)) for p, n in inputs}
                    body = smt_function(self.functions[master][pin], scope)
            lines.append(f'(define-fun {name} () Bool {body})')
            done.add(name)
            stack.pop()

    def equal(self, pairs, label):
        """pairs: (old net, new net); returns the list of pairs proved equal"""
        if not pairs:
            return []
        old, new = self.designs
        lines, done = [], set()
        for old_net, new_net in pairs:
            self.term('o', old, old_net, lines, done)
            self.term('n', new, new_net, lines, done)
        for old_net, new_net in pairs:
            lines.append('(push 1)')
            lines.append(f'(assert (not (= {self.symbol(("o", old_net))} {self.symbol(("n", new_net))})))')
            lines.append('(check-sat)')
            lines.append('(pop 1)')
        print(f'eco-patch: proving {len(pairs)} {label} with the solver')
        result = subprocess.run(self.solver + ['-in', '-smt2'], input='\n'.join(lines) + '\n',
                                capture_output=True, text=True, timeout=3600)
        answers = result.stdout.split()
        if result.returncode not in (0, 1) or len(answers) != len(pairs) \
                or any(answer not in ('sat', 'unsat') for answer in answers):
            sys.exit(f'eco-patch: the solver gave no answer for every {label}: '
                     f'{result.stderr.strip()[:300]} {result.stdout.strip()[:300]}')
        return [pair for pair, answer in zip(pairs, answers) if answer == 'unsat']


def scan_twin(master):
    match = re.match(r'DFFHQNx(\d+)_ASAP7_75t_(\w+)$', master)
    if not match:
        sys.exit(f'eco-patch: new register of {master}, which has no scan twin here')
    return f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}'


def tcl_name(name):
    return '{' + name + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', nargs='+', default=['z3'])
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    print('eco-patch: reading the netlists')
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    layout = Design(args.layout, directions)
    if set(old.ports) != set(new.ports) or set(old.ports) != set(layout.ports):
        sys.exit('eco-patch: the ports differ between the netlists')

    print(f'eco-patch: simulating {WIDTH} random patterns')
    evaluator = Evaluator(functions, args.seed)
    evaluator.run(old)
    evaluator.run(new)

    # Compare every register, clock gate and macro input and every output
    old_points, new_points = old.endpoints(), new.endpoints()
    if any(point not in new_points for point in old_points):
        gone = [point for point in old_points if point not in new_points]
        sys.exit(f'eco-patch: {len(gone)} endpoints of the old netlist are gone, first {gone[0]}')
    same_structure, same_value, changed, added = [], [], [], []
    for point, net in new_points.items():
        if point not in old_points:
            added.append(point)
        elif new.structure[net] == old.structure[old_points[point]]:
            same_structure.append(point)
        elif new.values[net] == old.values[old_points[point]]:
            same_value.append(point)
        else:
            changed.append(point)
    print(f'eco-patch: {len(new_points)} endpoints, {len(same_structure)} of the same structure, '
          f'{len(same_value)} of the same value on every pattern, {len(changed)} changed, '
          f'{len(added)} new')

    # Prove the endpoints that differ in structure only; the rest changed
    prover = Prover((old, new), functions, args.solver)
    proved = set(prover.equal([(old_points[point], new_points[point]) for point in same_value],
                              'endpoints of another structure'))
    refuted_points = [point for point in same_value if (old_points[point], new_points[point]) not in proved]
    same_value = [point for point in same_value if point not in refuted_points]
    changed += refuted_points
    print(f'eco-patch: {len(same_value)} proved equal, {len(refuted_points)} more changed')

    # Index the old nets that the layout still has, by structure and by value
    def layout_net(design, net):
        source = design.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == 'ASSIGN':
            return layout_net(design, pin)
        if name == 'PORT':
            return ('port', pin)
        if name not in layout.cells:
            return None
        master, pins = layout.cells[name]
        if pin not in pins or not pins[pin]:
            return None
        return ('net', pins[pin][0])

    by_structure, by_value = {}, defaultdict(list)
    low, high = WIDTH // 100, WIDTH - WIDTH // 100
    for net in old.values:
        target = layout_net(old, net)
        if target is None:
            continue
        by_structure.setdefault(old.structure[net], target)
        ones = bin(old.values[net]).count('1')
        if low <= ones <= high:
            by_value[old.values[net]].append((net, target))

    # Copy the cones of the changed and new endpoints. A net of the new netlist is taken from
    # the layout where an old net has its structure, or its value on every pattern once the
    # solver proves the two equal; otherwise its driver is copied.
    refuted, proved_nets = set(), set()
    while True:
        commands = []
        created_cells, created_nets = {}, {}
        counter = Counter()
        matched = Counter()
        value_matches = []
        new_loads = defaultdict(set)
        net_driver = {}
        rewired = []

        def new_net():
            counter['net'] += 1
            name = f'eco_net_{counter["net"]}'
            commands.append(f'set net [odb::dbNet_create $block {name}]')
            return ('net', name)

        def resolve(net):
            if net in created_nets:
                return created_nets[net]
            source = new.driver.get(net)
            if source is None:
                sys.exit(f'eco-patch: net {net} of the new netlist has no driver')
            name, pin = source
            if name == 'ASSIGN':
                return resolve(pin)
            if name == 'PORT':
                return ('port', pin)
            master, _ = new.cells[name]
            if SEQUENTIAL.match(master):
                if name in layout.cells:
                    return ('net', layout.cells[name][1][pin][0])
                if name not in created_cells:
                    create_register(name)
                return created_nets[net]
            if new.structure[net] in by_structure:
                matched['structure'] += 1
                created_nets[net] = by_structure[new.structure[net]]
                return created_nets[net]
            for old_net, target in by_value.get(new.values[net], []):
                if (old_net, net) not in refuted:
                    matched['value'] += 1
                    value_matches.append((old_net, net))
                    created_nets[net] = target
                    return target
            copy_cell(name)
            return created_nets[net]

        def connect(instance, pin, target):
            kind, name = target
            if kind == 'port':
                commands.append(f'eco_connect {tcl_name(instance)} {pin} '
                                f'[[$block findBTerm {tcl_name(name)}] getNet]')
            else:
                new_loads[name].add((instance, pin))
                commands.append(f'eco_connect {tcl_name(instance)} {pin} [$block findNet {tcl_name(name)}]')

        def make_outputs(name, instance):
            master, pins = new.cells[name]
            for pin, nets in pins.items():
                if directions[master][pin] == 'OUTPUT' and nets and new.loads.get(nets[0]):
                    target = new_net()
                    created_nets[nets[0]] = target
                    net_driver[target[1]] = instance
                    connect(instance, pin, target)

        def copy_cell(name):
            master, _ = new.cells[name]
            counter['cell'] += 1
            instance = f'eco_cell_{counter["cell"]}'
            created_cells[name] = (instance, master)
            commands.append(f'eco_create {master} {tcl_name(instance)}')
            make_outputs(name, instance)
            for pin, net in new.inputs(name):
                connect(instance, pin, resolve(net))

        def create_register(name):
            master, _ = new.cells[name]
            twin = scan_twin(master)
            # Escape the bus brackets as the layout's own register names have them
            instance = name.replace('[', '\\[').replace(']', '\\]')
            created_cells[name] = (instance, twin)
            commands.append(f'eco_create {twin} {tcl_name(instance)}')
            make_outputs(name, instance)
            for pin, net in new.inputs(name):
                connect(instance, pin, resolve(net))

        for point in sorted(changed + added):
            name, pin = point
            net = new_points[point]
            if name == 'PORT':
                sys.exit(f'eco-patch: output {pin} changed, which this patch does not rewire')
            if name not in layout.cells:
                if name not in created_cells:
                    create_register(name)
                continue
            if '[' in pin:
                sys.exit(f'eco-patch: macro input {name}/{pin} changed, which this patch does not rewire')
            old_net = layout.cells[name][1].get(pin, [None])[0]
            target = resolve(net)
            if target == ('net', old_net):
                continue
            connect(name, pin, target)
            rewired.append((name, pin, old_net, target[1]))

        unproved = [pair for pair in set(value_matches) if pair not in proved_nets]
        good = set(prover.equal(unproved, 'nets taken by value'))
        proved_nets |= good
        bad = [pair for pair in unproved if pair not in good]
        if not bad:
            break
        refuted |= set(bad)
        print(f'eco-patch: {len(bad)} nets taken by value are not equal; copying again')

    # Sweep the gates that nothing reads any more
    loads = defaultdict(set, {net: set(keys) for net, keys in layout.loads.items()})
    for net, keys in new_loads.items():
        loads[net] |= keys
    for name, pin, old_net, _ in rewired:
        if old_net is not None:
            loads[old_net].discard((name, pin))
    removed = {}
    queue = [old_net for _, _, old_net, _ in rewired if old_net is not None]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        source = layout.driver.get(net)
        if source is None or source[0] in ('PORT', 'ASSIGN') or source[0] in removed:
            continue
        name = source[0]
        master, pins = layout.cells[name]
        if SEQUENTIAL.match(master) or name.startswith('spare_'):
            continue
        outputs = [nets[0] for pin, nets in pins.items() if directions[master][pin] == 'OUTPUT' and nets]
        if any(loads.get(output) for output in outputs):
            continue
        removed[name] = (master, net)
        for pin, nets in pins.items():
            if directions[master][pin] != 'OUTPUT':
                for input_net in nets:
                    loads[input_net].discard((name, pin))
                    queue.append(input_net)
    # Put a gate that takes over a removed gate's load where that gate stood
    hints = {}
    for name, pin, old_net, target in rewired:
        source = layout.driver.get(old_net)
        if source and source[0] in removed and target in net_driver and net_driver[target] not in hints:
            hints[net_driver[target]] = source[0]
    for instance, old_instance in sorted(hints.items()):
        commands.append(f'eco_place_like {tcl_name(instance)} {tcl_name(old_instance)}')
    for name in sorted(removed):
        commands.append(f'eco_remove {tcl_name(name)}')

    with open(args.cells, 'w') as listing:
        listing.write('\n'.join(instance for instance, _ in created_cells.values()) + '\n')
    with open(args.tcl, 'w') as script:
        script.write('# Functional patch, generated by flow/eco_patch.py; do not edit\n')
        script.write('\n'.join(commands) + '\n')

    # Report the patch
    registers_added = sorted(name for name, (_, master) in created_cells.items() if master.startswith('SDF'))
    gates_added = Counter(master for name, (_, master) in created_cells.items() if not master.startswith('SDF'))
    with open(args.report, 'w') as report:
        report.write('Functional patch, written by flow/eco_patch.py\n\n')
        report.write(f'old netlist {args.old}\nnew netlist {args.new}\nlayout netlist {args.layout}\n\n')
        report.write(f'endpoints compared       {len(new_points)}\n')
        report.write(f'  same structure         {len(same_structure)}\n')
        report.write(f'  proved equal by solver {len(same_value)}\n')
        report.write(f'  next state changed     {len(changed)}\n')
        report.write(f'  new                    {len(added)}\n')
        report.write(f'cone nets taken from the layout: {matched["structure"]} by structure, '
                     f'{matched["value"]} by value and proof ({len(refuted)} candidates refuted)\n')
        report.write(f'registers added          {len(registers_added)}\n')
        report.write(f'gates added              {sum(gates_added.values())}\n')
        report.write(f'pins rewired             {len(rewired)}\n')
        report.write(f'cells removed            {len(removed)}\n')
        report.write(f'gates put where a removed gate stood {len(hints)}\n\n')
        report.write('Changed endpoints by register group\n')
        groups = Counter(re.sub(r'\[\d+\]', '[]', point[0]) + '/' + point[1] for point in changed)
        for group, count in sorted(groups.items()):
            report.write(f'  {count:5d}  {group}\n')
        report.write('\nRegisters added, each a scan flop of its own name\n')
        for name in registers_added:
            report.write(f'  {name}  {created_cells[name][1]}\n')
        report.write('\nGates added, by master\n')
        for master, count in sorted(gates_added.items()):
            report.write(f'  {count:5d}  {master}\n')
        report.write('\nPins rewired to the new cones\n')
        for name, pin, old_net, target in rewired:
            report.write(f'  {name}/{pin}  {old_net} -> {target}\n')
        report.write('\nCells removed, because nothing reads their output once the pins above are rewired\n')
        for name in sorted(removed):
            master, net = removed[name]
            report.write(f'  {name}  {master}  (output {net})\n')
    print(f'eco-patch: {len(registers_added)} registers and {sum(gates_added.values())} gates added, '
          f'{len(rewired)} pins rewired, {len(removed)} cells removed')


if __name__ == '__main__':
    main()
