# =====================================================================
# gate_netlist.py : reader of a flat gate-level Verilog netlist
# =====================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "supply0",
            "supply1", "tri", "reg"}


def plain(name):
    """An escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}          # bit name -> direction
        self.port_order = []
        self.instances = {}      # name -> (master, {pin: net})
        self.aliases = {}        # net -> net it is assigned from
        self.constants = {}      # net -> 0 or 1

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def physical_masters(self):
        """Masters whose instances connect nothing, such as taps and fill."""
        connected = {master for master, pins in self.instances.values() if pins}
        return self.masters() - connected

    def resolve(self, net):
        """The driving net of an assign chain."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connections(self):
        """Each net, after assigns, with the (instance, pin) pairs on it."""
        nets = {}
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                nets.setdefault(self.resolve(net), []).append((name, pin))
        return nets


# ---------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------
def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        yield token


def statements(text):
    current = []
    for token in tokens(text):
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            current = []
            yield ["endmodule"]
        else:
            current.append(token)
    if current:
        yield current


def expand(tokens_of_net):
    """Bit names of a net expression: name, name[3], {a, b} or a constant."""
    bits = []
    text = tokens_of_net
    if not text:
        return [None]
    if text[0] == "{":
        inner, part = [], []
        for token in text[1:-1]:
            if token == ",":
                inner.append(part)
                part = []
            else:
                part.append(token)
        inner.append(part)
        for part in inner:
            bits += expand(part)
        return bits
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", text[0]):
        digits = text[0].split("'")[1][1:]
        return ["1'b" + digit for digit in digits]
    name = plain(text[0])
    if len(text) >= 4 and text[1] == "[" and text[3] == "]":
        return [f"{name}[{text[2]}]"]
    if len(text) >= 6 and text[1] == "[" and text[3] == ":":
        high, low = int(text[2]), int(text[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def declare(netlist, words):
    direction = words[0]
    rest = words[1:]
    width = None
    if rest and rest[0] == "[":
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = plain(token)
        if direction in ("input", "output", "inout"):
            if width is None:
                bits = [name]
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            for bit in bits:
                netlist.ports[bit] = direction
                netlist.port_order.append(bit)


def instance(netlist, words):
    master = words[0]
    position = 1
    if words[position] == "#":
        depth = 0
        while True:
            position += 1
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = plain(words[position])
    body = words[position + 2:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] != ".":
            index += 1
            continue
        pin = body[index + 1]
        depth = 0
        start = index + 3
        end = start
        while end < len(body):
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        bits = expand(body[start:end])
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for offset, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{offset}]"] = bit
        index = end + 1
    netlist.instances[name] = (master, pins)


def assign(netlist, words):
    equals = words.index("=")
    targets = expand(words[1:equals])
    sources = expand(words[equals + 1:])
    for target, source in zip(targets, sources):
        if source is not None and source.startswith("1'b"):
            netlist.constants[target] = int(source[-1]) if source[-1] in "01" else None
        else:
            netlist.aliases[target] = source


def read_netlist(path, top=None):
    """The named module, or the last one in the file."""
    with open(path) as handle:
        text = handle.read()
    modules = []
    netlist = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if head == "module":
            netlist = Netlist()
            netlist.name = plain(words[1])
            continue
        if netlist is None:
            continue
        if head == "endmodule":
            modules.append(netlist)
            netlist = None
        elif head in ("input", "output", "inout"):
            declare(netlist, words)
        elif head == "assign":
            assign(netlist, words)
        elif head in KEYWORDS:
            continue
        elif "(" in words:
            instance(netlist, words)
    if not modules:
        raise ValueError(f"{path}: no module")
    if top is None:
        return modules[-1]
    for module in modules:
        if module.name == top:
            return module
    raise ValueError(f"{path}: no module {top}")
