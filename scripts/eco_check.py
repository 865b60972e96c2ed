#!/usr/bin/env python3
"""Patched netlist against the patched RTL, by signatures"""

import argparse
import copy
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402
from eco_patch import load_ports  # noqa: E402


class CaseSignatures(eco_netlist.Signatures):
    """Signatures with some registers held at 0 or 1."""

    def __init__(self, library, seed, held, registers):
        super().__init__(library, seed=seed, held=held)
        self.registers = registers

    def variable(self, key):
        name = key[4:] if key.startswith("reg:") else None
        if name in self.registers:
            return self.mask if self.registers[name] else 0
        return super().variable(key)


def sequential_functions(library):
    """Each flop's state variables, next state and clock edge, from the Liberty files."""
    functions = {}
    for path in glob.glob(os.path.join(eco_netlist.PLATFORM, "lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib")):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            cell = library.cells.get(match.group(1))
            if cell is None or cell["kind"] != "flop":
                continue
            ff = re.compile(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}").search(text, match.end())
            if re.search(r"\b(clear|preset)\s*:", ff.group(3)):
                continue
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
            clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
            functions[match.group(1)] = (ff.group(1), ff.group(2), next_state, clocked_on.strip().startswith("!"))
    return functions


def compile_function(text):
    used = set()
    return eval("lambda v, M: " + eco_netlist._expression(text, used))


# Merge the patch into the base netlist

def merge(base, patch, binding, ports, library):
    merged = copy.copy(base)
    merged.instances = {name: dict(pins) for name, pins in base.instances.items()}
    merged.masters = dict(base.masters)
    merged.aliases = list(base.aliases)

    def wire(label):
        return re.sub(r"\W", "_", label)

    bound = {"in_" + wire(label): entry["net"] for label, entry in binding["inputs"].items()}
    bound.update({"in_" + wire(label): entry["net"] for label, entry in binding["clocks"].items()})
    outputs = {"out_" + wire(label): "%sout_%s" % (ports.PREFIX, wire(label)) for label in binding["outputs"]}

    def net_of(net):
        if net in bound:
            return bound[net]
        if net in outputs:
            return outputs[net]
        if net.startswith("1'b"):
            return net
        return "%spatch.%s" % (ports.PREFIX, net)

    for name, pins in patch.instances.items():
        master = patch.masters[name]
        new_name = "%s%s" % (ports.PREFIX, name)
        if library.cells.get(master, {}).get("kind") == "flop":
            register = eco_netlist.register_name(name)
            for local, rtl in ports.REGISTERS.items():
                if register.startswith("u_patch." + local):
                    new_name = rtl + register[len("u_patch." + local):] + "$eco"
                    break
            else:
                raise SystemExit("eco check: register %s has no place in the RTL" % name)
        merged.instances[new_name] = {pin: net_of(net) for pin, net in pins.items()}
        merged.masters[new_name] = master
    merged.aliases += [(net_of(left), net_of(right)) for left, right in patch.aliases]

    for label, entry in binding["outputs"].items():
        instance = merged.instances.get(entry["instance"])
        if instance is None or entry["pin"] not in instance:
            raise SystemExit("eco check: no pin %s/%s to take over" % (entry["instance"], entry["pin"]))
        instance[entry["pin"]] = outputs["out_" + wire(label)]
    return merged


class Evaluation:
    """Next state and clock of every register, and the values at output ports and macro inputs."""

    def __init__(self, netlist, signatures, functions):
        library = signatures.library
        values, sources, drivers, loads, unresolved = signatures.evaluate(netlist)
        if unresolved:
            raise SystemExit("eco check: %d cells have inputs that nothing drives, such as %s"
                             % (len(unresolved), unresolved[0]))
        M = signatures.mask
        self.registers = {}
        self.clocks = {}
        compiled = {}

        def value(net):
            if net is None:
                return 0
            return values[net]

        def clock(net):
            """The clock's root, its inversions and the enable of its clock gates."""
            inverted = False
            enable = M
            for _ in range(1000):
                driver = drivers.get(net)
                if driver is None:
                    return net, inverted, enable
                instance, pin = driver
                master = netlist.masters[instance]
                cell = library.cells.get(master)
                pins = netlist.instances[instance]
                if cell is None:
                    return "macro:" + instance, inverted, enable
                if cell["kind"] == "gate":
                    enable &= value(pins.get("ENA")) | value(pins.get("SE"))
                    net = pins["CLK"]
                elif cell["kind"] == "logic" and len(cell["inputs"]) == 1:
                    function = cell["outputs"][pin] or ""
                    inverted ^= function.strip().startswith("!")
                    net = pins[next(iter(cell["inputs"]))]
                else:
                    return "%s:%s" % (master, instance), inverted, enable
            raise SystemExit("eco check: clock loop at %s" % net)

        for name, master in netlist.masters.items():
            cell = library.cells.get(master)
            if cell is None or cell["kind"] != "flop":
                continue
            if master not in functions:
                raise SystemExit("eco check: no next-state function for %s" % master)
            first, second, next_state, falling = functions[master]
            pins = netlist.instances[name]
            inputs = {pin: value(pins.get(pin)) for pin in cell["inputs"]}
            if master not in compiled:
                text = next(text for text in cell["outputs"].values() if text)
                compiled[master] = (compile_function(next_state), compile_function(text),
                                    text.strip().startswith("!") or "IQN" in text)
            stored, output, inverted = compiled[master]
            stored_next = stored(inputs, M) & M
            output_next = output({first: stored_next, second: M ^ stored_next}, M) & M
            state_next = (M ^ output_next) if inverted else output_next
            root, clock_inverted, enable = clock(pins["CLK"])
            register = eco_netlist.register_name(name)
            state = signatures.variable("reg:" + register)
            state_next = (state_next & enable) | (state & (M ^ enable))
            self.registers.setdefault(register, []).append((name, state_next))
            self.clocks.setdefault(register, set()).add((root, clock_inverted ^ falling))

        self.outputs = {bit: values.get(bit, 0) for bit in netlist.port_bits("output")}
        self.macro_pins = {}
        for name, master in netlist.masters.items():
            if master in library.cells:
                continue
            for pin, net in netlist.instances[name].items():
                if sources.get(net) != ("macro", "%s/%s" % (name, pin)):
                    self.macro_pins["%s/%s" % (name, pin)] = values.get(net, 0)


def compare(netlist, reference, skipped=()):
    """Differences between two evaluations: (what, name, detail)."""
    differences = []
    for register in sorted(set(netlist.registers) | set(reference.registers)):
        if register not in reference.registers:
            differences.append(("register", register, "not in the reference"))
            continue
        if register not in netlist.registers:
            differences.append(("register", register, "missing"))
            continue
        if netlist.clocks[register] != reference.clocks[register]:
            differences.append(("clock", register, "%s against %s" % (sorted(netlist.clocks[register]),
                                                                       sorted(reference.clocks[register]))))
        expected = {value for _, value in reference.registers[register]}
        for instance, value in netlist.registers[register]:
            if value not in expected:
                differences.append(("next state", register, instance))
    for bit in sorted(set(netlist.outputs) & set(reference.outputs)):
        if bit.split("[")[0] in skipped:
            continue
        if netlist.outputs[bit] != reference.outputs[bit]:
            differences.append(("output", bit, ""))
    for pin in sorted(set(netlist.macro_pins) & set(reference.macro_pins)):
        if netlist.macro_pins[pin] != reference.macro_pins[pin]:
            differences.append(("macro pin", pin, ""))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ports", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="the routed base")
    parser.add_argument("--reference", required=True, help="the synthesized patched design")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--skip", action="append", default=["scan_out"],
                        help="output port left out, such as the scan outputs, which the reference leaves open")
    parser.add_argument("--show", type=int, default=20, help="differences to list")
    args = parser.parse_args()

    ports = load_ports(args.ports)
    library = eco_netlist.Library()
    functions = sequential_functions(library)
    binding = json.load(open(args.binding))

    # Read and merge
    print("eco check: reading %s" % args.netlist, flush=True)
    base = eco_netlist.Netlist(args.netlist, ports.TOP)
    patch = eco_netlist.Netlist(args.patch, "eco_wrapper")
    merged = merge(base, patch, binding, ports, library)
    print("eco check: reading %s" % args.reference, flush=True)
    reference = eco_netlist.Netlist(args.reference, ports.TOP)
    print("eco check: %d patch cells merged into %d, %d pins taken over"
          % (len(patch.instances), len(base.instances), len(binding["outputs"])), flush=True)

    # Evaluate on random states, then on each case
    cases = [("random", {})] + [("case %d" % index, case) for index, case in enumerate(getattr(ports, "CASES", []), 1)]
    total = 0
    for seed in range(1, args.seeds + 1):
        for label, case in cases:
            signatures = CaseSignatures(library, seed, ports.HELD, case)
            expected = Evaluation(reference, signatures, functions)
            result = Evaluation(merged, signatures, functions)
            differences = compare(result, expected, args.skip)
            line = "eco check: seed %d, %s: %d registers, %d outputs, %d macro pins, %d differences" % (
                seed, label, len(result.registers), len(result.outputs), len(result.macro_pins), len(differences))
            if seed == 1:
                unpatched = compare(Evaluation(base, signatures, functions), expected, args.skip)
                line += " (%d without the patch)" % len(unpatched)
                if not unpatched and not case:
                    print(line)
                    raise SystemExit("eco check: the base alone matches the reference, so the check sees nothing")
            print(line, flush=True)
            for what, name, detail in differences[:args.show]:
                print("  %s %s %s" % (what, name, detail))
            total += len(differences)
    print("eco check: %s, %d differences" % ("PASS" if total == 0 else "FAIL", total))
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
