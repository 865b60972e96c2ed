"""Gate netlists for the ECO scripts: reading, cell functions and signatures"""

import glob
import gzip
import os
import random
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


# Liberty functions of the standard cells

def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _expression(text, pins):
    """Translate a Liberty function into a Python expression over masked ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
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
            return "(M ^ %s)" % primary()
        if token == "(":
            inner = disjunction()
            take()
            result = "(%s)" % inner
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            pins.add(token)
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M ^ %s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(%s)" % term for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join("(%s)" % term for term in terms)

    return disjunction()


class Library:
    """Pin directions and functions of the kit's cells and of macros."""

    def __init__(self, extra=()):
        self.cells = {}
        files = []
        for vt in ("L", "R", "SL"):
            for group in ("AO", "INVBUF", "OA", "SIMPLE"):
                files += glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_%s_%sVT_SS_nldm_2*.lib.gz" % (group, vt)))
            files += glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_SEQ_%sVT_SS_nldm_220123.lib" % vt))
        for path in list(files) + list(extra):
            self._read(path)

    def _read(self, path):
        text = _open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            self.cells[name] = self._cell(text[start:index])

    @staticmethod
    def _cell(body):
        cell = {"inputs": set(), "outputs": {}, "kind": "logic"}
        if re.search(r"\bff\s*\(", body):
            cell["kind"] = "flop"
        elif re.search(r"\blatch\s*\(", body):
            cell["kind"] = "latch"
        elif "clock_gating_integrated_cell" in body:
            cell["kind"] = "gate"
        for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            pin_body = match.group(3)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            pin = match.group(2)
            if direction.group(1) == "input":
                cell["inputs"].add(pin)
            elif direction.group(1) in ("output", "inout"):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["outputs"][pin] = function.group(1) if function else None
        return cell


# Structural Verilog

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def _tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in _TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("op", other)


class Netlist:
    """One flat module: instances with their pin nets, ports and assigns."""

    def __init__(self, path, top=None):
        self.instances = {}
        self.masters = {}
        self.ports = {}
        self.buses = {}
        self.aliases = []
        tokens = list(_tokens(open(path).read()))
        index = 0
        module = None
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "id" and value == "module":
                name = tokens[index + 1][1]
                end = index
                while tokens[end] != ("id", "endmodule"):
                    end += 1
                if top is None or name == top:
                    module = tokens[index + 2:end]
                index = end + 1
            else:
                index += 1
        if module is None:
            raise SystemExit("netlist: module %s not found in %s" % (top, path))
        self._parse(module)

    def _bits(self, tokens, index):
        """Read a net expression; return its bits, most significant first."""
        kind, value = tokens[index]
        if kind == "op" and value == "{":
            bits = []
            index += 1
            while tokens[index] != ("op", "}"):
                if tokens[index] == ("op", ","):
                    index += 1
                    continue
                part, index = self._bits(tokens, index)
                bits += part
            return bits, index + 1
        if kind == "const":
            width, digits = value.split("'")
            base = digits[0].lower()
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
        name = value
        index += 1
        if index < len(tokens) and tokens[index] == ("op", "["):
            high = int(tokens[index + 1][1])
            if tokens[index + 2] == ("op", ":"):
                low = int(tokens[index + 3][1])
                index += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
            return ["%s[%d]" % (name, high)], index + 3
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
        return [name], index

    def _parse(self, tokens):
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                index += 1
                bus = None
                if tokens[index] == ("op", "["):
                    bus = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                    index += 5
                while tokens[index] != ("op", ";"):
                    if tokens[index][0] == "id":
                        name = tokens[index][1]
                        if bus:
                            self.buses[name] = bus
                        if value != "wire":
                            self.ports[name] = value
                    index += 1
                index += 1
            elif kind == "id" and value == "assign":
                left, index = self._bits(tokens, index + 1)
                right, index = self._bits(tokens, index + 1)
                self.aliases += list(zip(left, right))
                index += 1
            elif kind == "id" and tokens[index + 1][0] == "id" and tokens[index + 2] == ("op", "("):
                master, name = value, tokens[index + 1][1]
                index += 3
                pins = {}
                while tokens[index] != ("op", ")"):
                    if tokens[index] == ("op", "."):
                        pin = tokens[index + 1][1]
                        index += 3
                        if tokens[index] == ("op", ")"):
                            bits = []
                        else:
                            bits, index = self._bits(tokens, index)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(reversed(bits)):
                                pins["%s[%d]" % (pin, offset)] = bit
                        index += 1
                    else:
                        index += 1
                self.instances[name] = pins
                self.masters[name] = master
                index += 2
            else:
                index += 1

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.buses:
                high, low = self.buses[name]
                bits += ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
        return bits


def register_name(instance):
    """The RTL register of a flop instance: its name without synthesis's suffix."""
    return instance.split("$")[0]


# Signatures by random simulation

class Signatures:
    """Evaluate every net of a netlist on shared random states.

    Flops and latches are cut by register name, macros at their output pins,
    and ports by name, so two netlists of one design share their inputs.
    """

    BIASES = (1, 1, 2, -2, 4, -4, 3, -3)
    WIDTH = 512

    def __init__(self, library, seed=1, held=None):
        self.library = library
        self.seed = seed
        self.held = held or {}
        self.mask = (1 << (self.WIDTH * len(self.BIASES))) - 1
        self.cache = {}

    def variable(self, key):
        if key in self.cache:
            return self.cache[key]
        generator = random.Random("%d:%s" % (self.seed, key))
        value = 0
        for bias in self.BIASES:
            words = [generator.getrandbits(self.WIDTH) for _ in range(abs(bias))]
            part = words[0]
            for word in words[1:]:
                part = part & word if bias > 0 else part | word
            value = (value << self.WIDTH) | part
        self.cache[key] = value
        return value

    def evaluate(self, netlist):
        """Return net -> value, and the cut points: net -> (kind, key)."""
        M = self.mask
        values = {"1'b0": 0, "1'b1": M}
        sources = {}
        for bit in netlist.port_bits("input"):
            held = self.held.get(bit)
            values[bit] = M if held == 1 else 0 if held == 0 else self.variable("port:" + bit)
            sources[bit] = ("port", bit)

        drivers = {}
        loads = {}
        for name, pins in netlist.instances.items():
            cell = self.library.cells.get(netlist.masters[name])
            for pin, net in pins.items():
                if cell is None:
                    continue
                if pin in cell["outputs"]:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

        # Macros drive every net that nothing else drives
        for name, pins in netlist.instances.items():
            if netlist.masters[name] in self.library.cells:
                continue
            for pin, net in pins.items():
                if net not in drivers and net not in values:
                    drivers[net] = (name, pin)
                    values[net] = self.variable("macro:%s/%s" % (name, pin))
                    sources[net] = ("macro", "%s/%s" % (name, pin))

        # Registers, latches and clock gates are cut at their outputs
        pending = []
        for name, pins in netlist.instances.items():
            cell = self.library.cells.get(netlist.masters[name])
            if cell is None:
                continue
            if cell["kind"] in ("flop", "latch", "gate"):
                state = self.variable("reg:" + register_name(name))
                for pin, function in cell["outputs"].items():
                    net = pins.get(pin)
                    if net is None:
                        continue
                    inverted = function is not None and (function.strip().startswith("!") or "IQN" in function)
                    values[net] = (M ^ state) if inverted else state
                    sources[net] = ("reg", register_name(name), inverted)
            elif cell["outputs"]:
                pending.append(name)

        # Logic in order of its inputs
        compiled = {}
        waiting = {}
        ready = []
        missing = {}
        for name in pending:
            pins = netlist.instances[name]
            cell = self.library.cells[netlist.masters[name]]
            count = 0
            for pin in cell["inputs"]:
                net = pins.get(pin)
                if net is not None and net not in values:
                    waiting.setdefault(net, []).append(name)
                    count += 1
            missing[name] = count
            if count == 0:
                ready.append(name)
        aliases = {}
        for left, right in netlist.aliases:
            aliases.setdefault(right, []).append(left)
        for net in list(values):
            for left in aliases.get(net, []):
                values[left] = values[net]
        while ready:
            name = ready.pop()
            pins = netlist.instances[name]
            master = netlist.masters[name]
            cell = self.library.cells[master]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None:
                    continue
                key = (master, pin)
                if key not in compiled:
                    used = set()
                    compiled[key] = eval("lambda v, M: " + _expression(function, used))
                result = compiled[key](inputs, M) & M
                for target in [net] + aliases.get(net, []):
                    values[target] = result
                    for load in waiting.get(target, []):
                        missing[load] -= 1
                        if missing[load] == 0:
                            ready.append(load)
        unresolved = [name for name, count in missing.items() if count > 0]
        return values, sources, drivers, loads, unresolved
