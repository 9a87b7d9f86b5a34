import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "reg", "logic", "tri", "supply0", "supply1", "signed")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name
        elif number is not None:
            yield number
        elif other is not None:
            yield other


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(32))]
    width, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = int(digits)
        bits = ["1'b%d" % ((value >> i) & 1) for i in reversed(range(width))]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["1'b%s" % ("x" if digit == "x" else "z")] * per_digit
            else:
                bits += ["1'b%d" % ((int(digit, base) >> i) & 1) for i in reversed(range(per_digit))]
        bits = (["1'b0"] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        result = {}
        for port in self.ports:
            for bit in self.bits(port):
                result[bit] = self.direction.get(port)
        return result


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def parse_range(stream):
    # stream is at '['
    next(stream)
    msb = int(next(stream))
    token = next(stream)
    if token == ":":
        lsb = int(next(stream))
        next(stream)
    else:
        lsb = msb
    return msb, lsb


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def __next__(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def expect(self, value):
        item = next(self)
        if item != value:
            raise SyntaxError("expected %r, found %r near token %d" % (value, item, self.position))
        return item


def expression(stream, module):
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += expression(stream, module)
            token = next(stream)
            if token == "}":
                return bits
            if token != ",":
                raise SyntaxError("expected ',' or '}', found %r" % token)
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(token)
    if stream.peek() == "[":
        msb, lsb = parse_range(stream)
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (token, i) for i in range(msb, lsb + step, step)]
    return module.bits(token)


def parse_netlist(text):
    """Reads a structural netlist as written by the router: ports, wires,
    assigns and cell instances with named connections."""
    stream = Stream(text)
    modules = {}
    while stream.peek() is not None:
        token = next(stream)
        if token != "module":
            continue
        module = Module(next(stream))
        modules[module.name] = module
        if stream.peek() == "(":
            next(stream)
            while True:
                token = next(stream)
                if token == ")":
                    break
                if token != ",":
                    module.ports.append(token)
        stream.expect(";")
        while True:
            token = next(stream)
            if token == "endmodule":
                break
            if token in DIRECTIONS or token in TYPES:
                direction = token if token in DIRECTIONS else None
                width = None
                while True:
                    token = stream.peek()
                    if token == "[":
                        width = parse_range(stream)
                        continue
                    token = next(stream)
                    if token == ";":
                        break
                    if token == "," or token in TYPES:
                        continue
                    if direction:
                        module.direction[token] = direction
                    if width:
                        module.ranges[token] = width
                continue
            if token == "assign":
                left = expression(stream, module)
                stream.expect("=")
                right = expression(stream, module)
                stream.expect(";")
                module.assigns += list(zip(left, right))
                continue
            instance = Instance(token, None)
            if stream.peek() == "#":
                depth = 0
                while True:
                    token = next(stream)
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        break
            instance.name = next(stream)
            stream.expect("(")
            while stream.peek() != ")":
                stream.expect(".")
                pin = next(stream)
                stream.expect("(")
                bits = [] if stream.peek() == ")" else expression(stream, module)
                stream.expect(")")
                instance.pins[pin] = bits
                if stream.peek() == ",":
                    next(stream)
            stream.expect(")")
            stream.expect(";")
            module.instances[instance.name] = instance
    return modules


def port_directions(text):
    """Directions of every port of every module in a model file, for
    ANSI and non-ANSI headers alike."""
    result = {}
    ports = None
    naming = False
    direction = None
    depth = 0
    for token in tokens(text):
        if token in ("module", "primitive"):
            naming = True
            continue
        if naming:
            ports = result.setdefault(token, {})
            naming = False
            direction = None
            continue
        if ports is None:
            continue
        if token in ("endmodule", "endprimitive"):
            ports = None
        elif token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth:
            continue
        elif token in DIRECTIONS:
            direction = token
        elif token in (";", ")"):
            direction = None
        elif direction and (token[0].isalpha() or token[0] in "_\\") and token not in TYPES:
            ports[token] = direction
    return result
