#!/usr/bin/env python3
"""Miter preparation for the window proof"""

import os
import re
import sys

GATE_CELL = "\\ICGx1_ASAP7_75t_R"
ORIGINAL = ("\\u_original.g_original.", "\\u_original.")
MUTANT = ("\\u_mutant.g_mutant.", "\\u_mutant.")


def fail(message):
    print(f"prepare: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: prepare_miter.py RAW.il OUT.il MAY_DIFFER")
    lines = open(sys.argv[1]).read().splitlines()
    may_differ = [line.strip() for line in open(sys.argv[3]) if line.strip() and not line.startswith("#")]

    # Find the flattened miter module
    module_start = [i for i, line in enumerate(lines) if line == "module \\ure_window_miter"]
    if len(module_start) != 1:
        fail(f"expected one miter module, found {len(module_start)}")
    end = next(i for i in range(module_start[0], len(lines)) if lines[i] == "end")

    # Collect cells as blocks of lines
    cells = []
    index = module_start[0] + 1
    while index < end:
        line = lines[index]
        if line.startswith("  cell "):
            close = index
            while lines[close] != "  end":
                close += 1
            cells.append((index, close))
            index = close + 1
        else:
            index += 1

    def connections(start, close):
        pins = {}
        for line in lines[start + 1:close]:
            match = re.match(r"    connect \\(\S+) (.*)$", line)
            if match:
                pins[match.group(1)] = match.group(2)
        return pins

    # Find the clock gates
    # The cell latches its enable while the clock is low, so a register on its
    # output takes its input at exactly the rising edges where the functional
    # or scan enable is high. Each such register is moved to the ungated clock
    # with that enable, which keeps the proof to a single clock.
    gates = {}
    gate_cells = set()
    for start, close in cells:
        kind = lines[start].split()[1]
        if kind == GATE_CELL:
            pins = connections(start, close)
            if set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
                fail(f"clock gate with pins {sorted(pins)}: {lines[start]}")
            if pins["GCLK"] in gates:
                fail(f"two clock gates drive {pins['GCLK']}")
            gates[pins["GCLK"]] = pins
            gate_cells.add(start)
    print(f"prepare: {len(gates)} clock gates")

    # Follow wires that only rename a gated clock
    owner = {gated: gated for gated in gates}
    for line in lines[module_start[0] + 1:end]:
        match = re.match(r"  connect (\S+) (\S+)$", line)
        if not match:
            continue
        left, right = match.groups()
        if left in owner:
            fail(f"gated clock driven from a module connection: {line}")
        if right in owner:
            owner[left] = owner[right]
    for alias, gated in owner.items():
        gates[alias] = gates[gated]

    # Check that gated clocks reach register clock pins only
    uses = {gated: 0 for gated in set(owner.values())}
    for start, close in cells:
        if start in gate_cells:
            continue
        kind = lines[start].split()[1]
        for pin, signal in connections(start, close).items():
            if signal in owner:
                if kind != "$dff" or pin != "CLK":
                    fail(f"gated clock {signal} drives {kind} pin {pin}")
                uses[owner[signal]] += 1
    unused = [gated for gated, count in uses.items() if count == 0]
    if unused:
        fail(f"clock gates that clock nothing: {unused[:3]}")

    # Rewrite gated registers and pair the copies
    output = lines[:module_start[0] + 1]
    added = []
    registers = {}
    next_state = {}
    blocks = {}
    rewritten = 0
    serial = 0
    for number, (start, close) in enumerate(cells):
        previous_close = cells[number - 1][1] if number else module_start[0]
        output.extend(lines[previous_close + 1:start])
        if start in gate_cells:
            # drop the attribute lines that belonged to the gate
            while output and isinstance(output[-1], str) and output[-1].startswith("  attribute "):
                output.pop()
            continue
        block = lines[start:close + 1]
        kind = block[0].split()[1]
        if kind != "$dff":
            output.extend(block)
            continue
        pins = connections(start, close)
        width = next(int(line.split()[2]) for line in block if line.startswith("    parameter \\WIDTH "))
        registers[pins["Q"]] = width
        next_state[pins["Q"]] = pins["D"]
        if pins["CLK"] in gates:
            gate = gates[pins["CLK"]]
            serial += 1
            enable = f"$gated_enable${serial}"
            data = f"$gated_data${serial}"
            added += [
                f"  wire {enable}",
                f"  wire width {width} {data}",
                f"  cell $or $gated_or${serial}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {gate['ENA']}",
                f"    connect \\B {gate['SE']}",
                f"    connect \\Y {enable}",
                "  end",
                f"  cell $mux $gated_hold${serial}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {pins['Q']}",
                f"    connect \\B {pins['D']}",
                f"    connect \\S {enable}",
                f"    connect \\Y {data}",
                "  end",
            ]
            block = [line.replace(f"connect \\CLK {pins['CLK']}", f"connect \\CLK {gate['CLK']}")
                     .replace(f"connect \\D {pins['D']}", f"connect \\D {data}")
                     for line in block]
            next_state[pins["Q"]] = data
            rewritten += 1
        blocks[pins["Q"]] = block
        output.append(("register", pins["Q"]))
    output.extend(lines[cells[-1][1] + 1:end])
    print(f"prepare: {rewritten} registers moved from gated clocks to enables")

    # Pair every mutated register with its original
    partners = {}
    for name, width in sorted(registers.items()):
        if not name.startswith(MUTANT[1]):
            continue
        prefix = MUTANT[0] if name.startswith(MUTANT[0]) else MUTANT[1]
        partner = ORIGINAL[MUTANT.index(prefix)] + name[len(prefix):]
        if partner not in registers:
            fail(f"no original register for {name}")
        if registers[partner] != width:
            fail(f"{name} and {partner} differ in width")
        partners[name] = (partner, name[len(prefix):])
    originals = sum(1 for name in registers if name.startswith(ORIGINAL[1]))
    if len(partners) != originals:
        fail(f"{len(partners)} mutated registers against {originals} original ones")
    found = {local for _, local in partners.values()}
    missing = [name for name in may_differ if name not in found]
    if missing:
        fail(f"registers that may differ are not in the miter: {missing}")

    # Share every register that must not differ
    # The mutated copy reads the original register, and its own next state is
    # asserted equal to the original's. By induction over the edges the two
    # copies then agree in every such register, and the solver sees one copy
    # of the state plus the registers that the mutation may change. The
    # check starts after the first edge, as the miter's own assertions do.
    added += ["  wire $first_cycle", "  cell $initstate $first_cycle_cell", "    connect \\Y $first_cycle", "  end",
              "  wire $after_first", "  cell $not $after_first_cell", "    parameter \\A_SIGNED 0",
              "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1", "    connect \\A $first_cycle",
              "    connect \\Y $after_first", "  end"]
    shared = set()
    checks = []
    for name, (partner, local) in sorted(partners.items()):
        if local in may_differ:
            continue
        shared.add(name)
        number = len(shared)
        checks.append(f"next_assert_{number} {local}")
        width = registers[name]
        added += [
            f"  connect {name} {partner}",
            f"  wire $next_equal${number}",
            f"  cell $eq $next_compare${number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {next_state[partner]}",
            f"    connect \\B {next_state[name]}",
            f"    connect \\Y $next_equal${number}",
            "  end",
            f"  cell $assert $next_assert${number}",
            f"    connect \\A $next_equal${number}",
            "    connect \\EN $after_first",
            "  end",
        ]
    with open(os.path.join(os.path.dirname(sys.argv[2]), "next_state.txt"), "w") as handle:
        handle.write("\n".join(checks) + "\n")
    print(f"prepare: {len(shared)} registers shared, each with its next state asserted equal")

    # Start the registers that may differ from the original's state
    renamed = {}
    for name, (partner, local) in sorted(partners.items()):
        if name in shared:
            continue
        number = len(renamed) + 1
        width = registers[name]
        renamed[name] = f"$held${number}"
        added += [
            f"  wire width {width} $held${number}",
            f"  cell $mux $start_select${number}",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A $held${number}",
            f"    connect \\B {partner}",
            "    connect \\S $first_cycle",
            f"    connect \\Y {name}",
            "  end",
        ]
    print(f"prepare: {len(renamed)} registers left to the miter's invariants")

    # Drop the shared copies and rename the held ones
    text_lines = []
    held = 0
    for item in output:
        if isinstance(item, str):
            text_lines.append(item)
            continue
        name = item[1]
        if name in shared:
            continue
        for line in blocks[name]:
            if name in renamed and line == f"    connect \\Q {name}":
                line = f"    connect \\Q {renamed[name]}"
                held += 1
            text_lines.append(line)
    if held != len(renamed):
        fail(f"{held} of {len(renamed)} held registers renamed")
    output = text_lines

    # Declare the new wires ahead of every use
    wires = [line for line in added if line.startswith("  wire ")]
    body = [line for line in added if not line.startswith("  wire ")]
    head = module_start[0] + 1
    output = output[:head] + wires + output[head:] + body
    output.extend(lines[end:])
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
