#!/usr/bin/env python3
# Metal-only ECO check

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

import eco_patch
from eco_patch import SEQUENTIAL, Design, Evaluator, Prover

SPARE = re.compile(r'^spare_([a-z0-9]+)_(\d+)$')
TIE_NET = re.compile(r'^spare_tie_net_(\d+)$')
SCAN_PINS = ('SE', 'SI')
SCAN_PORTS = re.compile(r'^scan_out\[\d+\]$')
CANDIDATES = 8


class EditError(Exception):
    pass


def tcl_words(line, number):
    words, position = [], 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == '{':
            end = line.find('}', position)
            if end < 0 or '{' in line[position + 1:end]:
                raise EditError(f'line {number}: unbalanced or nested braces')
            words.append(line[position + 1:end].split())
            position = end + 1
        else:
            match = re.compile(r'[^\s{}]+').match(line, position)
            if not match:
                raise EditError(f'line {number}: cannot read "{line}"')
            words.append(match.group(0))
            position = match.end()
    return words


def read_script(path):
    """use_spare and rewire commands, in order"""
    commands = []
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith('#'):
            continue
        words = tcl_words(line, number)
        if words[0] == 'use_spare' and len(words) == 4 and isinstance(words[1], str) \
                and all(isinstance(word, list) and len(word) % 2 == 0 for word in words[2:]):
            inputs = list(zip(words[2][::2], words[2][1::2]))
            outputs = list(zip(words[3][::2], words[3][1::2]))
            commands.append(('use_spare', number, words[1], inputs, outputs))
        elif words[0] == 'rewire' and len(words) == 3 and all(isinstance(word, str) for word in words[1:]) \
                and '/' in words[1]:
            instance, pin = words[1].rsplit('/', 1)
            commands.append(('rewire', number, instance, pin, words[2]))
        else:
            raise EditError(f'line {number}: unparsed command "{line}"')
    if not commands:
        raise EditError(f'{path} holds no command')
    return commands


def connections(design):
    pins = {}
    for name, (master, cell_pins) in design.cells.items():
        for pin, nets in cell_pins.items():
            for index, net in enumerate(nets):
                pins[(name, pin if len(nets) == 1 else f'{pin}[{index}]')] = net
    return pins


def functional(design):
    """Hold scan_en at 0: an undriven net evaluates and proves as false"""
    design.driver.pop('scan_en', None)


def functional_points(design):
    return {point: net for point, net in design.endpoints().items()
            if point[1] not in SCAN_PINS and not (point[0] == 'PORT' and SCAN_PORTS.match(point[1]))}


def check_script(commands, start, directions):
    """The spares used, the new nets and the rewired pins, checked against the start"""
    start_pins = connections(start)
    expected = dict(start_pins)
    spares, rewired, new_nets = [], [], set()
    used = set()

    def known(net, number):
        if net not in start.driver and net not in new_nets:
            raise EditError(f'line {number}: net {net} has no driver in the start layout')

    for command in commands:
        if command[0] == 'use_spare':
            _, number, name, inputs, outputs = command
            found = SPARE.match(name)
            if not found or found.group(1) == 'tie' or name not in start.cells:
                raise EditError(f'line {number}: {name} is no spare gate of the start layout')
            if name in used:
                raise EditError(f'line {number}: {name} is used twice')
            used.add(name)
            master, pins = start.cells[name]
            clusters = set()
            for pin, nets in pins.items():
                if directions[master][pin] == 'OUTPUT':
                    if nets:
                        raise EditError(f'line {number}: {name}/{pin} drives {nets[0]}, so the spare is in use')
                else:
                    tie = TIE_NET.match(nets[0]) if len(nets) == 1 else None
                    if not tie:
                        raise EditError(f'line {number}: {name}/{pin} is on {nets[0] if nets else "no net"}, not on a tie net, '
                                        'so the spare is in use')
                    clusters.add(int(tie.group(1)))
            if len(clusters) != 1:
                raise EditError(f'line {number}: the inputs of {name} are on the tie nets of several clusters')
            cut = []
            for pin, net in outputs:
                if directions[master].get(pin) != 'OUTPUT':
                    raise EditError(f'line {number}: {name}/{pin} is no output')
                if net in start.driver or net in start.loads or net in new_nets:
                    raise EditError(f'line {number}: the new net {net} exists already')
                new_nets.add(net)
                expected[(name, pin)] = net
            for pin, net in inputs:
                if directions[master].get(pin) not in ('INPUT', 'INOUT'):
                    raise EditError(f'line {number}: {name}/{pin} is no input')
                known(net, number)
                cut.append((pin, pins[pin][0], net))
                expected[(name, pin)] = net
            spares.append({'name': name, 'master': master, 'cluster': clusters.pop(), 'cut': cut,
                           'outputs': outputs, 'line': number})
        else:
            _, number, name, pin, net = command
            if name not in start.cells or (name, pin) not in start_pins:
                raise EditError(f'line {number}: no pin {name}/{pin} in the start layout')
            if SPARE.match(name):
                raise EditError(f'line {number}: {name} is a spare; take it with use_spare')
            if directions[start.cells[name][0]][pin] == 'OUTPUT':
                raise EditError(f'line {number}: {name}/{pin} is an output')
            known(net, number)
            rewired.append((name, pin, expected[(name, pin)], net))
            expected[(name, pin)] = net
    return spares, rewired, new_nets, expected


def check_edited(start, edited, expected):
    """The edited netlist is the start with the script applied, and nothing else"""
    if set(start.cells) != set(edited.cells):
        added = sorted(set(edited.cells) - set(start.cells))
        removed = sorted(set(start.cells) - set(edited.cells))
        raise EditError(f'cells added {added[:5]} or removed {removed[:5]}')
    resized = [name for name in start.cells if start.cells[name][0] != edited.cells[name][0]]
    if resized:
        raise EditError(f'{len(resized)} cells changed master, first {resized[0]}')
    found = connections(edited)
    differ = sorted(point for point in set(found) | set(expected) if found.get(point) != expected.get(point))
    if differ:
        first = differ[0]
        raise EditError(f'{len(differ)} pins differ from the start with the script applied, first '
                        f'{first[0]}/{first[1]}: {expected.get(first)} expected, {found.get(first)} found')


def solve(prover, pairs, label):
    """pairs: (edited net, new net, inverted); the answers of the solver, one a pair"""
    edited, new = prover.designs
    lines, done = [], set()
    for edited_net, new_net, _ in pairs:
        prover.term('o', edited, edited_net, lines, done)
        prover.term('n', new, new_net, lines, done)
    for edited_net, new_net, inverted in pairs:
        right = prover.symbol(('n', new_net))
        if inverted:
            right = f'(not {right})'
        lines += ['(push 1)', f'(assert (not (= {prover.symbol(("o", edited_net))} {right})))',
                  '(check-sat)', '(pop 1)']
    print(f'eco-edit: proving {len(pairs)} {label} with the solver', flush=True)
    result = subprocess.run(prover.solver + ['-in', '-smt2'], input='\n'.join(lines) + '\n',
                            capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if result.returncode not in (0, 1) or len(answers) != len(pairs) \
            or any(answer not in ('sat', 'unsat') for answer in answers):
        raise EditError(f'the solver gave no answer for every {label}: {result.stderr.strip()[:300]} '
                        f'{result.stdout.strip()[:300]}')
    return answers


def counterpart(net, edited, new, prover, mask):
    """The 1.2 net equal to a layout net, or its complement: by structure, or by value and proof"""
    key = edited.structure[net]
    for other, other_key in new.structure.items():
        if other_key == key:
            return other, False, 'structure'
    value = edited.values[net]
    candidates = [(other, False) for other, other_value in new.values.items() if other_value == value]
    candidates += [(other, True) for other, other_value in new.values.items() if other_value == mask & ~value]
    candidates = candidates[:CANDIDATES]
    if not candidates:
        return None, None, 'no net of 1.2 has its value on every pattern'
    answers = solve(prover, [(net, other, inverted) for other, inverted in candidates], f'candidates for {net}')
    for (other, inverted), answer in zip(candidates, answers):
        if answer == 'unsat':
            return other, inverted, 'value and proof'
    return None, None, f'{len(candidates)} candidates of equal value refuted by the solver'


def fanout_points(design, nets, points):
    """Functional endpoints whose cone holds any of the nets"""
    reached, queue = set(nets), list(nets)
    while queue:
        net = queue.pop()
        for name, pin in design.loads.get(net, []):
            if name == 'PORT' or SEQUENTIAL.match(design.cells[name][0]):
                continue
            master, pins = design.cells[name]
            for out_pin, out_nets in pins.items():
                if design.directions[master][out_pin] == 'OUTPUT':
                    for out in out_nets:
                        if out not in reached:
                            reached.add(out)
                            queue.append(out)
    return {point for point, net in points.items() if net in reached}


def read_locations(path):
    places = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            raise EditError(f'{path} line {number}: unparsed')
        places[words[0]] = (float(words[1]), float(words[2]))
    return places


def reach(design, places, spare, net):
    """Distance from a spare to the nearest other cell on a net, centre to centre, in um"""
    others = [name for name, _ in design.loads.get(net, []) if name not in ('PORT', spare)]
    source = design.driver.get(net)
    if source and source[0] not in ('PORT', 'ASSIGN', spare):
        others.append(source[0])
    if not others:
        return None
    x, y = places[spare]
    return min(math.hypot(places[name][0] - x, places[name][1] - y) for name in others)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--script', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--edited', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--locations', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', nargs='+', default=['z3'])
    args = parser.parse_args()

    # Read the script and the netlists
    commands = read_script(args.script)
    print(f'eco-edit: {len(commands)} commands in {args.script}', flush=True)
    directions = eco_patch.read_lef_pins(args.lef)
    functions = eco_patch.read_functions(args.lib)
    print('eco-edit: reading the netlists', flush=True)
    start = Design(args.start, directions)
    edited = Design(args.edited, directions)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    places = read_locations(args.locations)

    # Check the spares and the pins against the start
    spares, rewired, new_nets, expected = check_script(commands, start, directions)
    check_edited(start, edited, expected)
    print(f'eco-edit: {len(spares)} unused spares taken, {len(rewired)} pins rewired, '
          f'{len(new_nets)} new nets; the edited netlist is the start with these changes alone', flush=True)

    # Simulate in functional mode
    for design in (start, edited, old, new):
        functional(design)
    print(f'eco-edit: simulating {eco_patch.WIDTH} random patterns', flush=True)
    evaluator = Evaluator(functions, args.seed)
    for design in (old, new, start, edited):
        evaluator.run(design)

    # Find the endpoints that change from 1.1 to 1.2
    old_points, new_points = functional_points(old), functional_points(new)
    if set(old_points) != set(new_points):
        raise EditError('the 1.1 and 1.2 netlists differ in their registers, clock gates, macros or ports')
    unsure = [point for point in new_points
              if old.structure[old_points[point]] != new.structure[new_points[point]]
              and old.values[old_points[point]] == new.values[new_points[point]]]
    proved = Prover((old, new), functions, args.solver)
    answers = solve(proved, [(old_points[point], new_points[point], False) for point in unsure],
                    'endpoints of 1.1 and 1.2 that agree on every pattern') if unsure else []
    changed = {point for point in new_points
               if old.structure[old_points[point]] != new.structure[new_points[point]]
               and old.values[old_points[point]] != new.values[new_points[point]]}
    changed |= {point for point, answer in zip(unsure, answers) if answer == 'sat'}
    print(f'eco-edit: {len(changed)} endpoints change from 1.1 to 1.2', flush=True)

    # Prove each endpoint that changes or that the edit reaches
    edited_points = functional_points(edited)
    missing = [point for point in new_points if point not in edited_points]
    if missing:
        raise EditError(f'{len(missing)} endpoints of 1.2 are not in the layout, first {missing[0]}')
    touched = new_nets | {net for _, _, old_net, net in rewired} | {old_net for _, _, old_net, _ in rewired}
    reached = fanout_points(edited, touched, edited_points) & set(new_points)
    targets = sorted(changed | reached)
    prover = Prover((edited, new), functions, args.solver)
    by_value = [point for point in targets
                if edited.values[edited_points[point]] == new.values[new_points[point]]]
    failed = [point for point in targets if point not in by_value]
    answers = solve(prover, [(edited_points[point], new_points[point], False) for point in by_value],
                    'endpoints of the edited layout')
    failed += [point for point, answer in zip(by_value, answers) if answer != 'unsat']
    unreached = sorted(changed - reached)
    print(f'eco-edit: {len(targets)} endpoints proved against 1.2: {len(changed)} that change, '
          f'{len(reached)} that the edit reaches, {len(failed)} differ', flush=True)

    # Find the 1.2 term of each net that the script names
    named = []
    for command in commands:
        if command[0] == 'use_spare':
            named += [net for _, net in command[3]] + [net for _, net in command[4]]
        else:
            named.append(command[4])
    named = list(dict.fromkeys(named))
    matches = {net: counterpart(net, edited, new, prover, evaluator.mask) for net in named}

    # List the gates that nothing reads any more
    unread = []
    for name, pin, old_net, _ in rewired:
        if not edited.loads.get(old_net):
            source = edited.driver.get(old_net)
            unread.append((source[0] if source else None, old_net))

    # Write the report
    with open(args.report, 'w') as report:
        report.write('Metal-only edit, checked by flow/eco_edit.py\n\n')
        report.write(f'script         {args.script}\nstart netlist  {args.start}\nedited netlist {args.edited}\n')
        report.write(f'1.1 netlist    {args.old}\n1.2 netlist    {args.new}\n\n')
        report.write('Functional mode: scan_en held at 0, SE and SI pins and scan_out ports set aside.\n\n')
        report.write(f'spares used             {len(spares)}\n')
        report.write(f'pins cut from tie nets  {sum(len(spare["cut"]) for spare in spares)}\n')
        report.write(f'pins rewired            {len(rewired)}\n')
        report.write(f'new nets                {len(new_nets)}\n')
        report.write('cells added, removed, moved or resized  0 (the edited netlist has the start\'s cells '
                     'and masters)\n')
        report.write(f'endpoints changed from 1.1 to 1.2      {len(changed)}\n')
        report.write(f'endpoints the edit reaches             {len(reached)}\n')
        report.write(f'endpoints proved equal to 1.2          {len(targets) - len(failed)} of {len(targets)}\n')
        report.write(f'changed endpoints the edit misses      {len(unreached)}\n\n')

        report.write('Spares used\n')
        report.write(f'  {"spare":16} {"master":22} {"cluster":>7} {"x um":>8} {"y um":>8}  pin  net  reach um\n')
        for spare in spares:
            x, y = places[spare['name']]
            joined = [(pin, net) for pin, _, net in spare['cut']] + spare['outputs']
            for index, (pin, net) in enumerate(joined):
                distance = reach(edited, places, spare['name'], net)
                shown = '-' if distance is None else f'{distance:.1f}'
                head = (f'  {spare["name"]:16} {spare["master"]:22} {spare["cluster"]:7d} {x:8.3f} {y:8.3f}'
                        if index == 0 else ' ' * 67)
                report.write(f'{head}  {pin:4} {net}  {shown}\n')

        report.write('\nPins cut from tie nets\n')
        for spare in spares:
            for pin, tie, net in spare['cut']:
                report.write(f'  {spare["name"]}/{pin}  {tie} -> {net}\n')

        report.write('\nPins rewired\n')
        for name, pin, old_net, net in rewired:
            report.write(f'  {name}/{pin}  {old_net} -> {net}\n')

        report.write('\nNets that the script names, against 1.2\n')
        for net in named:
            other, inverted, how = matches[net]
            if other is None:
                report.write(f'  {net:20} none: {how}\n')
            else:
                report.write(f'  {net:20} {"~" if inverted else "="} {other}  ({how})\n')

        report.write('\nGates that nothing reads any more\n')
        report.write('  Each stays where it is with its inputs on their nets. No cell may be removed, and moving\n'
                     '  its inputs to a tie net would add pins and routes to the edit while its function is\n'
                     '  already cut off; the cost is one input pin of load on each input net.\n')
        for name, net in unread:
            master = edited.cells[name][0] if name in edited.cells else '-'
            inputs = ', '.join(f'{pin} on {net_name}' for pin, net_name in edited.inputs(name)) if name else ''
            report.write(f'  {name}  {master}  output {net} open; {inputs}\n')

        report.write('\nEndpoints changed from 1.1 to 1.2\n')
        groups = defaultdict(list)
        for name, pin in sorted(changed):
            groups[re.sub(r'\[\d+\]', '[]', name) + '/' + pin].append(','.join(re.findall(r'\[(\d+)\]', name)))
        for group, indices in sorted(groups.items()):
            indices.sort(key=lambda index: [int(part) for part in index.split(',') if part])
            report.write(f'  {len(indices):4d}  {group}  [{" ".join(indices)}]\n')

        if failed or unreached:
            report.write('\nFAILED\n')
            for name, pin in failed:
                report.write(f'  differs from 1.2: {name}/{pin}\n')
            for name, pin in unreached:
                report.write(f'  changes in 1.2 but the edit does not reach it: {name}/{pin}\n')
        else:
            report.write('\nPASSED\n')

    if failed or unreached:
        print(f'eco-edit: FAILED, {len(failed)} endpoints differ from 1.2 and {len(unreached)} changed endpoints '
              f'are not reached; see {args.report}')
        return 1
    print(f'eco-edit: passed; report in {args.report}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (EditError, OSError, subprocess.TimeoutExpired) as error:
        print(f'eco-edit: FAILED, {error}')
        sys.exit(1)
