#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import json
import re
import sys
import time

SCAN_FLOP = re.compile(r"SDF")
OTHER_FLOP = re.compile(r"DFF")
LATCH = re.compile(r"(DLL|DHL)")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
# The AND gate that holds a partition's scan input low outside shift
SCAN_GATE = re.compile(r"AND2")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverts = False
        self.own_flops = 0
        self.latches = 0
        self.buffers = 0
        self.inverters = 0
        self.gates = 0
        self.blocks = []
        self.links = []
        self.error = None


def tokens(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
                if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", value):
                    value = value[1:]
            result.append((kind, value))
    if position != len(text):
        raise NetlistError("unreadable text at offset %d" % position)
    return result


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("the netlist ends inside a statement")
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r" % (expected, value))
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.at < len(self.items):
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module)
            elif word in ("wire", "tri"):
                self.declaration(module)
            elif word in ("supply0", "supply1"):
                self.skip_statement()
            elif word == "assign":
                self.take()
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()
        if self.peek() in ("wire", "logic"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                module.ranges[name] = bounds
            elif bounds or name not in module.ranges:
                module.ranges[name] = bounds
            if self.take() == ";":
                return

    def assign(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError("parameterized instance of %s" % cell)
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            raise NetlistError("instance %s appears twice in %s" % (instance.name, module.name))
        module.instances[instance.name] = instance

    # An expression is a list of bit references, most significant first,
    # as (name, bit) for a net and ("'", value) for a constant.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind = self.items[self.at][0] if self.at < len(self.items) else None
        value = self.take()
        if kind == "constant":
            size, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                text = digits.rjust(width, "0")[-width:]
            else:
                text = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "0%db" % width)
            return [("'", char) for char in text]
        if kind == "number":
            return [("'", char) for char in format(int(value), "032b")]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        return [(value, None)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokens(text)).modules().items():
            if name in modules:
                raise NetlistError("module %s is defined twice" % name)
            modules[name] = module
    return modules


class Level:
    """Connectivity of one module, with each bus split into bits."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.driver = {}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(self.bits(left), self.bits(right)):
                self.alias[target] = source
        for instance in module.instances.values():
            child = modules.get(instance.cell)
            for pin, expression in instance.pins.items():
                bits = self.bits(expression)
                for offset, net in enumerate(bits):
                    if child is not None:
                        if child.directions.get(pin) != "output":
                            continue
                        high, low = child.ranges.get(pin) or (0, 0)
                        pin_bit = high - offset if child.ranges.get(pin) else None
                    elif pin in OUTPUT_PINS:
                        pin_bit = None
                    else:
                        continue
                    if net[0] == "'":
                        continue
                    if net in self.driver:
                        raise NetlistError("net %s has two drivers in %s" % (name_of(net), module.name))
                    self.driver[net] = (instance, pin, pin_bit)

    def bits(self, expression):
        result = []
        for name, bit in expression:
            if name != "'" and bit is None and self.module.ranges.get(name):
                high, low = self.module.ranges[name]
                step = -1 if high >= low else 1
                result.extend((name, index) for index in range(high, low + step, step))
            else:
                result.append((name, bit))
        return result

    def pin_net(self, instance, pin, pin_bit=None):
        bits = self.bits(instance.pins.get(pin, []))
        if pin_bit is None:
            return bits[0] if len(bits) == 1 else None
        child = self.modules.get(instance.cell)
        high, low = child.ranges[pin]
        offset = high - pin_bit
        return bits[offset] if 0 <= offset < len(bits) else None


def name_of(net):
    name, bit = net
    if name == "'":
        return "constant %s" % bit
    return name if bit is None else "%s[%d]" % (name, bit)


def port_bit(module, port, index):
    return (port, index) if module.ranges.get(port) else (port, None)


def find_loop(level, start):
    """Follow scan inputs back from a flop, and return the flops of a loop through it."""
    flops = [start.name]
    net = level.pin_net(start, "SI")
    while net is not None:
        while net in level.alias:
            net = level.alias[net]
        if net not in level.driver:
            return None
        instance, pin, pin_bit = level.driver[net]
        if SCAN_FLOP.match(instance.cell):
            if instance is start:
                return flops
            if instance.name in flops:
                return None
            flops.append(instance.name)
            net = level.pin_net(instance, "SI")
        elif LATCH.match(instance.cell):
            net = level.pin_net(instance, "D")
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = level.pin_net(instance, "A")
        else:
            return None
    return None


def trace_module(name, modules, traced):
    """Trace every chain of a module backwards from scan_out, once."""
    if name in traced:
        return traced[name]
    module = modules[name]
    level = Level(module, modules)
    if not module.ranges.get("scan_out"):
        raise NetlistError("%s has no scan_out bus" % name)
    high, low = module.ranges["scan_out"]
    chains = []
    owner = {}
    block_owner = {}
    for index in range(min(high, low), max(high, low) + 1):
        chain = Chain(index)
        chains.append(chain)
        net = port_bit(module, "scan_out", index)
        seen = set()
        members = []
        while True:
            while net in level.alias:
                net = level.alias[net]
            if net[0] == "'":
                chain.error = "tied to %s" % name_of(net)
                break
            if net == ("scan_in", index) or net == ("scan_in", None) and index == 0:
                break
            if net[0] == "scan_in":
                chain.error = "starts at %s" % name_of(net)
                break
            if net in seen:
                chain.error = "loops through net %s" % name_of(net)
                break
            seen.add(net)
            if net not in level.driver:
                if module.directions.get(net[0]) == "input":
                    chain.error = "reaches input %s" % name_of(net)
                else:
                    chain.error = "net %s has no driver" % name_of(net)
                break
            instance, pin, pin_bit = level.driver[net]
            cell = instance.cell
            if cell in modules:
                if pin != "scan_out":
                    chain.error = "reaches %s.%s of %s" % (instance.name, pin, cell)
                    break
                inner = {part.index: part for part in trace_module(cell, modules, traced)[0]}
                part = inner.get(pin_bit)
                if part is None or part.error:
                    chain.error = "enters broken chain %s of %s" % (pin_bit, instance.name)
                    break
                key = (instance.name, pin_bit)
                if key in block_owner:
                    chain.error = "uses chain %d of %s, which chain %d already uses" % (pin_bit, instance.name, block_owner[key])
                    break
                block_owner[key] = index
                chain.blocks.insert(0, "%s:%d" % (instance.name, pin_bit))
                chain.length += part.length
                chain.inverts ^= part.inverts
                chain.latches += part.latches
                chain.buffers += part.buffers
                chain.inverters += part.inverters
                chain.gates += part.gates
                next_net = level.pin_net(instance, "scan_in", pin_bit)
            elif SCAN_FLOP.match(cell) and pin in ("QN", "Q"):
                members.append(instance)
                chain.length += 1
                chain.own_flops += 1
                chain.inverts ^= pin == "QN"
                next_net = level.pin_net(instance, "SI")
            elif LATCH.match(cell) and pin == "Q":
                chain.latches += 1
                next_net = level.pin_net(instance, "D")
            elif BUFFER.match(cell) and pin == "Y":
                chain.buffers += 1
                next_net = level.pin_net(instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                chain.inverters += 1
                chain.inverts ^= True
                next_net = level.pin_net(instance, "A")
            elif SCAN_GATE.match(cell) and pin == "Y":
                chain.gates += 1
                next_net = level.pin_net(instance, "A")
            else:
                chain.error = "reaches %s pin %s of %s" % (cell, pin, instance.name)
                break
            if next_net is None:
                chain.error = "%s of %s has no input net" % (cell, instance.name)
                break
            net = next_net
        members.reverse()
        for position, flop in enumerate(members):
            if flop.name in owner:
                chain.error = chain.error or "shares flop %s with chain %d" % (flop.name, owner[flop.name])
            else:
                owner[flop.name] = index
            chain.links.append((position, flop.name, name_of(level.pin_net(flop, "SI"))))
    problems = []
    looped = set()
    blocks = set()
    for instance in module.instances.values():
        if SCAN_FLOP.match(instance.cell) and instance.name not in owner:
            problems.append("scan flop %s is on no chain" % instance.name)
            if instance.name not in looped:
                loop = find_loop(level, instance)
                if loop:
                    looped.update(loop)
                    problems.append("scan flops %s to %s form a loop of %d" % (loop[0], loop[-1], len(loop)))
        elif OTHER_FLOP.match(instance.cell):
            problems.append("flop %s has no scan input" % instance.name)
        elif instance.cell in modules:
            inner, inner_problems = trace_module(instance.cell, modules, traced)
            for part in inner:
                if (instance.name, part.index) not in block_owner:
                    problems.append("chain %d of %s is on no chain" % (part.index, instance.name))
            if instance.cell not in blocks:
                blocks.add(instance.cell)
                problems.extend("%s: %s" % (instance.cell, problem) for problem in inner_problems)
    for chain in chains:
        if chain.error:
            problems.insert(0, "chain %d %s" % (chain.index, chain.error))
    traced[name] = (chains, problems)
    return traced[name]


def read_sdc(path):
    """Clock periods in ns and case values by port, from the shift constraints."""
    clocks = {}
    cases = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        clock = re.match(r"create_clock\b.*-period\s+([\d.]+).*\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if clock:
            clocks[clock.group(2)] = float(clock.group(1)) / 1000.0
        case = re.match(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if case:
            cases[case.group(2)] = int(case.group(1))
    return clocks, cases


def write_bench(path, module, chains, clocks, cases, resets, seed, factor):
    width = len(chains)
    longest = max(chain.length for chain in chains)
    shifts = factor * longest + 16
    period = max(clocks.values())
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("  localparam int CHAINS = %d;" % width)
    add("  localparam int SHIFTS = %d;" % shifts)
    add("  localparam realtime PERIOD = %.3fns;" % period)
    add("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain.length) for chain in chains))
    add("  localparam bit INVERTS [CHAINS] = '{%s};" % ", ".join(str(int(chain.inverts)) for chain in chains))
    add("")
    for clock in clocks:
        add("  logic %s = 1'b0;" % clock)
    add("  logic [CHAINS-1:0] scan_in = '0;")
    add("  wire [CHAINS-1:0] scan_out;")
    add("  logic [CHAINS-1:0] sent [SHIFTS];")
    add("  int errors [CHAINS];")
    add("  int unknown [CHAINS];")
    add("  int checked [CHAINS];")
    add("  logic [63:0] state = 64'd%d;" % (seed * 0x9E3779B97F4A7C15 % (1 << 64) or 1))
    add("")
    add("  // Functional inputs are left unknown, so that shifting must not depend on them")
    add("  %s dut (" % module.name)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        bounds = module.ranges.get(port)
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            continue
        elif port in clocks:
            connections.append(".%s(%s)" % (port, port))
        elif port in cases:
            connections.append(".%s(1'b%d)" % (port, cases[port]))
        elif port in resets:
            connections.append(".%s(1'b%d)" % (port, resets[port]))
        elif bounds:
            connections.append(".%s('x)" % port)
        else:
            connections.append(".%s(1'bx)" % port)
    add(",\n".join("    " + text for text in connections))
    add("  );")
    add("")
    add("  // Draw the next shift word")
    add("  function automatic logic [CHAINS-1:0] draw();")
    add("    state ^= state << 13;")
    add("    state ^= state >> 7;")
    add("    state ^= state << 17;")
    add("    return state[CHAINS-1:0];")
    add("  endfunction")
    add("")
    add("  initial begin")
    add("    $display(\"scan shift: %0d chains, %0d shifts, %0.1f ns period\", CHAINS, SHIFTS, PERIOD / 1ns);")
    add("    for (int shift = 0; shift < SHIFTS; shift++) begin")
    add("      #1ns;")
    add("      sent[shift] = draw();")
    add("      scan_in = sent[shift];")
    add("      #(PERIOD / 2 - 1.5ns);")
    add("")
    add("      // Compare each output before the rising edge")
    add("      // A chain of n flops shows the word sent n edges earlier, and")
    add("      // nothing known before its n-th edge.")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        if (shift < LENGTH[chain]) begin")
    add("          if (scan_out[chain] !== 1'bx) begin")
    add("            if (errors[chain] < 3)")
    add("              $display(\"chain %0d: known %b at shift %0d, before its %0d flops are loaded\",")
    add("                       chain, scan_out[chain], shift, LENGTH[chain]);")
    add("            errors[chain]++;")
    add("          end")
    add("        end else begin")
    add("          logic expected;")
    add("          expected = sent[shift - LENGTH[chain]][chain] ^ INVERTS[chain];")
    add("          checked[chain]++;")
    add("          if (scan_out[chain] !== expected) begin")
    add("            if (errors[chain] < 3)")
    add("              $display(\"chain %0d: %b at shift %0d, expected %b\", chain, scan_out[chain], shift, expected);")
    add("            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)")
    add("              unknown[chain]++;")
    add("            errors[chain]++;")
    add("          end")
    add("        end")
    add("      end")
    add("      #0.5ns;")
    for clock in clocks:
        add("      %s = 1'b1;" % clock)
    add("      #(PERIOD / 2);")
    for clock in clocks:
        add("      %s = 1'b0;" % clock)
    add("      if (shift % 1000 == 999)")
    add("        $display(\"scan shift: %0d of %0d shifts\", shift + 1, SHIFTS);")
    add("    end")
    add("")
    add("    // Report each chain")
    add("    begin")
    add("      int failed;")
    add("      failed = 0;")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        $display(\"chain %2d: %5d flops, %s, %5d bits checked, %0d unknown, %0d errors: %s\",")
    add("                 chain, LENGTH[chain], INVERTS[chain] ? \"inverting\" : \"not inverting\", checked[chain],")
    add("                 unknown[chain], errors[chain], errors[chain] == 0 ? \"pass\" : \"FAIL\");")
    add("        if (errors[chain] != 0)")
    add("          failed++;")
    add("      end")
    add("      if (failed == 0) begin")
    add("        $display(\"SCAN PASS\");")
    add("        $finish;")
    add("      end")
    add("      $display(\"SCAN FAIL\");")
    add("      $fatal(1, \"%0d of %0d chains failed\", failed, CHAINS);")
    add("    end")
    add("  end")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return shifts


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist; give the blocks' netlists too")
    parser.add_argument("--sdc", required=True, help="scan shift constraints")
    parser.add_argument("--design", required=True, help="design file with the resets")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--list", help="flop order of each chain to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--factor", type=int, default=2, help="shifts per flop of the longest chain")
    options = parser.parse_args()

    started = time.time()
    try:
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise NetlistError("no module %s in the netlists" % options.top)
        print("scan chains: read %d modules in %.1f s" % (len(modules), time.time() - started))
        traced = {}
        chains, problems = trace_module(options.top, modules, traced)
    except NetlistError as error:
        print("scan chains: FAIL: %s" % error)
        return 1

    # Print the table of chains
    print("%5s %6s %6s %7s %7s %9s %5s %7s  %s" % ("chain", "length", "own", "latches", "buffers", "inverters", "gates",
                                                  "inverts", "blocks"))
    for chain in chains:
        print("%5d %6d %6d %7d %7d %9d %5d %7s  %s" % (
            chain.index, chain.length, chain.own_flops, chain.latches, chain.buffers, chain.inverters, chain.gates,
            "yes" if chain.inverts else "no", " ".join(chain.blocks) or "-"))
    total = sum(chain.length for chain in chains)
    print("scan chains: %d chains, %d flops, longest %d, shortest %d" % (
        len(chains), total, max(chain.length for chain in chains), min(chain.length for chain in chains)))

    if options.list:
        with open(options.list, "w") as handle:
            for chain in chains:
                for position, flop, net in chain.links:
                    handle.write("%d %d %s %s\n" % (chain.index, position, flop, net))

    if problems:
        for problem in problems[:20]:
            print("scan chains: %s" % problem)
        if len(problems) > 20:
            print("scan chains: %d more problems" % (len(problems) - 20))
        print("scan chains: FAIL")
        return 1

    # Write the bench from the shift constraints and the design's resets
    if options.bench:
        clocks, cases = read_sdc(options.sdc)
        with open(options.design) as handle:
            design = json.load(handle)
        resets = {}
        for reset in [design["reset"]] + design.get("more_resets", []):
            resets[reset["port"]] = 1 if reset["active"] == "low" else 0
        module = modules[options.top]
        missing = [port for port in list(clocks) + list(cases) + list(resets) if port not in module.directions]
        if len(set(clocks.values())) > 1:
            print("scan chains: FAIL: the shift clocks differ in period: %s" % clocks)
            return 1
        if not clocks or missing:
            print("scan chains: FAIL: constraints name ports that %s lacks: %s" % (options.top, " ".join(missing) or "no clock"))
            return 1
        shifts = write_bench(options.bench, module, chains, clocks, cases, resets, options.seed, options.factor)
        print("scan chains: wrote %s, %d shifts, held %s" % (
            options.bench, shifts, " ".join("%s=%d" % item for item in list(cases.items()) + list(resets.items()))))
    print("scan chains: pass (%.1f s)" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
