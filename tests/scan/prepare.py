#!/usr/bin/env python3
# Scan netlist preparation

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SRAM = "fakeram7_256x256"
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


# Read port directions of every model module
def read_models(paths):
    models = {}
    module = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
    piece = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]|[A-Za-z_][\w$]*|[;()]")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in module.finditer(text):
            pins = {}
            direction = None
            width = 1
            for token in piece.finditer(match.group(2)):
                word = token.group(0)
                if word in ("input", "output", "inout"):
                    direction = word
                    width = 1
                elif word in (";", ")"):
                    direction = None
                elif token.group(1) is not None:
                    width = abs(int(token.group(1)) - int(token.group(2))) + 1
                elif direction and word not in KEYWORDS and word != "(":
                    pins[word] = (direction, width)
            models[match.group(1).lstrip("\\")] = pins
    return models


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"netlist line {line}: cannot read '{text[position:position + 20]}'")
        if not match.group("space"):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            fail("netlist ends early")
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            fail(f"netlist line {line}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            line = self.text.count("\n", 0, token[2]) + 1
            fail(f"netlist line {line}: expected a name, found '{token[1]}'")
        return token[1]

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    # A net reference: name, name[bit], a constant or a concatenation
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            items = []
            while True:
                items.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return items
        if token[0] == "number":
            self.take()
            return [("const", token[1])]
        name = self.identifier()
        if self.peek()[1] == "[":
            high, low = self.range()
            if high != low:
                return [("slice", name, high, low)]
            return [("bit", name, high)]
        return [("name", name)]


# Parse the top module of a structural netlist
def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text)
    while parser.peek()[1] != "module":
        if parser.peek()[0] == "end":
            fail("no module in the netlist")
        parser.take()
    parser.take("module")
    top = parser.identifier()
    parser.take("(")
    while parser.peek()[1] != ")":
        parser.take()
    parser.take(")")
    parser.take(";")

    ports = {}
    vectors = {}
    instances = []
    assigns = []
    while True:
        token = parser.peek()
        word = token[1]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            bounds = parser.range() if parser.peek()[1] == "[" else None
            while True:
                name = parser.identifier()
                if bounds:
                    vectors[name] = bounds
                if word != "wire":
                    ports[name] = word
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
        elif word == "assign":
            start = parser.take()[2]
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            end = parser.take(";")[3]
            assigns.append((left, right, start, end))
        elif token[0] in ("name", "escaped"):
            start = token[2]
            cell = parser.identifier()
            if parser.peek()[1] == "#":
                fail(f"parameters on instance of {cell} are not supported")
            name = parser.identifier()
            parser.take("(")
            pins = {}
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.identifier()
                parser.take("(")
                pins[pin] = [] if parser.peek()[1] == ")" else parser.expression()
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            end = parser.take(";")[3]
            instances.append({"cell": cell, "name": name, "pins": pins, "span": (start, end)})
        else:
            line = text.count("\n", 0, token[2]) + 1
            fail(f"netlist line {line}: unexpected '{word}'")
    return text, top, ports, vectors, instances, assigns


# Flatten references to single-bit net names
def bits(items, vectors):
    result = []
    for item in items:
        if item[0] == "const":
            result.append(None)
        elif item[0] == "bit":
            result.append(f"{item[1]}[{item[2]}]")
        elif item[0] == "slice":
            step = -1 if item[2] >= item[3] else 1
            result.extend(f"{item[1]}[{k}]" for k in range(item[2], item[3] + step, step))
        elif item[1] in vectors:
            high, low = vectors[item[1]]
            step = -1 if high >= low else 1
            result.extend(f"{item[1]}[{k}]" for k in range(high, low + step, step))
        else:
            result.append(item[1])
    return result


def verilog_name(name):
    if SIMPLE_NAME.match(name) or re.match(r"^[A-Za-z_][\w$]*\[\d+\]$", name):
        return name
    return "\\" + name + " "


def connection_text(items):
    def one(item):
        if item[0] == "const":
            return item[1]
        if item[0] == "bit":
            return f"{verilog_name(item[1])}[{item[2]}]"
        if item[0] == "slice":
            return f"{verilog_name(item[1])}[{item[2]}:{item[3]}]"
        return verilog_name(item[1])
    if len(items) == 1:
        return one(items[0])
    return "{" + ", ".join(one(item) for item in items) + "}"


def read_chains(path, instances_by_name):
    chains = {}
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^\s*(\d+)\s+(\S+)\s*$", line)
            if not match:
                fail(f"{path} line {number}: cannot read '{line.rstrip()}'")
            chain = int(match.group(1))
            name = re.sub(r"\\(.)", r"\1", match.group(2))
            if name in seen:
                fail(f"{path} line {number}: {name} is already on chain {seen[name]}")
            if name not in instances_by_name:
                fail(f"{path} line {number}: no instance {name} in the netlist")
            seen[name] = chain
            chains.setdefault(chain, []).append(name)
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--chains", required=True)
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--out-netlist", required=True)
    arguments.add_argument("--out-header", required=True)
    options = arguments.parse_args()

    models = read_models(options.models)
    text, top, ports, vectors, instances, assigns = parse_netlist(options.netlist)
    print(f"prepare: {top}, {len(instances)} instances, {len(assigns)} assigns")
    problems = []
    failures = []

    # Sort cells into modelled and physical-only
    physical = {}
    for instance in instances:
        cell = instance["cell"]
        if cell in models:
            for pin in instance["pins"]:
                if pin not in models[cell]:
                    fail(f"{instance['name']}: {cell} has no pin {pin}")
            continue
        if instance["pins"]:
            fail(f"{instance['name']}: no model for {cell}")
        physical[cell] = physical.get(cell, 0) + 1
    for cell, count in sorted(physical.items()):
        print(f"prepare: {count} instances of {cell} without pins, left out of the simulation")
    edits = [(instance["span"], "") for instance in instances if instance["cell"] in physical]

    # Collect the drivers of every bit
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            for bit in bits([("name", name)], vectors):
                drivers.setdefault(bit, []).append(("port", bit))
    for index, (left, right, _, _) in enumerate(assigns):
        left_bits = bits(left, vectors)
        right_bits = bits(right, vectors)
        if len(left_bits) != len(right_bits):
            fail(f"assign {index}: widths differ")
        for target, source in zip(left_bits, right_bits):
            drivers.setdefault(target, []).append(("assign", source))
    for instance in instances:
        cell = instance["cell"]
        if cell not in models:
            continue
        for pin, items in instance["pins"].items():
            direction, width = models[cell][pin]
            connected = bits(items, vectors)
            if items and len(connected) != width:
                fail(f"{instance['name']}.{pin}: {len(connected)} bits on a {width}-bit pin")
            if direction == "output":
                for bit in connected:
                    if bit is not None:
                        drivers.setdefault(bit, []).append(("pin", instance["name"], pin))

    # Mend a port bit that a cell drives beside the port's own assign
    by_name = {instance["name"]: instance for instance in instances}
    renamed = {}
    for bit, sources in sorted(drivers.items()):
        if len(sources) < 2:
            continue
        port = bit.split("[")[0]
        cells = [source for source in sources if source[0] == "pin"]
        others = [source for source in sources if source[0] != "pin"]
        described = ", ".join(
            f"{by_name[s[1]]['cell']} {s[1]} pin {s[2]}" if s[0] == "pin" else
            f"assign from {s[1]}" if s[0] == "assign" else f"input port {s[1]}"
            for s in sources)
        if ports.get(port) == "output" and len(others) == 1 and others[0][0] == "assign" and cells:
            for source in cells:
                spare = f"scan_unbound_{len(renamed)}"
                renamed[(source[1], source[2])] = (bit, spare)
            problems.append(f"{bit} has {len(sources)} drivers ({described}); "
                            f"the cell outputs are moved to nets of their own in the copy")
            drivers[bit] = others
        else:
            fail(f"{bit} has {len(sources)} drivers ({described})")
    for (name, pin), (bit, spare) in renamed.items():
        instance = by_name[name]
        items = instance["pins"][pin]
        if bits(items, vectors) != [bit]:
            fail(f"{name}.{pin}: cannot move a bus pin off {bit}")
        instance["pins"][pin] = [("name", spare)]
        body = ",\n    ".join(f".{p}({connection_text(i)})" for p, i in instance["pins"].items())
        replacement = f"wire {spare};\n {instance['cell']} {verilog_name(name)} ({body});"
        edits.append((instance["span"], replacement))

    # Write the copy of the netlist
    with open(options.out_netlist, "w") as handle:
        position = 0
        for (start, end), replacement in sorted(edits):
            handle.write(text[position:start])
            handle.write(replacement)
            position = end
        handle.write(text[position:])

    def pin_bit(instance, pin):
        connected = bits(instance["pins"].get(pin, []), vectors)
        return connected[0] if connected else None

    # Walk back through buffers, inverters and clock gates to the source of a bit
    def source_of(bit):
        inverters = 0
        for _ in range(256):
            sources = drivers.get(bit, [])
            if not sources:
                return ("none", bit), inverters
            source = sources[0]
            if source[0] == "port":
                return source, inverters
            if source[0] == "assign":
                if source[1] is None:
                    return ("const", bit), inverters
                bit = source[1]
                continue
            instance = by_name[source[1]]
            cell = instance["cell"]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inputs = [p for p, (d, _) in models[cell].items() if d == "input"]
                if len(inputs) != 1:
                    return source, inverters
                if INVERTER.match(cell):
                    inverters += 1
                bit = pin_bit(instance, inputs[0])
                continue
            if CLOCK_GATE.match(cell) and source[2] == "GCLK":
                bit = pin_bit(instance, "CLK")
                continue
            return source, inverters
        fail(f"no source found for {bit} within 256 cells")

    def describe(source):
        if source[0] == "pin":
            return f"{source[1]} pin {source[2]}"
        if source[0] == "port":
            return f"port {source[1]}"
        if source[0] == "const":
            return f"a constant at {source[1]}"
        return "no driver" if source[1] is None else f"no driver on {source[1]}"

    # Check the chains against the netlist
    chains = read_chains(options.chains, by_name)
    count = len(bits([("name", "scan_in")], vectors)) if "scan_in" in ports else 0
    if count == 0:
        fail("the netlist has no scan_in port")
    if sorted(chains) != list(range(count)):
        fail(f"chains file names chains {sorted(chains)}, the netlist has {count} scan inputs")
    on_chain = {name for members in chains.values() for name in members}
    # Spare flip-flops stay off the chains until a metal-only fix takes one
    spares = [i["name"] for i in instances if SEQUENTIAL.match(i["cell"]) and i["name"].startswith("spare_")]
    if spares:
        print(f"prepare: {len(spares)} spare flip-flops left off the chains")
    missing = [i["name"] for i in instances if SEQUENTIAL.match(i["cell"]) and i["name"] not in on_chain
               and not i["name"].startswith("spare_")]
    if missing:
        failures.append(f"{len(missing)} flip-flops on no chain, first {missing[0]}")
    lengths = []
    inverted = []
    clocks = []
    for chain in range(count):
        members = chains[chain]
        errors = []
        path_inverters = 0
        domain = set()
        for position, name in enumerate(members):
            instance = by_name[name]
            if not all(pin in models[instance["cell"]] for pin in ("SI", "SE", "QN")):
                errors.append(f"{name} is a {instance['cell']}, not a scan flip-flop")
                continue
            source, inverters = source_of(pin_bit(instance, "SI"))
            path_inverters += inverters
            expected = ("port", f"scan_in[{chain}]") if position == 0 else ("pin", members[position - 1], "QN")
            if source != expected:
                errors.append(f"flop {position} ({name}) SI comes from {describe(source)}, "
                              f"expected {describe(expected)}")
            enable, enable_inverters = source_of(pin_bit(instance, "SE"))
            if enable != ("port", "scan_en") or enable_inverters % 2:
                errors.append(f"flop {position} ({name}) SE comes from {describe(enable)}")
            clock, _ = source_of(pin_bit(instance, "CLK"))
            domain.add(clock[1] if clock[0] == "port" else describe(clock))
        source, inverters = source_of(f"scan_out[{chain}]")
        path_inverters += inverters
        if source != ("pin", members[-1], "QN"):
            errors.append(f"scan_out[{chain}] comes from {describe(source)}, expected {members[-1]} pin QN")
        if len(domain) != 1:
            errors.append(f"flops clocked from {', '.join(sorted(domain))}")
        # The last chain holds the ring_clk flops, every other chain the core_clk flops
        wanted = "ring_clk" if chain == count - 1 else "core_clk"
        clock = sorted(domain)[0]
        if clock != wanted:
            errors.append(f"clocked from {clock}, expected {wanted}")
        if clock not in ("core_clk", "ring_clk"):
            clock = wanted
        flip = (len(members) + path_inverters) % 2
        lengths.append(len(members))
        inverted.append(flip)
        clocks.append(clock)
        state = "matches the netlist" if not errors else f"{len(errors)} faults"
        print(f"prepare: chain {chain}: {len(members)} flops on {clock}, {path_inverters} inverters "
              f"on the path, scan_out {'inverted' if flip else 'true'}, order {state}")
        failures.extend(f"chain {chain}: {error}" for error in errors)

    # List the SRAMs and their enables
    srams = [i for i in instances if i["cell"] == SRAM]
    if not srams:
        fail(f"no {SRAM} instance in the netlist")
    print(f"prepare: {len(srams)} SRAMs: {', '.join(i['name'] for i in srams)}")

    with open(options.out_header, "w") as handle:
        handle.write("// Chains and SRAMs of the netlist under test, written by tests/scan/prepare.py\n\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int SRAMS = {len(srams)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        handle.write(f"localparam bit ON_RING [CHAINS] = '{{{', '.join('1' if c == 'ring_clk' else '0' for c in clocks)}}};\n")
        mask = sum(1 << chain for chain, clock in enumerate(clocks) if clock == "ring_clk")
        handle.write(f"localparam bit [CHAINS-1:0] RING_MASK = {count}'h{mask:x};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n\n")
        handle.write("wire [SRAMS-1:0] sram_ce = {\n")
        handle.write(",\n".join(f"    dut.{verilog_name(i['name'])}.ce_in" for i in reversed(srams)))
        handle.write("\n};\n\n")
        handle.write("function automatic string sram_name(int index);\n    case (index)\n")
        for index, instance in enumerate(srams):
            handle.write(f"        {index}: return \"{instance['name']}\";\n")
        handle.write("        default: return \"?\";\n    endcase\nendfunction\n")

    for problem in problems:
        print(f"prepare: netlist problem: {problem}")
    for failure in failures[:20]:
        print(f"prepare: fault: {failure}")
    if len(failures) > 20:
        print(f"prepare: {len(failures) - 20} more faults")
    print(f"prepare: {len(problems)} netlist problems mended in the copy, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"prepare: error: {error}")
        sys.exit(2)
