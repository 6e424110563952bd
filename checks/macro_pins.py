import argparse
import bisect
import os
import re
import sys


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL macro-pins: {message}")
        sys.exit(1)


def line_of(text, starts, position):
    number = bisect.bisect_right(starts, position)
    begin = starts[number - 1]
    end = text.find("\n", begin)
    return number, text[begin:end if end >= 0 else len(text)].strip()


def line_starts(text):
    return [0] + [match.end() for match in re.finditer(r"\n", text)]


# liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    starts = line_starts(text)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            number, line = line_of(text, starts, position)
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("word", match.group()[1:-1].replace("\\\n", ""), position))
        elif kind in ("word", "punct"):
            tokens.append((kind if kind == "word" else match.group(), match.group(), position))
        position = match.end()

    def fail(index, message):
        where = tokens[index][2] if index < len(tokens) else len(text) - 1
        number, line = line_of(text, starts, where)
        raise CheckError(f"{path}:{number}: {message} in '{line}'")

    def same_line(first, second):
        return text.count("\n", tokens[first][2], tokens[second][2]) == 0

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, word, _ = tokens[index]
        if kind == "}":
            if len(stack) == 1:
                fail(index, "unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if kind == ";":
            index += 1
            continue
        if kind != "word":
            fail(index, f"unexpected '{word}'")
        start = index
        index += 1
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            values = []
            while index < len(tokens) and tokens[index][0] not in (";", "}"):
                if values and not same_line(index - 1, index):
                    break
                values.append(tokens[index][1])
                index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            stack[-1].attributes.setdefault(word, []).append(" ".join(values))
        elif index < len(tokens) and tokens[index][0] == "(":
            index += 1
            arguments = [""]
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    arguments.append("")
                elif tokens[index][0] in ("word", ":"):
                    arguments[-1] += tokens[index][1]
                else:
                    fail(index, f"unexpected '{tokens[index][1]}'")
                index += 1
            if index >= len(tokens):
                fail(start, "unclosed '('")
            index += 1
            arguments = [argument for argument in arguments if argument]
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(" ".join(arguments))
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            fail(start, f"'{word}' is neither an attribute nor a group")
    if len(stack) != 1:
        raise CheckError(f"{path}: unclosed group '{stack[-1].kind}'")
    return root


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(expression):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(expression.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append((symbol, symbol))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&", "name", "const", "(", "!"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        kind = peek()
        if kind == "(":
            take()
            node = parse_or()
            if peek() != ")":
                raise CheckError(f"cannot read the function '{expression}'")
            take()
            return node
        if kind in ("name", "const"):
            return take()
        raise CheckError(f"cannot read the function '{expression}'")

    if not tokens:
        raise CheckError("empty function")
    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot read the function '{expression}'")
    return tree


def function_names(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_names(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "name":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# cells of the liberty files

class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.bits = {}
        self.kind = None
        self.controls = []
        self.tie_values = {}
        self.functions = {}


def is_true(value):
    return str(value).strip().strip('"').lower() == "true"


def read_cells(path, cells):
    root = parse_liberty(path)
    for library in root.children("library"):
        types = {group.names[0]: group for group in library.children("type") if group.names}
        for group in library.children("cell"):
            if not group.names or group.names[0] in cells:
                continue
            cell = Cell(group.names[0], path)
            local_types = dict(types)
            local_types.update({item.names[0]: item for item in group.children("type") if item.names})
            read_pins(cell, group, local_types)
            classify(cell, group)
            cells[cell.name] = cell


def read_pins(cell, group, types):
    for pin_group in group.children("pin"):
        for name in pin_group.names:
            add_pin(cell, name, [name], [pin_group])
    for bus_group in group.children("bus"):
        name = bus_group.names[0]
        bus_type = types.get(bus_group.value("bus_type", "").strip('"'))
        if bus_type is None:
            raise CheckError(f"{cell.library}: bus {name} of {cell.name} has no type")
        first = int(bus_type.value("bit_from"))
        last = int(bus_type.value("bit_to"))
        step = -1 if first > last else 1
        bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
        add_pin(cell, name, bits, [bus_group] + bus_group.children("pin"))


def add_pin(cell, name, bits, groups):
    direction = None
    function = None
    three_state = None
    clock = False
    timing_types = []
    for group in groups:
        direction = group.value("direction", direction)
        function = group.value("function", function)
        three_state = group.value("three_state", three_state)
        clock = clock or is_true(group.value("clock", "false"))
        for timing in group.children("timing"):
            timing_types.append(timing.value("timing_type", "combinational").strip('"'))
    direction = (direction or "").strip('"')
    if direction not in ("input", "output", "inout", "internal"):
        raise CheckError(f"{cell.library}: pin {name} of {cell.name} has no direction")
    if direction == "internal":
        return
    cell.pins[name] = bits
    for bit in bits:
        cell.bits[bit] = {"direction": direction, "function": function, "three_state": three_state,
                          "clock": clock, "timing": timing_types}


def classify(cell, group):
    storage = group.children("ff") + group.children("latch")
    outputs = [bit for bit, pin in cell.bits.items() if pin["direction"] == "output"]
    inputs = [bit for bit, pin in cell.bits.items() if pin["direction"] == "input"]
    if storage:
        cell.kind = "register"
        for element in storage:
            for attribute in ("clear", "preset"):
                expression = element.value(attribute)
                if expression:
                    tree = parse_function(expression.strip('"'))
                    for name in function_names(tree):
                        if name not in cell.bits or cell.bits[name]["direction"] != "input":
                            raise CheckError(f"{cell.library}: {attribute} of {cell.name} names {name}, "
                                             "which is not an input")
                    cell.controls.append((attribute, expression.strip('"'), tree))
    elif group.value("clock_gating_integrated_cell"):
        cell.kind = "clock gate"
    elif not outputs:
        cell.kind = "sink"
    elif group.children("statetable"):
        cell.kind = "unknown"
    else:
        kinds = set()
        for bit in outputs:
            pin = cell.bits[bit]
            if pin["function"]:
                tree = parse_function(pin["function"].strip('"'))
                unknown = function_names(tree) - set(inputs)
                if unknown:
                    raise CheckError(f"{cell.library}: function of {cell.name}/{bit} names {sorted(unknown)}")
                if not inputs and tree[0] == "const":
                    cell.tie_values[bit] = tree[1]
                    kinds.add("tie")
                else:
                    if not pin["three_state"]:
                        cell.functions[bit] = tree
                    kinds.add("combinational")
            elif pin["timing"] and all(kind in ("rising_edge", "falling_edge") for kind in pin["timing"]):
                kinds.add("clocked")
            else:
                kinds.add("unknown")
        cell.kind = kinds.pop() if len(kinds) == 1 else "unknown"


# structural verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>(?:\d+)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.assigns = []
        self.instances = []
        self.supplies = {}


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.connections = {}


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.starts = line_starts(self.text)
        self.tokens = []
        position = 0
        text = self.text
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                self.fail_at(position, "cannot parse")
            kind = match.lastgroup
            if kind == "escaped":
                self.tokens.append(("name", match.group()[1:], position))
            elif kind == "name":
                self.tokens.append(("keyword" if match.group() in KEYWORDS else "name", match.group(), position))
            elif kind in ("constant", "number"):
                self.tokens.append((kind, match.group(), position))
            elif kind == "punct":
                self.tokens.append((match.group(), match.group(), position))
            position = match.end()
        self.index = 0

    def fail_at(self, position, message):
        number, line = line_of(self.text, self.starts, position)
        raise CheckError(f"{self.path}:{number}: {message}: '{line}'")

    def fail(self, message="cannot parse"):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        self.fail_at(position, message)

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, kind=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        if kind is not None and token[0] != kind:
            self.fail(f"expected '{kind}'")
        self.index += 1
        return token

    def line(self):
        return line_of(self.text, self.starts, self.tokens[self.index][2])[0]

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            if self.tokens[self.index][1] != "module":
                self.fail()
            modules.append(self.module())
        return modules

    def module(self):
        self.take("keyword")
        module = Module(self.take("name")[1])
        if self.peek() == "#":
            self.fail("parameters are not supported")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() == "keyword" and self.tokens[self.index][1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                else:
                    module.ports.append(self.take("name")[1])
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.fail()
            self.take(")")
        self.take(";")
        while True:
            kind, word, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
            if kind is None:
                self.fail("module without endmodule")
            if word == "endmodule" and kind == "keyword":
                self.take()
                return module
            if kind == "keyword" and word in ("input", "output", "inout", "wire"):
                self.declaration(module)
                self.take(";")
            elif kind == "keyword" and word in ("supply0", "supply1"):
                self.take()
                while True:
                    name = self.take("name")[1]
                    module.supplies[name] = int(word[-1])
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "keyword" and word == "assign":
                self.take()
                while True:
                    line = self.line()
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression(), line))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                self.instances(module)
            else:
                self.fail()

    def declaration(self, module, ansi=False):
        direction = self.take("keyword")[1]
        if direction != "wire" and self.peek() == "keyword" and self.tokens[self.index][1] == "wire":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            first = int(self.take("number")[1])
            self.take(":")
            last = int(self.take("number")[1])
            self.take("]")
            bounds = (first, last)
        while True:
            if self.peek() != "name":
                self.fail()
            name = self.take("name")[1]
            if bounds:
                if name in module.vectors and module.vectors[name] != bounds:
                    self.fail(f"{name} declared with two ranges")
                module.vectors[name] = bounds
            if direction != "wire":
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if not ansi and self.peek() == "=" and direction == "wire":
                line = self.line()
                self.take("=")
                module.assigns.append((self.bits_of(module, name), self.expression(), line))
            if self.peek() != ",":
                return
            if ansi and self.peek(1) == "keyword":
                return
            self.take(",")

    def instances(self, module):
        cell = self.take("name")[1]
        if self.peek() == "#":
            self.fail("parameters are not supported")
        while True:
            line = self.line()
            if self.peek() != "name":
                self.fail()
            instance = Instance(cell, self.take("name")[1], line)
            if self.peek() == "[":
                self.fail("instance arrays are not supported")
            self.take("(")
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail("only named port connections are supported")
                self.take(".")
                pin = self.take("name")[1]
                if pin in instance.connections:
                    self.fail(f"pin {pin} connected twice")
                self.take("(")
                instance.connections[pin] = None if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.fail()
            self.take(")")
            module.instances.append(instance)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    # an expression stays unresolved until the module's declarations are complete
    def expression(self):
        kind = self.peek()
        if kind == "{":
            self.take("{")
            if self.peek() == "number" and self.peek(1) == "{":
                count = int(self.take("number")[1])
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                self.take("}")
                return ("repeat", count, inner)
            parts = self.expression_list("}")
            self.take("}")
            return ("concat", parts)
        if kind == "constant":
            return ("constant", self.take()[1])
        if kind == "number":
            self.fail("unsized numbers are not supported")
        if kind == "name":
            name = self.take()[1]
            if self.peek() == "[":
                self.take("[")
                first = int(self.take("number")[1])
                last = first
                if self.peek() == ":":
                    self.take(":")
                    last = int(self.take("number")[1])
                self.take("]")
                return ("select", name, first, last, self.line_before())
            return ("net", name, self.line_before())
        self.fail()

    def expression_list(self, closing):
        parts = [self.expression()]
        while self.peek() == ",":
            self.take(",")
            parts.append(self.expression())
        if self.peek() != closing:
            self.fail()
        return parts

    def line_before(self):
        return self.tokens[self.index - 1][2]

    def bits_of(self, module, name):
        if name in module.vectors:
            first, last = module.vectors[name]
            step = -1 if first > last else 1
            return [(name, index) for index in range(first, last + step, step)]
        return [(name, None)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"constant {text} has unknown bits")
        value = int(digits)
        width = int(size) if size else max(value.bit_length(), 1)
        bits = [(value >> index) & 1 for index in range(width - 1, -1, -1)]
        return [("const", bit) for bit in bits]
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
            bits.extend((value >> index) & 1 for index in range(per_digit - 1, -1, -1))
    width = int(size) if size else len(bits)
    if len(bits) < width:
        bits = [bits[0] if bits[0] == "x" else 0] * (width - len(bits)) + bits
    return [("const", bit) for bit in bits[len(bits) - width:]]


def resolve(reader, module, expression):
    kind = expression[0]
    if kind == "constant":
        return constant_bits(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in resolve(reader, module, part)]
    if kind == "repeat":
        inner = [bit for part in expression[2] for bit in resolve(reader, module, part)]
        return inner * expression[1]
    if kind == "net":
        name = expression[1]
        if name in module.vectors:
            return reader.bits_of(module, name)
        return [(name, None)]
    _, name, first, last, position = expression
    if name not in module.vectors:
        reader.fail_at(position, f"{name} is not a vector")
    low, high = sorted(module.vectors[name])
    if not (low <= first <= high and low <= last <= high):
        reader.fail_at(position, f"{name}[{first}] is out of its range")
    step = -1 if first > last else 1
    return [(name, index) for index in range(first, last + step, step)]


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def net_name(bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# connectivity of the top module

class Netlist:
    def __init__(self, reader, module, cells, macro_cells):
        self.parent = {}
        self.instances = []
        self.ignored = []
        for target, source, line in module.assigns:
            target_bits = resolve(reader, module, target)
            if any(bit[0] == "const" for bit in target_bits):
                raise CheckError(f"{reader.path}:{line}: assign to a constant")
            source_bits = resolve(reader, module, source)
            if len(target_bits) != len(source_bits):
                raise CheckError(f"{reader.path}:{line}: assign of {len(source_bits)} bits to {len(target_bits)}")
            for left, right in zip(target_bits, source_bits):
                self.union(left, right)

        self.drivers = {}
        for name, value in module.supplies.items():
            self.add_driver((name, None), ("const", value))
        self.add_driver(("const", 0), ("const", 0))
        self.add_driver(("const", 1), ("const", 1))
        for name in module.ports:
            direction = module.directions.get(name)
            if direction is None:
                raise CheckError(f"{reader.path}: port {name} of {module.name} has no direction")
            if direction == "inout":
                raise CheckError(f"{reader.path}: inout port {name} is not supported")
            if direction == "input":
                for bit in reader.bits_of(module, name):
                    self.add_driver(bit, ("port", net_name(bit)))

        self.macros = []
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if all(value is None for value in instance.connections.values()):
                    self.ignored.append(instance)
                    continue
                raise CheckError(f"{reader.path}:{instance.line}: cell {instance.cell} of {instance.name} "
                                 "is in no Liberty file")
            pins = {}
            for pin, expression in instance.connections.items():
                if pin not in cell.pins:
                    raise CheckError(f"{reader.path}:{instance.line}: {cell.name} has no pin {pin} "
                                     f"({instance.name})")
                if expression is None:
                    continue
                bits = resolve(reader, module, expression)
                if len(bits) != len(cell.pins[pin]):
                    raise CheckError(f"{reader.path}:{instance.line}: {len(bits)} bits on pin {pin} of "
                                     f"{instance.name}, which has {len(cell.pins[pin])}")
                for pin_bit, bit in zip(cell.pins[pin], bits):
                    pins[pin_bit] = self.find(bit)
            record = (instance.name, cell, pins)
            number = len(self.instances)
            self.instances.append(record)
            for pin_bit, net in pins.items():
                direction = cell.bits[pin_bit]["direction"]
                if direction == "inout":
                    raise CheckError(f"{reader.path}:{instance.line}: inout pin {pin_bit} of {instance.name} "
                                     "is not supported")
                if direction == "output":
                    self.add_driver(net, ("pin", number, pin_bit))
            if cell.name in macro_cells:
                self.macros.append(number)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right[0] == "const":
                left, right = right, left
            self.parent[right] = left

    def add_driver(self, bit, driver):
        self.drivers.setdefault(self.find(bit), []).append(driver)

    def describe(self, driver):
        if driver[0] == "port":
            return f"input port {driver[1]}"
        if driver[0] == "const":
            return f"constant {driver[1]}"
        name, cell, _ = self.instances[driver[1]]
        return f"{name}/{driver[2]} ({cell.name})"

    # a reset tree is followed through its buffers and inverters to the port or register at its root
    def origin(self, net):
        driver = self.driver(net)
        stages = 0
        while driver and driver[0] == "pin" and stages < 1000:
            _, cell, pins = self.instances[driver[1]]
            inputs = [bit for bit, pin in cell.bits.items() if pin["direction"] == "input"]
            if cell.kind != "combinational" or len(inputs) != 1 or inputs[0] not in pins:
                break
            driver = self.driver(pins[inputs[0]])
            stages += 1
        if driver is None:
            return "with no driver" if stages == 0 else f"through {stages} buffers or inverters from no driver"
        if stages == 0:
            return f"from {self.describe(driver)}"
        return f"from {self.describe(driver)} through {stages} buffers or inverters"

    def check_drivers(self):
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                if net[0] == "const" and all(driver == ("const", net[1]) for driver in drivers):
                    continue
                listed = ", ".join(self.describe(driver) for driver in drivers[:4])
                raise CheckError(f"net {net_name(net)} has {len(drivers)} drivers: {listed}")

    def driver(self, net):
        drivers = self.drivers.get(net)
        if not drivers:
            return None
        return drivers[0]


# backward walk through combinational cells

class Walk:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cones = {}
        self.values = {}

    # a net whose value the constants decide can't move, whatever else reaches it
    def constant(self, net):
        netlist = self.netlist
        values = self.values
        if net in values:
            return values[net]
        open_nets = set()
        stack = [(net, None)]
        while stack:
            current, driver = stack.pop()
            if current in values:
                continue
            if driver is not None:
                _, cell, pins = netlist.instances[driver[1]]
                tree = cell.functions.get(driver[2])
                inputs = {bit: values[pins[bit]] if bit in pins else None
                          for bit, pin in cell.bits.items() if pin["direction"] == "input"}
                values[current] = evaluate(tree, inputs) if tree else None
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise CheckError(f"combinational loop through net {net_name(current)}")
            driver = netlist.driver(current)
            if driver is None or driver[0] == "port":
                values[current] = None
            elif driver[0] == "const":
                values[current] = driver[1] if driver[1] in (0, 1) else None
            else:
                _, cell, pins = netlist.instances[driver[1]]
                if cell.kind == "tie":
                    values[current] = cell.tie_values.get(driver[2])
                elif cell.kind == "combinational":
                    open_nets.add(current)
                    stack.append((current, driver))
                    stack.extend((pins[bit], None) for bit, pin in cell.bits.items()
                                 if pin["direction"] == "input" and bit in pins and pins[bit] not in values)
                else:
                    values[current] = None
        return values[net]

    def sources(self, net):
        netlist = self.netlist
        driver = netlist.driver(net)
        if driver is None:
            raise CheckError(f"net {net_name(net)} has no driver")
        if driver[0] != "pin":
            return "stop", None
        number, pin_bit = driver[1], driver[2]
        name, cell, pins = netlist.instances[number]
        if cell.kind in ("register", "clock gate", "clocked"):
            return "register", number
        if cell.kind == "tie":
            return "stop", None
        if cell.kind != "combinational":
            raise CheckError(f"{name} ({cell.name}) drives {net_name(net)} and is neither a register nor "
                             "a combinational cell")
        inputs = []
        for bit, pin in cell.bits.items():
            if pin["direction"] != "input":
                continue
            if bit not in pins:
                raise CheckError(f"input {bit} of {name} ({cell.name}) is unconnected")
            inputs.append(pins[bit])
        return "cell", inputs

    def cone(self, net):
        cones = self.cones
        if net in cones:
            return cones[net]
        open_nets = set()
        stack = [(net, None)]
        while stack:
            current, inputs = stack.pop()
            if current in cones:
                continue
            if inputs is not None:
                reached = set()
                for source in inputs:
                    reached |= cones[source]
                cones[current] = frozenset(reached)
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise CheckError(f"combinational loop through net {net_name(current)}")
            if self.constant(current) is not None:
                cones[current] = frozenset()
                continue
            kind, value = self.sources(current)
            if kind == "stop":
                cones[current] = frozenset()
            elif kind == "register":
                cones[current] = frozenset([value])
            else:
                open_nets.add(current)
                stack.append((current, value))
                stack.extend((source, None) for source in value if source not in cones)
        return cones[net]

    def path(self, net, register):
        cells = []
        while True:
            kind, value = self.sources(net)
            if kind == "register":
                return cells
            number = self.netlist.driver(net)[1]
            cells.append(self.netlist.instances[number][0])
            net = next(source for source in value if register in self.cones[source])


def reset_pins(walk, number):
    netlist = walk.netlist
    name, cell, pins = netlist.instances[number]
    active = []
    for attribute, expression, tree in cell.controls:
        names = function_names(tree)
        values = {pin: walk.constant(pins[pin]) if pin in pins else None for pin in names}
        if evaluate(tree, values) != 0:
            for pin in sorted(names):
                if pin not in pins:
                    active.append((pin, "nothing (unconnected)"))
                    continue
                held = "" if values[pin] is None else f", held at {values[pin]}"
                active.append((pin, f"{net_name(pins[pin])} {netlist.origin(pins[pin])}{held}"))
    return active


def main():
    parser = Parser(prog="macro_pins.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        verdict, status = check(arguments, say)
    except CheckError as error:
        verdict, status = f"FAIL macro-pins: {error}", 1
    except Exception as error:
        verdict, status = f"FAIL macro-pins: {type(error).__name__}: {error}", 1
    say(verdict)
    try:
        folder = os.path.dirname(arguments.report)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL macro-pins: report not written: {error}")
        status = 1
    return status


def check(arguments, say):
    cells = {}
    for path in arguments.liberty:
        read_cells(path, cells)

    macro_cells = set(arguments.macro)
    clock_pins = {}
    for name in arguments.macro:
        cell = cells.get(name)
        if cell is None:
            raise CheckError(f"macro cell {name} is in no Liberty file")
        clock_pins[name] = {bit for bit, pin in cell.bits.items() if pin["clock"]}
        if not clock_pins[name]:
            raise CheckError(f"the Liberty of {name} marks no clock pin")

    reader = VerilogReader(arguments.netlist)
    modules = reader.modules()
    holders = [module for module in modules
               if any(instance.cell in macro_cells for instance in module.instances)]
    if not holders:
        raise CheckError(f"no module of {arguments.netlist} holds a lookup macro")
    if len(holders) > 1:
        raise CheckError("lookup macros in more than one module: " + ", ".join(module.name for module in holders))
    netlist = Netlist(reader, holders[0], cells, macro_cells)
    netlist.check_drivers()
    if netlist.ignored:
        kinds = sorted({instance.cell for instance in netlist.ignored})
        say(f"{len(netlist.ignored)} instances without connections of cells in no Liberty file left out: "
            + ", ".join(kinds))

    walk = Walk(netlist)
    resets = {}
    all_pins = 0
    all_registers = set()
    bad_pins = 0
    bad_registers = set()
    violations = []
    for number in netlist.macros:
        name, cell, pins = netlist.instances[number]
        checked = 0
        registers = set()
        for bit, pin in cell.bits.items():
            if pin["direction"] != "input" or bit in clock_pins[cell.name]:
                continue
            checked += 1
            if bit not in pins:
                raise CheckError(f"input {bit} of {name} is unconnected")
            net = pins[bit]
            if netlist.driver(net) is None:
                raise CheckError(f"input {bit} of {name} is on net {net_name(net)}, which has no driver")
            reached = walk.cone(net)
            registers |= reached
            pin_bad = False
            for register in sorted(reached, key=lambda item: netlist.instances[item][0]):
                if register not in resets:
                    resets[register] = reset_pins(walk, register)
                if not resets[register]:
                    continue
                pin_bad = True
                bad_registers.add(register)
                register_name, register_cell, _ = netlist.instances[register]
                controls = ", ".join(f"{pin_name} on {origin}" for pin_name, origin in resets[register])
                between = walk.path(net, register)
                chain = " -> ".join([register_name] + list(reversed(between)) + [f"{name}/{bit}"])
                violations.append(f"violation {name} {bit}: {register_name} ({register_cell.name}) {controls}, "
                                  f"path {chain}")
            bad_pins += pin_bad
        with_reset = sum(1 for register in registers if resets[register])
        say(f"{name} ({cell.name}): {checked} input pins checked, {len(registers)} registers reached, "
            f"{with_reset} with an asynchronous reset")
        all_pins += checked
        all_registers |= registers
    for line in violations:
        say(line)

    found = len(netlist.macros)
    reasons = []
    if found != arguments.expect:
        reasons.append(f"{plural(found, 'lookup macro')} found, {arguments.expect} expected")
    if bad_pins:
        reasons.append(f"{bad_pins} of {plural(all_pins, 'input pin')} of {plural(found, 'lookup macro')} "
                       f"reached from {plural(len(bad_registers), 'register')} with an asynchronous reset")
    if found == 0:
        reasons.append("no lookup macro checked")
    if reasons:
        return "FAIL macro-pins: " + ", and ".join(reasons), 1
    return (f"PASS macro-pins: {plural(found, 'lookup macro')}, {plural(all_pins, 'input pin')}, "
            f"{plural(len(all_registers), 'register')} reached, none with an asynchronous reset"), 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print(f"FAIL macro-pins: {type(error).__name__}: {error}")
        sys.exit(1)
