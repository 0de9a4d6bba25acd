#!/usr/bin/env python3
# Scan input reach of a gate netlist

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict, deque


class Unreadable(Exception):
    pass


# Liberty

HEADER = re.compile(r'^\s*(cell|pin|bus|ff)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    cell = None
    pin = None
    count = 0
    for line in text.splitlines():
        if "(" not in line and ":" not in line:
            continue
        header = HEADER.match(line)
        if header:
            kind, name = header.groups()
            if kind == "cell":
                cell = {"pins": {}, "functions": {}, "next_state": None}
                cells[name] = cell
                count += 1
                pin = None
            elif kind in ("pin", "bus") and cell is not None:
                pin = re.sub(r"\[\d+\]$", "", name)
            elif kind == "ff":
                pin = None
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        if key == "next_state":
            cell["next_state"] = value
        elif pin is not None and key == "direction":
            cell["pins"][pin] = value
        elif pin is not None and key == "function":
            cell["functions"][pin] = value
    if not count:
        raise Unreadable(f"{path}: no cells")


# Boolean expressions of Liberty

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*&|+^()']|[01]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise Unreadable(f"unbalanced expression '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise Unreadable(f"unknown name {token} in '{expression}'")
            value = values[token]
        else:
            raise Unreadable(f"cannot read '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise Unreadable(f"cannot read '{expression}'")
    return result


def scan_select_level(name, cell):
    """The SE level at which the flop takes SI."""
    state = cell["next_state"]
    if not state:
        raise Unreadable(f"{name}: no next_state in its Liberty")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", state))
    if not {"D", "SI", "SE"} <= names:
        raise Unreadable(f"{name}: next_state '{state}' does not name D, SI and SE")
    follows = {}
    for level in (0, 1):
        table = {}
        for data in (0, 1):
            for scan in (0, 1):
                values = {name: False for name in names}
                values.update(D=bool(data), SI=bool(scan), SE=bool(level))
                table[data, scan] = evaluate(state, values)
        takes_scan = table[0, 0] == table[1, 0] and table[0, 1] == table[1, 1] and table[0, 0] != table[0, 1]
        takes_data = table[0, 0] == table[0, 1] and table[1, 0] == table[1, 1] and table[0, 0] != table[1, 0]
        follows[level] = "SI" if takes_scan else "D" if takes_data else None
    for level in (0, 1):
        if follows[level] == "SI" and follows[1 - level] == "D":
            return level
    raise Unreadable(f"{name}: next_state '{state}' is not a mux of D and SI by SE")


def single_stage(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell of that function."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    source = inputs[0]
    if function in (source, f"({source})"):
        return "buffer"
    if function in (f"!{source}", f"(!{source})", f"{source}'", f"!({source})"):
        return "inverter"
    return None


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        for match in TOKEN.finditer(line):
            gap = line[position:match.start()]
            if gap.strip():
                raise Unreadable(f"line {number}: cannot read '{gap.strip()}'")
            tokens.append((match.group(0), number))
            position = match.end()
        if line[position:].strip():
            raise Unreadable(f"line {number}: cannot read '{line[position:].strip()}'")
    return tokens


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        self.path = path
        self.tokens = tokenize(text)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][1] if self.tokens else 0

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends early")
        token = self.tokens[self.position][0]
        if expected is not None and token != expected:
            raise Unreadable(f"{self.path}: line {self.line()}: '{expected}' expected, '{token}' found")
        self.position += 1
        return token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise Unreadable(f"{self.path}: line {self.line()}: a second module; only a flat netlist is read")
            self.name = self.take()
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                if self.peek() is None:
                    raise Unreadable(f"{self.path}: no endmodule")
                self.statement()
            self.take("endmodule")
        if not modules:
            raise Unreadable(f"{self.path}: no module")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range()
            while True:
                name = self.take()
                self.widths[name] = bits
                if keyword != "wire":
                    self.ports[name] = keyword
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if keyword == "assign":
            self.take()
            target = self.expression()
            self.take("=")
            source = self.expression()
            self.take(";")
            if len(target) != len(source):
                raise Unreadable(f"{self.path}: line {self.line()}: assign of unequal widths")
            self.aliases.extend(zip(target, source))
            return
        cell = self.take()
        if self.peek() == "#":
            raise Unreadable(f"{self.path}: line {self.line()}: parameters on {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Unreadable(f"{self.path}: line {self.line()}: instance {name} twice")
        self.instances[name] = (cell, pins)

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        constant = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)$", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        if re.match(r"\d", token) or token in "()[]{}.,;:#=":
            raise Unreadable(f"{self.path}: line {self.line()}: cannot read '{token}' as a net")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if low >= high else -1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        bits = self.widths.get(token)
        if bits is None:
            return [token]
        high, low = bits
        step = 1 if low >= high else -1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, name):
        bits = self.widths[name]
        if bits is None:
            return [name]
        high, low = bits
        step = 1 if low >= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for target, source in netlist.aliases:
            parent[find(target)] = find(source)
        self.find = find

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.drivers[find(bit)].append(("port", bit))
                elif direction == "output":
                    self.loads[find(bit)].append(("port", bit))
                else:
                    raise Unreadable(f"{netlist.path}: inout port {port}")
        unknown = set()
        for name, (cell, pins) in netlist.instances.items():
            if not pins:
                continue
            if cell not in cells:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cells[cell]["pins"].get(base)
                if direction is None:
                    raise Unreadable(f"{netlist.path}: {name} ({cell}) has no pin {base} in its Liberty")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    self.drivers[find(net)].append((name, pin))
                else:
                    self.loads[find(net)].append((name, pin))
        if unknown:
            raise Unreadable(f"{netlist.path}: cells not in the libraries read: {', '.join(sorted(unknown))}")

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def cell_of(self, instance):
        return self.netlist.instances[instance][0]

    def stage(self, instance):
        return single_stage(self.cells[self.cell_of(instance)])

    def source(self, instance, pin):
        """Follow a pin back through buffers and inverters: (port reached or None, inversions, path)."""
        inversions = 0
        path = []
        net = self.pin_net(instance, pin)
        for _ in range(10000):
            if net is None or net.startswith("1'b"):
                return None, inversions, path + [f"tied to {net or 'nothing'}"]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, path + [f"net {net} has {len(drivers)} drivers"]
            driver, driver_pin = drivers[0]
            if driver == "port":
                return driver_pin, inversions, path
            kind = self.stage(driver)
            if kind is None:
                return None, inversions, path + [f"{driver}/{driver_pin} ({self.cell_of(driver)})"]
            path.append(driver)
            inversions += kind == "inverter"
            cell = self.cells[self.cell_of(driver)]
            source_pin = next(pin for pin, direction in cell["pins"].items() if direction == "input")
            net = self.pin_net(driver, source_pin)
        return None, inversions, path + ["a loop of buffers"]


def main():
    parser = argparse.ArgumentParser(description="Check that every scan input reaches only the SI pins of scan flops "
                                     "whose scan enable follows the scan enable port.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once a file")
    parser.add_argument("--scan-in", default="scan_in*", help="scan input ports")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--scan-cell", default="SDFH*", help="scan flop cells")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL: a hardened block whose scan_in pins are checked in its own netlist")
    parser.add_argument("--unstitched", action="store_true",
                        help="let a scan input drive nothing, where the chains are stitched later")
    arguments = parser.parse_args()
    label = f"scan inputs: {arguments.netlist}"

    try:
        cells = {}
        for path in arguments.lib:
            read_liberty(path, cells)
        netlist = Netlist(arguments.netlist)
        design = Design(netlist, cells)
        print(f"{label}: {len(netlist.instances)} instances of {netlist.name}, {len(cells)} library cells")
        label = f"scan inputs: {netlist.name}"

        if netlist.ports.get(arguments.scan_enable) != "input":
            raise Unreadable(f"no input port {arguments.scan_enable}")
        scan_inputs = [bit for port, direction in sorted(netlist.ports.items())
                       if direction == "input" and fnmatch.fnmatch(port, arguments.scan_in)
                       for bit in netlist.port_bits(port)]
        if not scan_inputs:
            raise Unreadable(f"no input port matches {arguments.scan_in}")
        scan_levels = {cell: scan_select_level(cell, cells[cell]) for cell in cells
                       if fnmatch.fnmatch(cell, arguments.scan_cell)}
        if not scan_levels:
            raise Unreadable(f"no library cell matches {arguments.scan_cell}")
        for block in arguments.block:
            if block not in cells:
                raise Unreadable(f"block {block} is not in the libraries read")
    except Unreadable as error:
        print(f"{label}: ERROR: {error}")
        print("scan inputs: FAIL: the check could not run")
        return 2

    # Scan enable of each flop and block reached
    enable_verdicts = {}

    def enable_fault(instance, pin, select_level):
        key = (instance, pin)
        if key not in enable_verdicts:
            port, inversions, path = design.source(instance, pin)
            if port != arguments.scan_enable:
                enable_verdicts[key] = f"{instance}/{pin} is not driven from {arguments.scan_enable} " \
                                       f"through buffers and inverters ({'; '.join(path) or port})"
            elif (inversions % 2) != (1 - select_level):
                enable_verdicts[key] = f"{instance}/{pin} takes {arguments.scan_enable} through {inversions} " \
                                       f"inversions, so {arguments.scan_enable} low selects the scan input"
            else:
                enable_verdicts[key] = None
        return enable_verdicts[key]

    # Trace each input
    faults = []
    unconnected = []
    reached_flops = 0
    for scan_input in sorted(scan_inputs, key=lambda bit: [int(part) if part.isdigit() else part
                                                            for part in re.split(r"(\d+)", bit)]):
        start = design.find(scan_input)
        seen = {start}
        queue = deque([start])
        flops = []
        blocks = []
        others = 0
        stages = 0
        while queue:
            net = queue.popleft()
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    others += 1
                    faults.append(f"{scan_input} reaches output port {pin}")
                    continue
                cell = design.cell_of(instance)
                if design.stage(instance) is not None:
                    stages += 1
                    output = next(name for name, direction in design.cells[cell]["pins"].items()
                                  if direction == "output")
                    following = design.pin_net(instance, output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif cell in scan_levels and pin == "SI":
                    flops.append(instance)
                    fault = enable_fault(instance, "SE", scan_levels[cell])
                    if fault:
                        faults.append(f"{scan_input} reaches {instance}/SI, but {fault}")
                elif cell in arguments.block and re.sub(r"\[\d+\]$", "", pin) == "scan_in":
                    blocks.append(f"{instance}/{pin}")
                    fault = enable_fault(instance, "scan_en", 1)
                    if fault:
                        faults.append(f"{scan_input} reaches {instance}/{pin}, but {fault}")
                else:
                    others += 1
                    faults.append(f"{scan_input} reaches {instance}/{pin} ({cell}), which is not the SI pin "
                                  "of a scan flop")
        reached_flops += len(flops)
        if not flops and not blocks and not others:
            unconnected.append(scan_input)
            print(f"{label}: {scan_input}: drives nothing")
            continue
        ends = [f"SI of {len(flops)} scan flops ({', '.join(flops[:2])}{', ...' if len(flops) > 2 else ''})"] \
            if flops else []
        ends += [f"block pin {pin}" for pin in blocks]
        ends += [f"{others} other pins"] if others else []
        print(f"{label}: {scan_input}: {', '.join(ends)}, through {stages} buffers and inverters")

    # Verdict
    if unconnected and not arguments.unstitched:
        faults.append(f"{len(unconnected)} scan inputs drive nothing: {', '.join(unconnected)}")
    elif unconnected:
        print(f"{label}: {len(unconnected)} scan inputs drive nothing yet, taken as unstitched chains")
    for fault in faults:
        print(f"{label}: {fault}")
    if faults:
        print(f"scan inputs: FAIL: {len(faults)} faults in {len(scan_inputs)} scan inputs")
        return 1
    print(f"scan inputs: PASS: {len(scan_inputs)} scan inputs reach only {reached_flops} scan flop SI pins "
          f"with {arguments.scan_enable} on SE" + (" and block scan inputs" if arguments.block else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan inputs: ERROR: {type(error).__name__}: {error}")
        print("scan inputs: FAIL: the check could not run")
        sys.exit(2)
