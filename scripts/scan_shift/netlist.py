import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Pins that shift mode makes don't-care: a scan flop takes SI while SE is high, and a clock gate is
# open while SE is high, whatever its enable.
SHIFT_DONT_CARE = {"SDFH": {"D"}, "ICG": {"ENA"}}


def base_name(cell):
    return CELL_SUFFIX.sub("", cell)


def cell_family(cell):
    match = re.match(r"[A-Z]+", base_name(cell))
    return match.group(0) if match else ""


def to_rvt(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin name -> bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}  # bus name -> (msb, lsb)
        self.wires = []
        self.instances = []
        self.assigns = []  # (left bits, right bits)

    def port_bits(self, name):
        return expand(name, self.ranges)

    def input_bits(self):
        return {bit for port in self.ports if self.directions[port] == "input" for bit in self.port_bits(port)}


def expand(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if any(digit in "xXzZ" for digit in digits):
        return ["1'bx"] * width
    number = int(digits, radix)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
            raise ValueError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(module, token))

    def declaration(self, module, kind):
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus is not None:
                module.ranges[name] = bus
            if kind == "wire":
                module.wires.append(name)
            else:
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError(f"parameters on instance of {cell} are not supported")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return expand(token, {token: (first, last)})
            self.take("]")
            return [f"{token}[{first}]"]
        return expand(token, module.ranges)


def read_netlist(path):
    return Parser(Path(path).read_text()).modules()


def read_cell_directions(paths):
    """Pin directions of every cell model in the given Verilog files."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions


class Design:
    """One module of a netlist with its drivers, over a library of cells and submodules."""

    def __init__(self, module, cells, submodules):
        self.module = module
        self.cells = cells
        self.submodules = submodules
        self.inputs = module.input_bits()
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.cell, pin) == "output":
                    for position, bit in enumerate(bits):
                        self.drivers[bit] = (instance, pin, len(bits) - 1 - position)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source, 0)

    def direction(self, cell, pin):
        if cell in self.submodules:
            return self.submodules[cell].directions.get(pin)
        pins = self.cells.get(to_rvt(cell)) or self.cells.get(cell)
        if pins is None:
            raise KeyError(f"no model for cell {cell}")
        return pins.get(pin)

    def scan_flops(self):
        return [instance for instance in self.module.instances if cell_family(instance.cell) == "SDFH"]

    def plain_flops(self):
        return [instance for instance in self.module.instances if cell_family(instance.cell).startswith("DFF")]

    def chain_count(self):
        count = 0
        while f"scan_in[{count}]" in self.inputs:
            count += 1
        return count

    # CHAIN TRACE
    # A chain is followed from its scan_out port back to its scan_in port. segments gives the
    # length, inversion and lockup latches of each chain of a hardened submodule.
    def trace(self, chain, segments=None):
        result = {"chain": chain, "flops": [], "latches": 0, "buffers": 0, "inverters": 0,
                  "segments": [], "segment_flops": 0, "inverted": 0, "error": None}
        bit = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        where = bit
        seen = set()
        while True:
            if bit == start:
                return result
            if bit in self.inputs:
                result["error"] = f"reaches input {bit} instead of {start}"
                return result
            if bit.startswith("1'b"):
                result["error"] = f"is tied to {bit} at {plain(where)}"
                return result
            driver = self.drivers.get(bit)
            if driver is None:
                result["error"] = f"has no driver on net {plain(bit)}"
                return result
            instance, pin, index = driver
            if instance == "assign":
                where = f"assign to {bit}"
                bit = pin
                continue
            if instance.name in seen:
                result["error"] = f"runs in a loop through {plain(instance.name)}"
                return result
            seen.add(instance.name)
            family = cell_family(instance.cell)
            if instance.cell in self.submodules and pin == "scan_out":
                if segments is None or index >= len(segments):
                    result["error"] = f"passes {plain(instance.name)}/scan_out[{index}], whose chain is unknown"
                    return result
                length, inverted, latches = segments[index]
                result["segments"].append(f"{instance.name}/{index}")
                result["segment_flops"] += length
                result["latches"] += latches
                result["inverted"] ^= inverted
                next_pin, next_index = "scan_in", index
                seen.discard(instance.name)
                seen.add(f"{instance.name}/{index}")
            elif family == "SDFH" and pin == "QN":
                result["flops"].append(instance.name)
                result["inverted"] ^= 1
                next_pin, next_index = "SI", 0
            elif family in ("DLL", "DHL") and pin == "Q":
                result["latches"] += 1
                next_pin, next_index = "D", 0
            elif family == "BUF" and pin == "Y":
                result["buffers"] += 1
                next_pin, next_index = "A", 0
            elif family == "INV" and pin == "Y":
                result["inverters"] += 1
                result["inverted"] ^= 1
                next_pin, next_index = "A", 0
            else:
                result["error"] = f"passes {instance.cell} {plain(instance.name)}/{pin}, which is not a scan element"
                return result
            bits = instance.pins.get(next_pin, [])
            if not bits:
                result["error"] = f"stops at unconnected {plain(instance.name)}/{next_pin}"
                return result
            where = f"{instance.name}/{next_pin}"
            bit = bits[len(bits) - 1 - next_index]

    def length(self, traced):
        return len(traced["flops"]) + traced["segment_flops"]

    # CONE OF INFLUENCE
    # Every cell that can reach a scan_out port in shift mode is kept. Scan flop D pins and clock
    # gate enables are left open, because SE masks them. kept_inputs gives, per submodule, the
    # input pins inside its own cone.
    def shift_cone(self, kept_inputs=None):
        kept_inputs = kept_inputs or {}
        kept = set()
        reached_inputs = set()
        pending = list(self.module.port_bits("scan_out"))
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in self.inputs:
                reached_inputs.add(bit)
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            instance, pin, index = driver
            if instance == "assign":
                pending.append(pin)
                continue
            if id(instance) in kept:
                continue
            kept.add(id(instance))
            dont_care = SHIFT_DONT_CARE.get(cell_family(instance.cell), set())
            for input_pin, bits in instance.pins.items():
                if self.direction(instance.cell, input_pin) != "input" or input_pin in dont_care:
                    continue
                if instance.cell in kept_inputs and input_pin not in kept_inputs[instance.cell]:
                    continue
                pending.extend(bits)
        ports = {re.sub(r"\[\d+\]$", "", bit) for bit in reached_inputs}
        return [instance for instance in self.module.instances if id(instance) in kept], ports

    def write_cone(self, path, kept, open_dont_care=True):
        module = self.module
        lines = [f"module {module.name} ({', '.join(module.ports)});"]
        for port in module.ports:
            lines.append(f"  {module.directions[port]} {declared(port, module.ranges)};")
        used = set()
        for instance in kept:
            for bits in instance.pins.values():
                used.update(bits)
        for left, right in module.assigns:
            used.update(left)
            used.update(right)
        for wire in module.wires:
            if wire in module.ranges or wire in used:
                lines.append(f"  wire {declared(wire, module.ranges)};")
        for left, right in module.assigns:
            lines.append(f"  assign {concatenation(left)} = {concatenation(right)};")
        for instance in kept:
            dont_care = SHIFT_DONT_CARE.get(cell_family(instance.cell), set()) if open_dont_care else set()
            connections = []
            for pin, bits in instance.pins.items():
                connected = "" if pin in dont_care else concatenation(bits)
                connections.append(f".{pin}({connected})")
            cell = instance.cell if instance.cell in self.submodules else to_rvt(instance.cell)
            lines.append(f"  {cell} {reference(instance.name)} ({', '.join(connections)});")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name + " " if name.startswith("\\") else name


def declared(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        return f"[{msb}:{lsb}] {reference(name)}"
    return reference(name)


def concatenation(bits):
    if not bits:
        return ""
    if len(bits) == 1:
        return reference(bits[0])
    return "{" + ", ".join(reference(bit) for bit in bits) + "}"
