#!/usr/bin/env python3
"""Change list of the fan-in cones that differ between the frozen and the patched synthesized netlists."""

import argparse
import collections
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys


class ConeError(Exception):
    pass


# liberty

# some kit libraries end attributes at the line end without a semicolon, so newlines are tokens.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def liberty_groups(tokens):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            while tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1][2][token] = "".join(tokens[index + 2:end]).strip('"')
            index = end
            continue
        if following == "(":
            end = index + 2
            depth = 1
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            argument = "".join(token for token in tokens[index + 2:end - 1] if token != "\n").strip('"')
            if end < count and tokens[end] == "{":
                group = (token, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1][2].setdefault(token, argument)
                index = end
            continue
        raise ConeError(f"liberty: unexpected token {token!r}")
    if len(stack) != 1:
        raise ConeError("liberty: unbalanced braces")
    return root


SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Master:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock = set()
        self.function = {}
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    masters = {}
    for path in paths:
        root = liberty_groups(liberty_tokens(path))
        for library in root[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                master = Master(cell[1])
                master.macro = not cell[1].startswith("sg13g2_")
                if "clock_gating_integrated_cell" in cell[2]:
                    master.sequential = True
                for group in cell[3]:
                    if group[0] in SEQUENTIAL_GROUPS:
                        master.sequential = True
                    if group[0] not in ("pin", "bus"):
                        continue
                    base = group[1].split("[")[0]
                    attributes = dict(group[2])
                    for inner in group[3]:
                        if inner[0] == "pin":
                            for key, value in inner[2].items():
                                attributes.setdefault(key, value)
                    direction = attributes.get("direction", "")
                    if direction not in ("input", "output", "inout", "internal"):
                        raise ConeError(f"liberty: {cell[1]}/{base} has no direction")
                    if direction == "internal":
                        continue
                    master.direction[base] = direction
                    if attributes.get("clock", "") == "true":
                        master.clock.add(base)
                    if "function" in attributes:
                        master.function[base] = attributes["function"]
                masters[master.name] = master
    return masters


# boolean functions of the kit's combinational cells

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ConeError(f"liberty function {text!r}: cannot parse")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ConeError(f"liberty function {text!r}: missing )")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ConeError(f"liberty function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise ConeError(f"liberty function {text!r}: trailing {peek()!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, pins):
    table = 0
    for row in range(1 << len(pins)):
        values = {pin: (row >> bit) & 1 for bit, pin in enumerate(pins)}
        table |= evaluate(tree, values) << row
    return table


class Function:
    """A gate's function with its input orders that give the smallest truth table."""

    def __init__(self, master, output):
        self.inputs = sorted(pin for pin, direction in master.direction.items() if direction == "input")
        tree = parse_function(master.function[output])
        self.tree = tree
        used = set()

        def collect(node):
            if node[0] == "pin":
                used.add(node[1])
            for child in node[1:]:
                if isinstance(child, tuple):
                    collect(child)

        collect(tree)
        if not used <= set(self.inputs):
            raise ConeError(f"{master.name}: function names pins {sorted(used - set(self.inputs))} that are no inputs")
        self.constant = None
        if not self.inputs:
            self.constant = truth_table(tree, [])
        self.buffer = len(self.inputs) == 1 and truth_table(tree, self.inputs) == 0b10
        best = None
        orders = []
        for order in itertools.permutations(self.inputs):
            table = truth_table(tree, list(order))
            if best is None or table < best:
                best = table
                orders = [order]
            elif table == best:
                orders.append(order)
        self.table = best
        self.orders = orders


# netlists

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01xXzZ_]+)|(\d+'[hHdDoO]\S+)|(\d+)|(\S)")


def verilog_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, binary, other, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif binary is not None:
            tokens.append(("const", binary))
        elif other is not None:
            raise ConeError(f"{path}: constant {other} is not binary")
        elif number is not None:
            tokens.append(("num", int(number)))
        else:
            tokens.append(("sym", symbol))
    return tokens


def input_bit(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise ConeError(f"{instance.name}: input {pin} has {len(bits)} bits connected")
    return bits[0]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.instances = {}
        self.alias = {}
        self.parse(verilog_tokens(path), masters)

    def parse(self, tokens, masters):
        position = 0

        def expect(kind, value=None):
            nonlocal position
            token = tokens[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise ConeError(f"{self.path}: expected {value or kind}, found {token[1]!r}")
            position += 1
            return token[1]

        def peek():
            return tokens[position]

        def expression():
            nonlocal position
            token = peek()
            if token == ("sym", "{"):
                position += 1
                bits = []
                while True:
                    bits.extend(expression())
                    if peek() == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", "}")
                    return bits
            if token[0] == "const":
                position += 1
                width, digits = token[1].split("'")
                digits = digits[1:].replace("_", "")
                digits = digits.rjust(int(width), "0")[-int(width):]
                if set(digits) - set("01"):
                    raise ConeError(f"{self.path}: undefined constant {token[1]}")
                return [("const:" + digit, None) for digit in digits]
            name = expect("id")
            if peek() == ("sym", "["):
                position += 1
                high = expect("num")
                low = high
                if peek() == ("sym", ":"):
                    position += 1
                    low = expect("num")
                expect("sym", "]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            if name not in self.ranges:
                raise ConeError(f"{self.path}: {name} is not declared")
            declared = self.ranges[name]
            if declared is None:
                return [(name, None)]
            high, low = declared
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]

        while position < len(tokens):
            kind, word = tokens[position]
            if word == "module":
                while peek() != ("sym", ";"):
                    position += 1
                position += 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if peek() == ("sym", "["):
                    position += 1
                    high = expect("num")
                    expect("sym", ":")
                    low = expect("num")
                    expect("sym", "]")
                    declared = (high, low)
                while True:
                    name = expect("id")
                    self.ranges[name] = declared
                    if word != "wire":
                        self.directions[name] = word
                        self.ports.append(name)
                    if peek() == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", ";")
                    break
            elif word == "assign":
                position += 1
                left = expression()
                expect("sym", "=")
                right = expression()
                expect("sym", ";")
                if len(left) != len(right):
                    raise ConeError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target in self.alias:
                        raise ConeError(f"{self.path}: {bit_name(target)} assigned twice")
                    self.alias[target] = source
            elif kind == "id":
                position += 1
                name = expect("id")
                if word not in masters:
                    raise ConeError(f"{self.path}: {name} is a {word}, which the Liberty lacks")
                instance = Instance(name, masters[word])
                expect("sym", "(")
                while peek() == ("sym", "."):
                    position += 1
                    pin = expect("id")
                    expect("sym", "(")
                    bits = [] if peek() == ("sym", ")") else expression()
                    expect("sym", ")")
                    instance.pins[pin] = bits
                    if peek() == ("sym", ","):
                        position += 1
                expect("sym", ")")
                expect("sym", ";")
                if name in self.instances:
                    raise ConeError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = instance
            else:
                raise ConeError(f"{self.path}: unexpected {word!r}")

        self.drivers = {}
        for instance in self.instances.values():
            master = instance.master
            for pin, bits in instance.pins.items():
                if pin not in master.direction:
                    raise ConeError(f"{self.path}: {instance.name} has pin {pin} that {master.name} lacks")
                if master.direction[pin] != "output":
                    continue
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    self.drive(bit, (instance, pin, pin_bit))
        for name in self.ports:
            if self.directions[name] == "input":
                for bit in self.bits(name):
                    self.drive(bit, ("port", bit_name(bit)))

    def drive(self, bit, driver):
        if bit[0].startswith("const:"):
            return
        if bit in self.drivers or bit in self.alias:
            raise ConeError(f"{self.path}: {bit_name(bit)} has more than one driver")
        self.drivers[bit] = driver

    def bits(self, name):
        declared = self.ranges[name]
        if declared is None:
            return [(name, None)]
        high, low = declared
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > len(self.alias):
                raise ConeError(f"{self.path}: assign loop at {bit_name(bit)}")
        return bit

    def driver(self, bit):
        bit = self.resolve(bit)
        if bit[0].startswith("const:"):
            return ("const", bit[0])
        if bit not in self.drivers:
            raise ConeError(f"{self.path}: {bit_name(bit)} has no driver")
        return self.drivers[bit]

    def endpoints(self):
        """(kind, instance or port, pin bit, net bit) of every cone end."""
        ends = []
        for instance in self.instances.values():
            master = instance.master
            if not (master.sequential or master.macro):
                continue
            kind = "macro" if master.macro else "register"
            for pin, bits in sorted(instance.pins.items()):
                if master.direction[pin] != "input" or pin in master.clock:
                    continue
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    ends.append((kind, instance.name, pin_bit, bit))
        for name in self.ports:
            if self.directions[name] == "output":
                for bit in self.bits(name):
                    ends.append(("output", bit_name(bit), "", bit))
        return ends

    def registers(self):
        return {name for name, instance in self.instances.items()
                if instance.master.sequential and not instance.master.macro}


# cone signatures

UNNAMED = re.compile(r"_\d+_$")


class Signer:
    """Structural hash of a net's cone, blind to gate and net names, buffers, drive
    strengths and the order of interchangeable inputs."""

    def __init__(self, netlist, functions, rename=None, anonymous=()):
        self.netlist = netlist
        self.functions = functions
        self.rename = rename or {}
        self.anonymous = anonymous
        self.memo = {}

    def leaf(self, driver):
        if driver[0] == "const":
            return driver[1]
        if driver[0] == "port":
            return "port:" + driver[1]
        instance, pin, pin_bit = driver
        master = instance.master
        if master.macro:
            return f"macro:{instance.name}/{pin_bit}"
        if master.sequential:
            if pin != "Q":
                raise ConeError(f"{self.netlist.path}: a cone reaches {instance.name}/{pin}, "
                                "which the change list cannot name")
            if instance.name in self.anonymous:
                return "reg:?"
            return "reg:" + self.rename.get(instance.name, instance.name)
        function = self.functions[master.name]
        if function.constant is not None:
            return f"const:{function.constant}"
        return None

    def sign(self, bit):
        bit = self.netlist.resolve(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver(current)
            name = self.leaf(driver)
            if name is not None:
                self.memo[current] = name
                stack.pop()
                continue
            instance = driver[0]
            function = self.functions[instance.master.name]
            inputs = [self.netlist.resolve(input_bit(instance, pin)) for pin in function.inputs]
            pending = [net for net in inputs if net not in self.memo]
            if pending:
                if len(stack) > 4 * len(self.netlist.instances):
                    raise ConeError(f"{self.netlist.path}: combinational loop at {bit_name(current)}")
                stack.extend(pending)
                continue
            values = dict(zip(function.inputs, (self.memo[net] for net in inputs)))
            if function.buffer:
                self.memo[current] = values[function.inputs[0]]
            else:
                order = min(tuple(values[pin] for pin in order) for order in function.orders)
                text = f"{function.table:x}/{len(order)}(" + ",".join(order) + ")"
                self.memo[current] = "g:" + hashlib.sha256(text.encode()).hexdigest()[:32]
            stack.pop()
        return self.memo[bit]


def fanout(netlist, name, hidden):
    """Named endpoints that a register's Q reaches through combinational gates."""
    if not hasattr(netlist, "loads"):
        netlist.loads = collections.defaultdict(list)
        for instance in netlist.instances.values():
            for pin, bits in instance.pins.items():
                if instance.master.direction[pin] == "input":
                    for bit in bits:
                        netlist.loads[netlist.resolve(bit)].append((instance, pin))
        for port in netlist.ports:
            if netlist.directions[port] == "output":
                for bit in netlist.bits(port):
                    netlist.loads[netlist.resolve(bit)].append(("port", bit_name(bit)))
    reached = set()
    seen = set()
    pending = [netlist.resolve(bit) for bit in netlist.instances[name].pins.get("Q", [])]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, pin in netlist.loads[bit]:
            if load == "port":
                reached.add(("port", pin))
            elif load.master.sequential or load.master.macro:
                if load.name not in hidden:
                    reached.add((load.name, pin))
            else:
                for output, direction in load.master.direction.items():
                    if direction == "output":
                        pending.extend(netlist.resolve(bit) for bit in load.pins.get(output, []))
    return frozenset(reached)


def match_registers(frozen, new, functions, clock_mux):
    """Frozen names for the new netlist's registers whose names the frozen netlist lacks.

    Synthesis numbers some registers (a recoded state machine's bits) and names others
    after one of several wires of equal value, so a register can change its name between
    two runs. Such registers are matched by clock and input cones, or where those changed,
    by clock and the named endpoints that they feed. Any one-to-one match within a clock
    is correct, because every input cone that differs is copied."""
    # numbers carry no meaning between two runs, so every numbered register is matched afresh
    frozen_registers = frozen.registers()
    new_registers = new.registers()
    candidates = {
        frozen: {name for name in frozen_registers if name not in new_registers or UNNAMED.match(name)},
        new: {name for name in new_registers if name not in frozen_registers or UNNAMED.match(name)},
    }
    cones = {}
    fanouts = {}
    for netlist in (frozen, new):
        signer = Signer(netlist, functions, anonymous=candidates[netlist])
        cones[netlist] = collections.defaultdict(list)
        fanouts[netlist] = collections.defaultdict(list)
        for name in sorted(candidates[netlist]):
            instance = netlist.instances[name]
            clock = clock_of(netlist, input_bit(instance, "CLK"), clock_mux) if "CLK" in instance.pins else None
            clock = (clock[0], tuple(clock[1])) if clock else None
            key = tuple((pin, signer.sign(input_bit(instance, pin))) for pin in sorted(instance.pins)
                        if instance.master.direction[pin] == "input" and pin not in instance.master.clock)
            cones[netlist][(instance.master.name, clock, key)].append(name)
            fanouts[netlist][(instance.master.name, clock, fanout(netlist, name, candidates[netlist]))].append(name)
    rename = {}
    for table in (cones, fanouts):
        for key, names in sorted(table[new].items(), key=lambda item: item[1]):
            old = table[frozen].get(key, [])
            if len(names) == 1 and len(old) == 1 and names[0] not in rename and old[0] not in rename.values():
                rename[names[0]] = old[0]

    # registers that still share a clock and a fanout, such as a recoded state machine's bits,
    # are matched in the order under which most of the cones that they feed stay the same.
    frozen_signer = Signer(frozen, functions)
    for key, names in sorted(fanouts[new].items(), key=lambda item: item[1]):
        old = sorted(table_name for table_name in fanouts[frozen].get(key, []) if table_name not in rename.values())
        names = sorted(name for name in names if name not in rename)
        if not names or len(names) != len(old) or len(names) > 5:
            continue
        loads = sorted((load, pin) for load, pin in key[2]
                       if load != "port" and load in frozen.instances and load in new.instances)
        best = None
        for order in itertools.permutations(old):
            trial = dict(rename, **dict(zip(names, order)))
            signer = Signer(new, functions, rename=trial, anonymous=candidates[new] - set(trial))
            score = 0
            for load, pin in loads:
                for fresh_bit, old_bit in zip(new.instances[load].pins[pin], frozen.instances[load].pins[pin]):
                    score += signer.sign(fresh_bit) == frozen_signer.sign(old_bit)
            if best is None or score > best[0]:
                best = (score, order)
        rename.update(zip(names, best[1]))

    # numbered ones left over are new registers under names of their own
    unmatched = sorted((name for name in candidates[new] if UNNAMED.match(name) and name not in rename),
                       key=lambda name: int(name.strip("_")))
    for number, name in enumerate(unmatched):
        rename[name] = f"eco_reg_{number}"
    return rename


# clocks

def clock_of(netlist, bit, clock_mux):
    """Root clock of a CLK net, and the clock gates on the way."""
    gates = []
    for _ in range(len(netlist.instances)):
        driver = netlist.driver(bit)
        if driver[0] == "port":
            return driver[1], gates
        if driver[0] == "const":
            raise ConeError(f"{netlist.path}: clock net {bit_name(bit)} is tied")
        instance, pin, _ = driver
        if instance.name == clock_mux:
            return "clk_ctl", gates
        master = instance.master
        if master.sequential and "CLK" in instance.pins:
            gates.append(instance.name)
            bit = input_bit(instance, "CLK")
            continue
        inputs = [name for name, direction in master.direction.items() if direction == "input"]
        if len(inputs) != 1:
            raise ConeError(f"{netlist.path}: clock net {bit_name(bit)} is driven by {instance.name}, "
                            f"a {master.name}")
        bit = input_bit(instance, inputs[0])
    raise ConeError(f"{netlist.path}: clock loop at {bit_name(bit)}")


# frozen final netlist names

def final_names(path):
    text = open(path).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ConeError(f"{path}: no module header")
    ports = {name.strip().lstrip("\\") for name in header.group(1).split(",")}
    ranges = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", text, re.M):
        ranges[name] = (int(high), int(low)) if high else None
    port_bits = set()
    for name in ports:
        if name not in ranges:
            raise ConeError(f"{path}: port {name} has no direction")
        if ranges[name] is None:
            port_bits.add(name)
        else:
            high, low = ranges[name]
            for index in range(min(high, low), max(high, low) + 1):
                port_bits.add(f"{name}[{index}]")
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", text, re.M))
    instances -= {"module"}
    if len(instances) < 1000:
        raise ConeError(f"{path}: only {len(instances)} instances read")
    return port_bits, instances


# equivalence of cones that differ in structure only

def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def cone_module(module, netlist, signer, ends, leaf_ports):
    """A module with every endpoint's cone, leaves as inputs and endpoints as outputs."""
    wires = {}
    body = []

    def net_name(bit):
        bit = netlist.resolve(bit)
        if bit in wires:
            return wires[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in wires:
                stack.pop()
                continue
            driver = netlist.driver(current)
            leaf = signer.leaf(driver)
            if leaf is not None:
                if leaf.startswith("const:"):
                    wires[current] = f"1'b{leaf[-1]}"
                else:
                    wires[current] = leaf_ports.setdefault(leaf, f"leaf_{len(leaf_ports)}")
                stack.pop()
                continue
            instance = driver[0]
            function = signer.functions[instance.master.name]
            inputs = [netlist.resolve(input_bit(instance, pin)) for pin in function.inputs]
            pending = [net for net in inputs if net not in wires]
            if pending:
                stack.extend(pending)
                continue
            name = f"{module}_{len(wires)}"
            body.append(f"  wire {name};")
            names = dict(zip(function.inputs, (wires[net] for net in inputs)))
            body.append(f"  assign {name} = {verilog_expression(function.tree, names)};")
            wires[current] = name
            stack.pop()
        return wires[bit]

    outputs = []
    for index, bit in ends:
        outputs.append((f"ep_{index}", net_name(bit)))
    return outputs, body


def prove_equal(frozen, frozen_signer, new, new_signer, pairs, folder):
    """Endpoints whose frozen and new cones yosys proves equivalent, by index into pairs."""
    if not pairs:
        return set()
    os.makedirs(folder, exist_ok=True)
    leaf_ports = {}
    modules = {}
    for module, netlist, signer, side in (("gold", frozen, frozen_signer, 0), ("gate", new, new_signer, 1)):
        modules[module] = cone_module(module, netlist, signer,
                                      [(index, pair[side]) for index, pair in enumerate(pairs)], leaf_ports)
    inputs = sorted(leaf_ports.values(), key=lambda name: int(name.split("_")[1]))
    for module, (outputs, body) in modules.items():
        with open(os.path.join(folder, f"{module}.v"), "w") as out:
            ports = inputs + [name for name, _ in outputs]
            out.write(f"module {module} (" + ", ".join(ports) + ");\n")
            for name in inputs:
                out.write(f"  input {name};\n")
            for name, _ in outputs:
                out.write(f"  output {name};\n")
            out.write("\n".join(body) + "\n")
            for name, source in outputs:
                out.write(f"  assign {name} = {source};\n")
            out.write("endmodule\n")
    with open(os.path.join(folder, "leaves.tsv"), "w") as out:
        for leaf, name in sorted(leaf_ports.items(), key=lambda item: int(item[1].split("_")[1])):
            out.write(f"{name}\t{leaf}\n")
    script = os.path.join(folder, "equiv.ys")
    with open(script, "w") as out:
        out.write("read_verilog gold.v\nread_verilog gate.v\n"
                  "equiv_make gold gate equiv\nhierarchy -top equiv\n"
                  "equiv_simple\ntee -o status.rpt equiv_status\n")
    log = os.path.join(folder, "equiv.log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-s", "equiv.ys"], cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ConeError(f"yosys equivalence failed, see {log}")
    status = open(os.path.join(folder, "status.rpt")).read()
    found = re.search(r"Found (\d+) \$equiv cells", status)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found or (int(found.group(1)) and not counts) and "Equivalence successfully proven" not in status:
        raise ConeError(f"cannot read the equivalence status in {folder}/status.rpt")
    total = int(found.group(1))
    if total != len(pairs):
        raise ConeError(f"yosys made {total} equivalence cells for {len(pairs)} endpoints, see {folder}")
    unproven = set()
    for line in status.splitlines():
        if "Unproven" in line:
            names = set(re.findall(r"ep_(\d+)", line))
            if len(names) != 1:
                raise ConeError(f"cannot read the endpoint of {line.strip()!r}")
            unproven.add(int(names.pop()))
    expected = int(counts.group(2)) if counts else 0
    if len(unproven) != expected:
        raise ConeError(f"{folder}/status.rpt lists {len(unproven)} unproven endpoints against {expected}")
    return set(range(len(pairs))) - unproven


# change list

def prefix_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]) or "(top)"


def build_changes(frozen, new, functions, final_ports, final_instances, changed_prefixes, clock_mux,
                  equiv_folder, reuse_frozen):
    rename = match_registers(frozen, new, functions, clock_mux)
    inverse = {old: fresh for fresh, old in rename.items()}

    def new_name(name):
        return rename.get(name, name)

    frozen_signer = Signer(frozen, functions)
    new_signer = Signer(new, functions, rename=rename)
    frozen_ends = {(kind, name, pin): bit for kind, name, pin, bit in frozen.endpoints()}

    frozen_registers = frozen.registers()
    new_registers = {new_name(name) for name in new.registers()}
    added = new_registers - frozen_registers
    removed = sorted(frozen_registers - new_registers)

    # a name kept by a register of another clock or kind would rewire the wrong flop
    for name in sorted(new.registers()):
        old = new_name(name)
        if old not in frozen_registers:
            continue
        fresh_instance = new.instances[name]
        old_instance = frozen.instances[old]
        if fresh_instance.master.name != old_instance.master.name:
            raise ConeError(f"register {old} is a {old_instance.master.name} in {frozen.path} "
                            f"and a {fresh_instance.master.name} in {new.path}")
        if "CLK" in fresh_instance.pins:
            before = clock_of(frozen, input_bit(old_instance, "CLK"), clock_mux)
            after = clock_of(new, input_bit(fresh_instance, "CLK"), clock_mux)
            if before != after:
                raise ConeError(f"register {old} is clocked by {before} in {frozen.path} and by {after} in {new.path}")

    changed = []
    for kind, name, pin, bit in sorted(new.endpoints(), key=lambda end: (end[0], new_name(end[1]), end[2])):
        name = new_name(name) if kind != "output" else name
        signature = new_signer.sign(bit)
        old_bit = frozen_ends.get((kind, name, pin))
        if kind == "register" and name in added:
            changed.append((kind, name, pin, bit))
        elif old_bit is None:
            if kind != "register":
                raise ConeError(f"{kind} {name} {pin} is not in {frozen.path}")
            changed.append((kind, name, pin, bit))
        elif frozen_signer.sign(old_bit) != signature:
            changed.append((kind, name, pin, bit))

    # cones that differ in structure only stay as they are where yosys proves them equivalent
    pairs = []
    trial = []
    for kind, name, pin, bit in changed:
        if kind == "register" and name in added:
            continue
        pairs.append((frozen_ends[(kind, name, pin)], bit))
        trial.append((kind, name, pin, bit))
    proven = prove_equal(frozen, frozen_signer, new, new_signer, pairs, equiv_folder) if equiv_folder else set()
    proven_ends = {trial[index] for index in proven}
    differing = len(changed)
    changed = [end for end in changed if end not in proven_ends]

    # copy the cones, one cell for each gate of the new netlist
    cells = []
    cell_of = {}
    net_of = {}
    origin = {}

    # with reuse, a net of the patched netlist whose cone matches a gate output of the frozen
    # netlist, by signature and so by function, is taken from that gate of the final netlist.
    frozen_outputs = {}
    if reuse_frozen:
        for name in sorted(frozen.instances, reverse=True):
            instance = frozen.instances[name]
            function = functions.get(instance.master.name)
            if (instance.master.sequential or instance.master.macro or function is None or function.buffer
                    or function.constant is not None or name not in final_instances):
                continue
            pin = [pin for pin, direction in instance.master.direction.items() if direction == "output"][0]
            frozen_outputs[frozen_signer.sign(instance.pins[pin][0])] = f"frozen:{name}/{pin}"

    def leaf_of(net):
        driver = new.driver(net)
        leaf = new_signer.leaf(driver)
        if leaf is None and frozen_outputs:
            leaf = frozen_outputs.get(new_signer.sign(net))
        return leaf

    def source(net, owner):
        net = new.resolve(net)
        leaf = leaf_of(net)
        if leaf is not None:
            return leaf
        instance = new.driver(net)[0]
        if instance.name not in cell_of:
            copy(instance, owner)
        return net_of[instance.name]

    def copy(root, owner):
        # iterative post-order so that inputs are numbered before the gates they feed
        stack = [(root, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance.name in cell_of:
                continue
            function = new_signer.functions[instance.master.name]
            if not expanded:
                stack.append((instance, True))
                for pin in reversed(function.inputs):
                    net = new.resolve(input_bit(instance, pin))
                    if leaf_of(net) is None and new.driver(net)[0].name not in cell_of:
                        stack.append((new.driver(net)[0], False))
                continue
            pins = {}
            for pin in function.inputs:
                net = new.resolve(input_bit(instance, pin))
                leaf = leaf_of(net)
                pins[pin] = leaf if leaf is not None else net_of[new.driver(net)[0].name]
            outputs = [pin for pin, direction in instance.master.direction.items() if direction == "output"]
            if len(outputs) != 1:
                raise ConeError(f"{instance.name}: {instance.master.name} has {len(outputs)} outputs")
            number = len(cells)
            net = f"net:eco_net_{number}"
            pins[outputs[0]] = net
            cell_of[instance.name] = f"eco_cell_{number}"
            net_of[instance.name] = net
            origin[instance.name] = owner
            cells.append({"name": f"eco_cell_{number}", "master": instance.master.name,
                          "pins": dict(sorted(pins.items()))})

    registers = collections.defaultdict(dict)
    fresh = collections.defaultdict(dict)
    macros = collections.defaultdict(dict)
    outputs = []
    for kind, name, pin, bit in changed:
        value = source(bit, name)
        if kind == "register" and name in added:
            fresh[name][pin] = value
        elif kind == "register":
            registers[name][pin] = value
        elif kind == "macro":
            macros[name][pin] = value
        else:
            outputs.append({"port": name, "net": value})

    new_entries = []
    for name in sorted(fresh):
        instance = new.instances[inverse.get(name, name)]
        if "D" not in instance.pins or "Q" not in instance.pins:
            raise ConeError(f"new register {name} is a {instance.master.name}, which is no flop")
        clock, gates = clock_of(new, input_bit(instance, "CLK"), clock_mux)
        entry = {"name": name, "master": instance.master.name, "clock": clock,
                 "pins": dict(sorted(fresh[name].items()))}
        if gates:
            entry["clock_gates"] = gates
        new_entries.append(entry)

    # every leaf must name something that the frozen layout or the change list has
    for value in itertools.chain((pin for cell in cells for pin in cell["pins"].values()),
                                 (pin for entry in registers.values() for pin in entry.values()),
                                 (pin for entry in new_entries for pin in entry["pins"].values()),
                                 (pin for entry in macros.values() for pin in entry.values()),
                                 (entry["net"] for entry in outputs)):
        kind, _, target = value.partition(":")
        if kind == "reg" and target not in final_instances and target not in added:
            raise ConeError(f"leaf {value} names a register that the frozen final netlist lacks")
        if kind == "port" and target not in final_ports:
            raise ConeError(f"leaf {value} names a port that the frozen final netlist lacks")
        if kind == "macro" and target.split("/")[0] not in final_instances:
            raise ConeError(f"leaf {value} names a macro that the frozen final netlist lacks")
        if kind == "frozen" and target.split("/")[0] not in final_instances:
            raise ConeError(f"leaf {value} names a gate that the frozen final netlist lacks")
        if kind not in ("reg", "port", "macro", "net", "const", "frozen"):
            raise ConeError(f"leaf {value} has no known kind")
    for name in itertools.chain(registers, macros):
        if name not in final_instances:
            raise ConeError(f"{name} is not in the frozen final netlist")
    for name in added:
        if name in final_instances:
            raise ConeError(f"new register {name} has the name of an instance of the frozen final netlist")
    for name in removed:
        if name not in final_instances:
            raise ConeError(f"removed register {name} is not in the frozen final netlist")

    changes = {
        "cells": cells,
        "registers": [{"name": name, "pins": dict(sorted(pins.items()))} for name, pins in sorted(registers.items())],
        "new_registers": new_entries,
        "removed_registers": removed,
        "outputs": sorted(outputs, key=lambda entry: entry["port"]),
        "macros": [{"name": name, "pins": dict(sorted(pins.items()))} for name, pins in sorted(macros.items())],
    }
    # numbered registers are counted under the module that they feed
    places = {}
    for fresh, name in rename.items():
        if UNNAMED.match(fresh):
            prefixes = {prefix_of(load) for load, _ in fanout(new, fresh, set()) if load != "port"}
            places[name] = prefixes.pop() if len(prefixes) == 1 else "(top)"
    for name in removed:
        if UNNAMED.match(name):
            prefixes = {prefix_of(load) for load, _ in fanout(frozen, name, set()) if load != "port"}
            places[name] = prefixes.pop() if len(prefixes) == 1 else "(top)"
    summary = summarize(changed, added, removed, origin, rename, changed_prefixes, places)
    if reuse_frozen:
        taken = {value for cell in cells for value in cell["pins"].values() if value.startswith("frozen:")}
        taken |= {value for entry in itertools.chain(registers.values(), fresh.values(), macros.values())
                  for value in entry.values() if value.startswith("frozen:")}
        summary += f"\nfrozen gate outputs reused {len(taken)}"
    outside_before = sum(1 for kind, name, _, _ in trial
                         if kind == "output" or not inside(places.get(name, name), changed_prefixes))
    outside_proven = sum(1 for kind, name, _, _ in proven_ends
                         if kind == "output" or not inside(places.get(name, name), changed_prefixes))
    summary = (f"endpoints whose cone signature differs {differing} ({outside_before} outside the changed modules), "
               f"proven equivalent by yosys {len(proven_ends)} ({outside_proven} outside)"
               + ("" if equiv_folder else " (no proof run)") + "\n" + summary)
    return changes, summary


def inside(name, prefixes):
    return any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes)


def summarize(changed, added, removed, origin, rename, changed_prefixes, places):
    lines = []
    if rename:
        lines.append("registers renamed: " +
                     ", ".join(f"{fresh} = {old}" for fresh, old in sorted(rename.items())))
    table = collections.defaultdict(collections.Counter)
    outside = []
    for kind, name, pin, _ in changed:
        prefix = places.get(name, prefix_of(name)) if kind != "output" else "(ports)"
        column = "new" if name in added else kind
        table[prefix][column] += 1
        if kind != "output" and name not in added and not inside(places.get(name, name), changed_prefixes):
            outside.append(f"{name}/{pin}")
        if kind == "output":
            outside.append(f"port {name}")
    for name in removed:
        table[places.get(name, prefix_of(name))]["removed"] += 1
    for owner in origin.values():
        table[places.get(owner, prefix_of(owner))]["cells"] += 1
    columns = ("register", "new", "removed", "macro", "output", "cells")
    lines.append(f"{'prefix':40s} " + " ".join(f"{column:>8s}" for column in columns))
    for prefix in sorted(table):
        lines.append(f"{prefix:40s} " + " ".join(f"{table[prefix][column]:8d}" for column in columns))
    registers_changed = len({name for kind, name, _, _ in changed if kind == "register" and name not in added})
    lines.append(f"registers changed {registers_changed}, new {len(added)}, removed {len(removed)}, "
                 f"cells copied {len(origin)}")
    lines.append(f"endpoints outside {', '.join(changed_prefixes)} that differ: {len(outside)}")
    lines.extend("  " + entry for entry in sorted(outside))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", action="append",
                        default=None, help="instance prefix of a changed module")
    parser.add_argument("--clock-mux", default="u_clk_div2.u_clock_mux")
    parser.add_argument("--reuse-frozen", action="store_true",
                        help="take nets that match a frozen gate's output from that gate")
    parser.add_argument("--equiv", help="folder for the equivalence proof of cones that differ in structure")
    arguments = parser.parse_args()
    changed_prefixes = arguments.changed or ["u_unpacker", "u_ctl_regs", "u_core_back.guard"]

    # a failed run leaves no change list behind for the layout ECO to read
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        masters = read_liberty(arguments.liberty)
        functions = {name: Function(master, output)
                     for name, master in masters.items()
                     if not master.sequential and not master.macro
                     for output in [pin for pin, direction in master.direction.items() if direction == "output"][:1]
                     if output in master.function}
        for name, master in masters.items():
            if not master.sequential and not master.macro and name not in functions:
                functions[name] = None
        frozen = Netlist(arguments.frozen, masters)
        new = Netlist(arguments.new, masters)
        for netlist in (frozen, new):
            for instance in netlist.instances.values():
                master = instance.master
                if not master.sequential and not master.macro and functions.get(master.name) is None:
                    raise ConeError(f"{netlist.path}: {instance.name} is a {master.name}, which has no function")
        if frozen.ports != new.ports or any(frozen.ranges[name] != new.ranges[name] for name in new.ports):
            raise ConeError("the two netlists have different ports")
        final_ports, final_instances = final_names(arguments.final)
        changes, summary = build_changes(frozen, new, functions, final_ports, final_instances,
                                         changed_prefixes, arguments.clock_mux, arguments.equiv,
                                         arguments.reuse_frozen)
    except ConeError as error:
        print(f"cones: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as out:
        json.dump(changes, out, indent=1)
        out.write("\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
