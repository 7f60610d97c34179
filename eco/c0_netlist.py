import glob
import gzip
import hashlib
import os
import re


# LIBERTY FUNCTIONS
# Each cell as its input pins, the function of each output pin, and whether it holds state.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def liberty_files(lib_dir, corner="SS"):
    files = []
    for vt in ("L", "R", "SL"):
        for group in (f"AO_{vt}VT_{corner}_nldm_211120.lib.gz", f"INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
                      f"OA_{vt}VT_{corner}_nldm_211120.lib.gz", f"SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
                      f"SEQ_{vt}VT_{corner}_nldm_220123.lib"):
            files.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}"))
    return files + [os.path.join(lib_dir, "fakeram_256x64.lib")]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
                window = body[pin.end():pin.end() + 4000]
                window = window[:re.search(r"^\s*pin\s*\(", window, re.M).start()] \
                    if re.search(r"^\s*pin\s*\(", window, re.M) else window
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                cell.sequential = True
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                elif direction:
                    cell.inputs.append(bus.group(1))
            cells[cell.name] = cell
    return cells


# Liberty's Boolean syntax: ! and ' for not, & * and juxtaposition for and, | + for or, ^ for xor.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and (peek() in ("&", "*") or peek() == "!" or peek() == "(" or
                                      re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


def python_form(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_form(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_form(tree[1])} {operator} {python_form(tree[2])})"


def smt_form(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_form(tree[1], names)})"
    return f"({kind} {smt_form(tree[1], names)} {smt_form(tree[2], names)})"


# VERILOG NETLISTS
# A flat netlist of library cells. Every net is a bit: bus bits are "name[i]", escaped names lose
# their backslash. Constants are "1'b0" and "1'b1".
CONSTANTS = ("1'b0", "1'b1")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = ""
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.scalars = []
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        escaped, word, sized, number, mark = match.groups()
        if escaped is not None:
            result.append(("id", escaped))
        elif word is not None:
            result.append(("id", word))
        elif sized is not None:
            result.append(("const", sized))
        elif number is not None:
            result.append(("num", int(number)))
        else:
            result.append(("mark", mark))
    return result


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def read_verilog(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r}")
        return token

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take()
                    continue
                take("}")
                return bits
        if kind == "const":
            take()
            return constant_bits(value)
        kind, name = take()
        if peek()[1] == "[":
            take()
            msb = take()[1]
            if peek()[1] == ":":
                take()
                lsb = take()[1]
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return netlist.bits_of(name)

    take("module")
    netlist.module = take()[1]
    take("(")
    while peek()[1] != ")":
        kind, value = take()
        if kind == "id":
            netlist.port_order.append(value)
    take(")")
    take(";")
    while peek()[1] != "endmodule":
        kind, word = peek()
        if word in ("input", "output", "inout", "wire"):
            take()
            msb = lsb = None
            if peek()[1] == "[":
                take()
                msb = take()[1]
                take(":")
                lsb = take()[1]
                take("]")
            names = [take()[1]]
            while peek()[1] == ",":
                take()
                names.append(take()[1])
            take(";")
            for name in names:
                if msb is not None:
                    netlist.vectors[name] = (msb, lsb)
                if word == "wire":
                    if msb is None:
                        netlist.scalars.append(name)
                else:
                    netlist.ports[name] = (word, msb, lsb)
        elif word == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            netlist.assigns += list(zip(left, right))
        else:
            cell = take()[1]
            name = take()[1]
            instance = Instance(name, cell)
            take("(")
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take()
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
            take(")")
            take(";")
            netlist.instances[name] = instance
    return netlist


def verilog_name(name, vectors):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in vectors:
        return f"{verilog_name(match.group(1), {})}[{match.group(2)}]"
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return f"\\{name} "


def write_verilog(netlist, path):
    lines = [f"module {netlist.module} ({', '.join(netlist.port_order)});"]
    for name in netlist.port_order:
        direction, msb, lsb = netlist.ports[name]
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    declared = set()
    for name, (msb, lsb) in netlist.vectors.items():
        if name not in netlist.ports:
            lines.append(f"  wire [{msb}:{lsb}] {verilog_name(name, {})};")
        declared.update(netlist.bits_of(name))
    for name in netlist.ports:
        declared.update(netlist.port_bits(name))
    nets = set()
    for instance in netlist.instances.values():
        nets.update(instance.pins.values())
    for left, right in netlist.assigns:
        nets.update((left, right))
    for net in sorted(nets - declared - set(CONSTANTS)):
        lines.append(f"  wire {verilog_name(net, netlist.vectors)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_name(left, netlist.vectors)} = {verilog_name(right, netlist.vectors)};")
    for instance in netlist.instances.values():
        buses = {}
        connections = []
        for pin, net in instance.pins.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                connections.append(f".{pin}({verilog_name(net, netlist.vectors)})")
        for pin, bits in buses.items():
            joined = ", ".join(verilog_name(bits[i], netlist.vectors) for i in sorted(bits, reverse=True))
            connections.append(f".{pin}({{{joined}}})")
        lines.append(f"  {instance.cell} {verilog_name(instance.name, {})} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CONNECTIVITY
# Drivers and loads of every net, with assigns folded in: an assigned net is an alias of its source.
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name in netlist.ports:
            direction = netlist.ports[name][0]
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise ValueError(f"no library cell {instance.cell} for {instance.name}")
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def net_of(self, instance, pin):
        return self.resolve(self.netlist.instances[instance].pins[pin])

    def is_leaf(self, net):
        """A net whose value is free in a combinational view: a port, a register, a macro."""
        source = self.driver.get(net)
        if source is None or net in CONSTANTS:
            return True
        if source[0] == "port":
            return True
        cell = self.cells[self.netlist.instances[source[0]].cell]
        return cell.sequential or cell.outputs.get(source[1].split("[")[0]) is None


# Synthesis names a register by its source name and the kind of flop that it inferred
# ("$_SDFFE_PP0P_"), and a changed enable or reset changes the kind. The source name is the
# register's identity.
def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


# Free values are drawn from a hash of their key, so two netlists agree on every shared leaf.
def leaf_key(graph, net):
    source = graph.driver.get(net)
    if net in CONSTANTS:
        return net
    if source is None:
        return f"undriven:{net}"
    if source[0] == "port":
        return f"port:{source[1]}"
    return f"{base_name(source[0])}/{source[1]}"


def random_word(key, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


class Simulator:
    """Bit-parallel values of every net, with leaves random and some inputs held constant."""

    def __init__(self, graph, width, held):
        self.graph = graph
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.values = {}
        self.compiled = {}

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            text = self.graph.cells[cell_name].outputs[pin]
            self.compiled[key] = eval(f"lambda v, M: {python_form(parse_function(text))}")
        return self.compiled[key]

    def leaf_value(self, net):
        if net == "1'b1":
            return self.mask
        if net == "1'b0":
            return 0
        source = self.graph.driver.get(net)
        if source is not None and source[0] == "port" and source[1] in self.held:
            return self.mask if self.held[source[1]] else 0
        return random_word(leaf_key(self.graph, net), self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.graph.is_leaf(current):
                self.values[current] = self.leaf_value(current)
                stack.pop()
                continue
            instance_name, pin = self.graph.driver[current]
            instance = self.graph.netlist.instances[instance_name]
            cell = self.graph.cells[instance.cell]
            missing = [self.graph.resolve(instance.pins[p]) for p in cell.inputs
                       if p in instance.pins and self.graph.resolve(instance.pins[p]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[self.graph.resolve(instance.pins[p])] for p in cell.inputs if p in instance.pins}
            self.values[current] = self.function(instance.cell, pin)(inputs, self.mask) & self.mask
            stack.pop()
        return self.values[net]


def find_libraries(lib_dir):
    paths = liberty_files(lib_dir)
    missing = [path for path in paths if not glob.glob(path)]
    if missing:
        raise FileNotFoundError(f"missing libraries: {missing}")
    return read_liberty(paths)
