# ----------------------------------------------------------------------------
# netlist_cones.py : gate netlists and structural hashes of their nets
# ----------------------------------------------------------------------------

import hashlib
import re
import sys

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

CELL_OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
MACRO_OUTPUTS = re.compile(r"^[AB]_DOUT$")
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq|dlhq|dlhrq|dfrbp)_\d+$")
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
SYMMETRIC = {"and2", "and3", "and4", "or2", "or3", "or4", "nand2", "nand3", "nand4",
             "nor2", "nor3", "nor4", "xor2", "xnor2"}
SWAPPED_GROUPS = {"a22oi", "a221oi", "a222oi", "o22ai"}


def cell_kind(master):
    """Function of a cell, its drive strength left out."""
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_\d+$", "", name)


def base_name(instance):
    """Register name as the RTL gives it, without the mapped type."""
    return instance.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+(?::\d+)?\]|\d+|[(){}.,;]")


class Netlist:
    def __init__(self, path):
        self.instances = {}    # name -> (master, {pin: [nets]})
        self.inputs = []
        self.outputs = []
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            words = TOKEN.findall(statement)
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule", "wire", "assign"):
                if head == "assign":
                    raise ValueError("assign statements are not handled: " + statement.strip()[:80])
                continue
            if head in ("input", "output", "inout"):
                self.declare(head, words[1:])
                continue
            self.instance(words, statement)

    def declare(self, direction, words):
        width = None
        names = []
        for word in words:
            match = re.match(r"\[(\d+):(\d+)\]", word)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
            elif word != ",":
                names.append(word)
        for name in names:
            if width:
                high, low = width
                step = 1 if high >= low else -1
                bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    def instance(self, words, statement):
        master, name = words[0], words[1]
        pins = {}
        position = 2
        while position < len(words):
            if words[position] == "." and position + 2 < len(words):
                pin = words[position + 1]
                depth = 0
                nets = []
                position += 2
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif word in "{},":
                        pass
                    elif word.startswith("[") and nets:
                        nets[-1] += word
                    else:
                        nets.append(word)
                    position += 1
                pins[pin] = nets
            position += 1
        self.instances[name] = (master, pins)

    def is_output(self, master, pin):
        if master.startswith("sg13g2_"):
            return pin in CELL_OUTPUTS
        return bool(MACRO_OUTPUTS.match(pin))

    def index(self):
        self.driver = {}     # net -> (instance, pin bit)
        self.loads = {}      # net -> [(instance, pin bit)]
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if self.is_output(master, pin):
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        for port in self.inputs:
            self.driver[port] = (None, port)

    # ------------------------------------------------------------------------
    # Structural hash of a net
    # ------------------------------------------------------------------------

    def hashes(self):
        """Hash of every driven net; buffers and inverter pairs are transparent."""
        sys.setrecursionlimit(1000000)
        self.hash = {}
        self.inverse = {}
        for net in list(self.driver):
            self.net_hash(net)
        return self.hash

    def net_hash(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.hash:
                stack.pop()
                continue
            inputs = self.fanin(net)
            pending = [n for n in inputs if n not in self.hash]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.hash[net] = self.combine(net)
        return self.hash[start]

    def fanin(self, net):
        instance, pin = self.driver.get(net, (None, None))
        if instance is None:
            return []
        master, pins = self.instances[instance]
        if REGISTER.match(master) or not master.startswith("sg13g2_") or cell_kind(master) in ("tiehi", "tielo", "slgcp"):
            return []
        return [nets[0] for p, nets in pins.items() if not self.is_output(master, p)]

    def combine(self, net):
        if net not in self.driver:
            return "undriven:" + net
        instance, pin = self.driver[net]
        if instance is None:
            return "port:" + pin
        master, pins = self.instances[instance]
        kind = cell_kind(master)
        if REGISTER.match(master):
            return "reg:" + base_name(instance) + ":" + pin
        if not master.startswith("sg13g2_"):
            return "macro:" + instance + ":" + pin
        if kind in ("tiehi", "tielo"):
            return kind
        if kind == "slgcp":
            return "gate:" + instance
        inputs = {p: self.hash[nets[0]] for p, nets in pins.items() if not self.is_output(master, p)}
        if TRANSPARENT.match(master):
            return inputs["A"]
        if kind == "inv":
            source = inputs["A"]
            if source in self.inverse:
                return self.inverse[source]
            result = digest("inv", [source])
            self.inverse[result] = source
            return result
        return digest(kind, canonical(kind, inputs))


def digest(kind, inputs):
    return hashlib.sha1((kind + "(" + ",".join(inputs) + ")").encode()).hexdigest()[:20]


def canonical(kind, inputs):
    """Input hashes in an order that swaps of like pins leave unchanged."""
    if kind in SYMMETRIC:
        return sorted(inputs.values())
    groups = {}
    grouped = re.match(r"^[ao]\d+(oi|ai|o|a)$", kind)
    for pin, value in inputs.items():
        match = re.match(r"^([A-Z])(\d)$", pin) if grouped else None
        key = match.group(1) if match else pin
        groups.setdefault(key, []).append(value)
    ordered = [(key, sorted(values)) for key, values in sorted(groups.items())]
    if kind in SWAPPED_GROUPS:
        pairs = sorted(",".join(values) for key, values in ordered if len(values) > 1)
        singles = [key + "=" + ",".join(values) for key, values in ordered if len(values) == 1]
        return pairs + singles
    return [key + "=" + ",".join(values) for key, values in ordered]


# ----------------------------------------------------------------------------
# Simulation signatures of nets
# ----------------------------------------------------------------------------

def cell_functions(liberty):
    """Output functions of a Liberty file as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(text, cell, "eval")
    return functions


def signatures(netlist, functions, width, seed):
    """A word of width random patterns for every driven net. Registers, ports,
    macros and clock gates are leaves, seeded by their names."""
    import random
    mask = (1 << width) - 1
    value = {}

    def leaf(key):
        generator = random.Random(seed + ":" + key)
        return generator.getrandbits(width)

    order = []
    state = {}
    for start in netlist.driver:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net):
                continue
            state[net] = 1
            stack.append((net, True))
            for source in netlist.fanin(net):
                if not state.get(source):
                    stack.append((source, False))

    for net in order:
        instance, pin = netlist.driver[net]
        if instance is None:
            value[net] = leaf("port:" + pin)
            continue
        master, pins = netlist.instances[instance]
        kind = cell_kind(master)
        if REGISTER.match(master):
            value[net] = leaf("reg:" + base_name(instance) + ":" + pin)
        elif not master.startswith("sg13g2_") or kind == "slgcp":
            value[net] = leaf("leaf:" + instance + ":" + pin)
        elif kind == "tiehi":
            value[net] = mask
        elif kind == "tielo":
            value[net] = 0
        else:
            inputs = {p: value.get(nets[0], 0) for p, nets in pins.items() if not netlist.is_output(master, p)}
            value[net] = eval(functions[(master, pin)], {}, inputs) & mask
    return value
