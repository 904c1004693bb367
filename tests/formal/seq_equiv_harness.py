#!/usr/bin/env python3
# Sequential miter top

import re
import sys

MACRO_PINS = ("clk", "clk_enable", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")
RESET_CYCLES = 4

# Cell accumulator loads that take SRAM read data unless the line is the first
LOADS = (("u_cs0.u_ram", "low_load"), ("u_cs1.u_ram", "high_load"))
FIRST_LINE = "low_line_first"
PROBES = tuple(load for _, load in LOADS) + (FIRST_LINE,)
WITNESS_STEPS = 31

# Clocks and held resets of each kind of miter
DESIGN = {"clock": "core_clk", "clocks": ("core_clk", "ring_clk"),
          "resets": ("core_rst_n", "chain_rst_n", "ring_rst_n"), "own_words": 0}
UNIT = {"clock": "clk", "clocks": ("clk",), "resets": (), "own_words": 1}
KINDS = {
    "design": dict(DESIGN, copies=2, scope=None),
    "unit": dict(UNIT, copies=2, scope=None),
    "lemma": dict(DESIGN, copies=1, scope="u_cell_accum."),
    "assumed": dict(UNIT, copies=2, scope=""),
    "witness": dict(UNIT, copies=2, scope=""),
}


def read_ports(path):
    ports = {}
    module = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("module "):
            module = line.split()[1]
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if not match:
            sys.exit(f"harness: unparsed port line {line!r} in {path}")
        direction, high, low, name = match.groups()
        ports[name] = (direction, int(high) - int(low) + 1)
    if not module:
        sys.exit(f"harness: no module line in {path}")
    return module, ports


def split_ports(ports):
    design = {}
    macros = {}
    for name, (direction, width) in ports.items():
        instance, _, pin = name.rpartition(".")
        if instance and pin in MACRO_PINS:
            macros.setdefault(instance, {})[pin] = width
        else:
            design[name] = (direction, width)
    return design, macros


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in KINDS:
        sys.exit("harness: usage: seq_equiv_harness.py " + "|".join(KINDS) + " FIRST_PORTS SECOND_PORTS MITER")
    kind_name = sys.argv[1]
    kind = KINDS[kind_name]
    first_file, second_file, output_file = sys.argv[2:5]
    first_module, first_ports = read_ports(first_file)
    second_module, second_ports = read_ports(second_file)
    first_design, first_macros = split_ports(first_ports)
    second_design, second_macros = split_ports(second_ports)
    clocks = kind["clocks"]
    resets = kind["resets"]

    # Refuse copies whose ports or macros differ
    if not first_design:
        sys.exit("harness: no ports read")
    if first_design != second_design:
        sys.exit("harness: the copies have different ports")
    if sorted(first_macros) != sorted(second_macros):
        sys.exit("harness: the copies have different macros")
    if not first_macros:
        sys.exit("harness: no macros read")
    for instance, pins in first_macros.items():
        if sorted(pins) != sorted(MACRO_PINS) or pins != second_macros[instance]:
            sys.exit(f"harness: macro {instance} has pins {sorted(pins)}")
    if "inout" in {direction for direction, _ in first_design.values()}:
        sys.exit("harness: inout ports are not modelled")
    for name in clocks + resets + ("scan_en",):
        if name not in first_design:
            sys.exit(f"harness: port {name} is missing")

    # Find the probes of the cell accumulator loads and their macros
    scope = kind["scope"]
    probes = {}
    loads = []
    if scope is not None:
        for name in PROBES:
            if first_design.get(scope + name) != ("output", 1):
                sys.exit(f"harness: probe {scope + name} is missing")
            probes[scope + name] = name
        for instance, load in LOADS:
            if scope + instance not in first_macros:
                sys.exit(f"harness: macro {scope + instance} is missing")
            loads.append((scope + instance, load))

    inputs = [name for name, (direction, _) in first_design.items()
              if direction == "input" and name not in clocks + ("scan_en",)]
    outputs = [name for name, (direction, _) in first_design.items()
               if direction == "output" and name not in probes]
    macros = sorted(first_macros)
    width = {name: first_design[name][1] for name in first_design}
    copies = (("first", first_module), ("second", second_module))[:kind["copies"]]
    if kind_name == "lemma":
        checks = [f"lemma {instance} read before {load}" for instance, load in loads]
    elif kind_name == "witness":
        checks = [f"witness both loads take read data, assumption held {WITNESS_STEPS} steps"]
    else:
        checks = [f"output {name}" for name in outputs] + [f"macro {instance}" for instance in macros]
    lines = []
    emit = lines.append

    emit("// Sequential miter")
    emit("")
    emit("module seq_equiv_miter (")
    ports = [f"    input wire {name}" for name in clocks]
    if resets:
        ports += ["    input wire ring_tick", "    input wire quick_reset"]
    ports += [f"    input wire {vector(width[name])}{name}" for name in inputs]
    for index, instance in enumerate(macros):
        data = first_macros[instance]["rd_out"]
        words = ("shared", "first_own", "second_own") if kind["own_words"] and kind["copies"] == 2 else ("shared",)
        ports += [f"    input wire {vector(data)}macro{index}_{word}" for word in words]
    ports += [f"    output wire differ{index}" for index in range(len(checks))]
    emit(",\n".join(ports))
    emit(");")
    emit("")
    driven = {"scan_en": "1'b0"}

    # Hold the resets over the first cycles, or release them at once
    if resets:
        emit("    // Count the first cycles")
        emit("    reg       begun = 1'b0;")
        emit("    reg       quick = 1'b0;")
        emit("    reg [2:0] cycles = 3'd0;")
        emit("")
        emit("    wire quick_now = begun ? quick : quick_reset;")
        emit(f"    wire held      = ~quick_now & (cycles < 3'd{RESET_CYCLES});")
        emit("")
        emit(f"    always @(posedge {kind['clock']}) begin")
        emit("        begun <= 1'b1;")
        emit("        quick <= quick_now;")
        emit(f"        if (cycles < 3'd{RESET_CYCLES})")
        emit("            cycles <= cycles + 3'd1;")
        emit("    end")
        emit("")
        driven.update({name: f"{name} & ~held" for name in resets})

    # Wire both copies
    for copy, module in copies:
        emit(f"    // Wire the {copy} copy")
        for name in outputs:
            emit(f"    wire {vector(width[name])}{copy}_{name};")
        for name in probes.values():
            emit(f"    wire {copy}_{name};")
        for index, instance in enumerate(macros):
            for pin in MACRO_PINS:
                emit(f"    wire {vector(first_macros[instance][pin])}{copy}_macro{index}_{pin};")
        emit("")
        connections = []
        for name in first_design:
            if name in probes:
                signal = f"{copy}_{probes[name]}"
            else:
                signal = f"{copy}_{name}" if name in outputs else driven.get(name, name)
            connections.append(f"        .{name}({signal})")
        for index, instance in enumerate(macros):
            for pin in MACRO_PINS:
                connections.append(f"        .\\{instance}.{pin} ({copy}_macro{index}_{pin})")
        emit(f"    {module} u_{copy} (")
        emit(",\n".join(connections))
        emit("    );")
        emit("")

    # Record the accesses at the previous edge of each macro that a load reads
    for copy, _ in copies:
        for instance, load in loads:
            index = macros.index(instance)
            emit(f"    // Record the previous access of {instance}")
            emit(f"    reg {copy}_read{index} = 1'b0;")
            emit("")
            emit(f"    always @(posedge {kind['clock']})")
            emit(f"        {copy}_read{index} <= {copy}_macro{index}_clk_enable & {copy}_macro{index}_ce_in;")
            emit("")
            emit(f"    wire {copy}_stale{index} = {copy}_{load} & ~{copy}_{FIRST_LINE} & ~{copy}_read{index};")
            emit("")

    if kind_name == "lemma":
        # Feed every macro a free word, and check each load that takes read data
        emit("    // Feed the macros free words")
        for index, instance in enumerate(macros):
            emit(f"    assign first_macro{index}_rd_out = macro{index}_shared;")
        emit("")
        emit("    // Check that each load taking read data follows an access")
        for number, (instance, load) in enumerate(loads):
            emit(f"    assign differ{number} = first_stale{macros.index(instance)};")
        emit("")
        emit("endmodule")
        finish(output_file, lines, checks)
        print(f"harness: {first_module} alone, {len(inputs)} inputs, {len(macros)} macros with free words, "
              f"{len(loads)} loads checked for a read at the edge before")
        return

    # Keep the checks only while the lemma held at every step so far, in both copies
    assumed = ""
    if loads:
        stale = " | ".join(f"{copy}_stale{macros.index(instance)}" for copy, _ in copies for instance, _ in loads)
        emit("    // Fold the lemma into the checks")
        emit("    reg  held = 1'b1;")
        emit(f"    wire held_now = held & ~({stale});")
        emit("")
        emit(f"    always @(posedge {kind['clock']})")
        emit("        held <= held_now;")
        emit("")
        assumed = "held_now & "

    # Model each macro pair
    for index, instance in enumerate(macros):
        data = first_macros[instance]["rd_out"]
        emit(f"    // Model macro {instance}")
        pins = [f"        .clock({kind['clock']})"]
        for copy, _ in copies:
            for pin, port in (("clk_enable", "enable"), ("ce_in", "ce"), ("we_in", "we"),
                              ("addr_in", "addr"), ("wd_in", "wd"), ("rd_out", "rd")):
                pins.append(f"        .{copy}_{port}({copy}_macro{index}_{pin})")
            own = f"macro{index}_{copy}_own" if kind["own_words"] else f"{{{data}{{1'b0}}}}"
            pins.append(f"        .{copy}_own({own})")
        pins.append(f"        .shared(macro{index}_shared)")
        pins.append(f"        .differ(macro{index}_differs)")
        emit(f"    wire macro{index}_differs;")
        emit("    seq_equiv_macro #(")
        emit(f"        .ADDR_BITS({first_macros[instance]['addr_in']}),")
        emit(f"        .DATA_BITS({first_macros[instance]['rd_out']}),")
        emit(f"        .OWN_WORDS({kind['own_words']})")
        emit(f"    ) u_macro{index} (")
        emit(",\n".join(pins))
        emit("    );")
        emit("")

    if kind_name == "witness":
        # Reach both loads taking read data, with the lemma held all along
        takes = {load: f"first_{load} & ~first_{FIRST_LINE}" for _, load in loads}
        emit("    // Count the steps and the loads that take read data")
        emit("    reg [4:0] steps = 5'd0;")
        emit("    reg       seen_low = 1'b0;")
        emit("")
        emit(f"    always @(posedge {kind['clock']}) begin")
        emit(f"        if (steps != 5'd{WITNESS_STEPS})")
        emit("            steps <= steps + 5'd1;")
        emit(f"        if (held_now & {takes[loads[0][1]]})")
        emit("            seen_low <= 1'b1;")
        emit("    end")
        emit("")
        emit("    // Show a trace that exercises the lemma")
        emit(f"    assign differ0 = held_now & seen_low & {takes[loads[1][1]]} & (steps == 5'd{WITNESS_STEPS});")
        emit("")
        emit("endmodule")
        finish(output_file, lines, checks)
        print(f"harness: {first_module} against {second_module}, witness of the lemma over {WITNESS_STEPS} steps")
        return

    # Compare every output at every step
    emit("    // Compare the outputs")
    for index, name in enumerate(outputs):
        emit(f"    assign differ{index} = {assumed}(first_{name} != second_{name});")
    for index in range(len(macros)):
        emit(f"    assign differ{len(outputs) + index} = {assumed}macro{index}_differs;")
    emit("")
    emit("endmodule")
    finish(output_file, lines, checks)
    words = "own words after an idle edge" if kind["own_words"] else "one shared word"
    if loads:
        words += ", lemma assumed in both copies"
    print(f"harness: {first_module} against {second_module}, {len(inputs)} inputs, "
          f"{len(outputs)} outputs and {len(macros)} macros compared, {words}")


def finish(output_file, lines, checks):
    with open(output_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # List the checks in output order, for the report of a failure
    with open(output_file + ".checks", "w") as handle:
        handle.write("".join(f"{check}\n" for check in checks))


if __name__ == "__main__":
    main()
