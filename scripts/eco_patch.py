#!/usr/bin/env python3
"""Bind an ECO patch to a routed netlist, and turn its gates into layout edits"""

import argparse
import glob
import importlib.util
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402


def load_ports(path):
    spec = importlib.util.spec_from_file_location("eco_ports", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_sizes(paths):
    """Cell sizes from LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, masters=None):
    """Instance origins from a DEF's COMPONENTS, in database units."""
    places = {}
    in_components = False
    pending = ""
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if not in_components:
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
                if masters is not None:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            pending = ""
    return places


def indexed(name, bit):
    """A register's name for one bit of a port: from a list, a pattern with %d, or a single name."""
    if isinstance(name, (list, tuple)):
        return name[bit]
    return name % bit if "%" in name else name


def bit_name(port, width, bit):
    return port if width == 1 else "%s[%d]" % (port, bit)


def bind(args):
    ports = load_ports(args.ports)
    library = eco_netlist.Library()
    netlist = eco_netlist.Netlist(args.netlist, ports.TOP)
    signatures = eco_netlist.Signatures(library, held=ports.HELD)
    values, sources, drivers, loads, unresolved = signatures.evaluate(netlist)
    if unresolved:
        raise SystemExit("eco bind: %d cells have inputs that nothing drives" % len(unresolved))
    places = read_places(args.defin)
    mask = signatures.mask
    print("eco bind: %d instances, %d nets evaluated" % (len(netlist.instances), len(values)))

    # Registers by their RTL name
    registers = {}
    for name in netlist.instances:
        cell = library.cells.get(netlist.masters[name])
        if cell is not None and cell["kind"] == "flop":
            registers[eco_netlist.register_name(name)] = name

    def register(rtl):
        if rtl not in registers:
            raise SystemExit("eco bind: no register %s in the netlist" % rtl)
        return registers[rtl]

    def state(rtl):
        register(rtl)
        return signatures.variable("reg:" + rtl)

    # Nets by value, for the signals that only a signature can find
    by_value = {}
    for net, value in values.items():
        if net.startswith("1'b") or net not in drivers:
            continue
        by_value.setdefault(value, []).append(net)

    def centre(names):
        points = [places[register(rtl)] for rtl in names if register(rtl) in places]
        return (sum(point[0] for point in points) / len(points),
                sum(point[1] for point in points) / len(points))

    # A port can have an anchor of its own, for a patch in two places
    anchor = centre(ports.ANCHOR)
    port_anchors = {port: centre(names) for port, names in getattr(ports, "ANCHORS", {}).items()}

    def find(value, label, near=anchor, allowed=None):
        def distance(net):
            driver = drivers.get(net)
            place = places.get(driver[0]) if driver else None
            if place is None:
                return float("inf")
            return abs(place[0] - near[0]) + abs(place[1] - near[1])

        positive = sorted((net for net in by_value.get(value, []) if allowed is None or net in allowed), key=distance)
        negative = sorted((net for net in by_value.get(mask ^ value, []) if allowed is None or net in allowed), key=distance)
        ones = bin(value).count("1")
        if min(ones, mask.bit_length() - ones) < 64:
            print("eco bind: %s has a weak signature (%d of %d ones)" % (label, ones, mask.bit_length()))
        if positive and (not negative or distance(positive[0]) <= distance(negative[0]) * 1.5):
            return positive[0], False, len(positive) + len(negative)
        if negative:
            return negative[0], True, len(positive) + len(negative)
        raise SystemExit("eco bind: the netlist holds no net for %s" % label)

    # Nets that carry a register's state: its outputs, and the buffers and
    # inverters after them. A signature alone can match a net of other logic
    # that is rarely different, such as a reset ANDed with a decode.
    def tree(rtl):
        instance = register(rtl)
        cell = library.cells[netlist.masters[instance]]
        pending = [net for pin, net in netlist.instances[instance].items() if pin in cell["outputs"]]
        found = set(pending)
        while pending:
            for load, _ in loads.get(pending.pop(), []):
                cell = library.cells.get(netlist.masters[load])
                if cell is None or cell["kind"] != "logic" or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
                    continue
                net = netlist.instances[load].get(next(iter(cell["outputs"])))
                if net is not None and net not in found:
                    found.add(net)
                    pending.append(net)
        return found

    binding = {"inputs": {}, "outputs": {}, "clocks": {}}
    for port, width, kind, source in ports.INPUTS:
        if kind == "function":
            references = source(state, mask)
        for bit in range(width):
            label = bit_name(port, width, bit)
            if kind == "clock":
                net = netlist.instances[register(source)]["CLK"]
                binding["clocks"][label] = {"net": net, "period": ports.PERIODS.get(label, args.period)}
                continue
            near = port_anchors.get(port, anchor)
            if kind in ("register", "complement"):
                rtl = indexed(source, bit)
                value = state(rtl) if kind == "register" else mask ^ state(rtl)
                net, inverted, count = find(value, label, near)
            elif kind == "buffered":
                rtl = indexed(source, bit)
                net, inverted, count = find(state(rtl), label, near, tree(rtl))
            elif kind == "function":
                net, inverted, count = find(references[bit], label, near)
            elif kind == "pin":
                rtl, pin = source
                net = netlist.instances[register(indexed(rtl, bit))][pin]
                inverted, count = False, 1
            binding["inputs"][label] = {"net": net, "inverted": inverted, "candidates": count}
    for port, width, (rtl, pin) in ports.OUTPUTS:
        for bit in range(width):
            binding["outputs"][bit_name(port, width, bit)] = {"instance": register(indexed(rtl, bit)), "pin": pin}
    binding["chains"] = []
    for prefixes, before in ports.CHAINS:
        instance = register(before)
        binding["chains"].append({"registers": prefixes, "before": instance,
                                  "scan_enable": netlist.instances[instance]["SE"]})
    binding["anchor"] = anchor

    inverted = sum(1 for entry in binding["inputs"].values() if entry["inverted"])
    print("eco bind: %d inputs bound, %d through their complement" % (len(binding["inputs"]), inverted))

    # Wrapper with one port a bit, in the polarity that the netlist holds
    os.makedirs(args.out, exist_ok=True)
    lines = ["// Generated by scripts/eco_patch.py bind from %s; do not edit" % os.path.basename(args.ports),
             "module eco_wrapper ("]
    declarations = []
    widths = {port: width for port, width, _, _ in ports.INPUTS}
    widths.update({port: width for port, width, _ in ports.OUTPUTS})
    for port, width, kind, _ in ports.INPUTS:
        for bit in range(width):
            declarations.append("  input  logic in_%s" % re.sub(r"\W", "_", bit_name(port, width, bit)))
    for port, width, _ in ports.OUTPUTS:
        for bit in range(width):
            declarations.append("  output logic out_%s" % re.sub(r"\W", "_", bit_name(port, width, bit)))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  %s u_patch (" % ports.PATCH)
    connections = []
    for port, width, kind, _ in ports.INPUTS:
        bits = []
        for bit in reversed(range(width)):
            label = bit_name(port, width, bit)
            wire = "in_" + re.sub(r"\W", "_", label)
            entry = binding["inputs"].get(label)
            bits.append("~" + wire if entry and entry["inverted"] else wire)
        connections.append("    .%s({%s})" % (port, ", ".join(bits)))
    for port, width, _ in ports.OUTPUTS:
        bits = ["out_" + re.sub(r"\W", "_", bit_name(port, width, bit)) for bit in reversed(range(width))]
        connections.append("    .%s({%s})" % (port, ", ".join(bits)))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(os.path.join(args.out, "wrapper.sv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Constraints: late inputs where the frozen logic ends late
    sdc = ["# Generated by scripts/eco_patch.py bind; do not edit",
           ]
    for label, entry in binding["clocks"].items():
        sdc.append("create_clock -name %s -period %s [get_ports in_%s]" % (label, entry["period"], label))
    for port, width, kind, _ in ports.INPUTS:
        if kind == "clock":
            continue
        arrival = ports.ARRIVAL.get(port, 100)
        sdc.append("set_input_delay %d -clock %s [get_ports {in_%s*}]" % (arrival, ports.PORT_CLOCKS.get(port, "clk"), port))
    for port, width, _ in ports.OUTPUTS:
        sdc.append("set_output_delay %d -clock %s [get_ports {out_%s*}]" % (args.output_budget, ports.PORT_CLOCKS.get(port, "clk"), port))
    if len(binding["clocks"]) > 1:
        sdc.append("set_clock_groups -asynchronous %s" % " ".join("-group %s" % label for label in binding["clocks"]))
    with open(os.path.join(args.out, "wrapper.sdc"), "w") as stream:
        stream.write("\n".join(sdc) + "\n")
    with open(os.path.join(args.out, "binding.json"), "w") as stream:
        json.dump(binding, stream, indent=1)
    print("eco bind: wrote %s" % args.out)


def apply(args):
    ports = load_ports(args.ports)
    library = eco_netlist.Library()
    binding = json.load(open(args.binding))
    patch = eco_netlist.Netlist(args.patch, "eco_wrapper")
    places = read_places(args.defin)
    base = eco_netlist.Netlist(args.netlist, ports.TOP)

    # Wrapper ports to the routed netlist's nets
    port_nets = {}
    for label, entry in binding["inputs"].items():
        port_nets["in_" + re.sub(r"\W", "_", label)] = entry["net"]
    for label, entry in binding["clocks"].items():
        port_nets["in_" + re.sub(r"\W", "_", label)] = entry["net"]
    outputs = {"out_" + re.sub(r"\W", "_", label): entry for label, entry in binding["outputs"].items()}
    for left, right in patch.aliases:
        if left in outputs and right in port_nets:
            raise SystemExit("eco apply: output %s is a plain copy of an input" % left)

    # Cells, with new names, and nets
    new_nets = {}

    def net_of(net):
        if net in port_nets:
            return port_nets[net]
        if net.startswith("1'b"):
            raise SystemExit("eco apply: constant %s in the patch" % net)
        if net not in new_nets:
            new_nets[net] = "%sn%d" % (ports.PREFIX, len(new_nets))
        return new_nets[net]

    cells = []
    flops = []
    for index, name in enumerate(sorted(patch.instances)):
        master = patch.masters[name]
        cell = library.cells.get(master)
        if cell is None:
            raise SystemExit("eco apply: %s is no standard cell" % master)
        pins = {pin: net_of(net) for pin, net in patch.instances[name].items()}
        if cell["kind"] == "flop":
            register = name.split("$")[0]
            for local, rtl in ports.REGISTERS.items():
                if register.startswith("u_patch." + local):
                    register = rtl + register[len("u_patch." + local):]
                    break
            else:
                raise SystemExit("eco apply: register %s has no place in the RTL" % name)
            new_name = register + "$" + name.split("$", 1)[1] if "$" in name else register
            flops.append(new_name)
        elif cell["kind"] != "logic":
            raise SystemExit("eco apply: %s of kind %s in the patch" % (master, cell["kind"]))
        else:
            new_name = "%s%d" % (ports.PREFIX, index)
        cells.append({"name": new_name, "master": master, "pins": pins})

    # Pins that the outputs take over
    takeovers = []
    for port, entry in outputs.items():
        if port not in port_nets and port not in new_nets:
            raise SystemExit("eco apply: output %s is not driven in the patch" % port)
        takeovers.append({"instance": entry["instance"], "pin": entry["pin"], "net": new_nets[port]})

    # First places: the mean of the placed cells that each one meets
    net_points = {}
    for name, pins in base.instances.items():
        if name not in places:
            continue
        for net in pins.values():
            net_points.setdefault(net, []).append(places[name])
    for entry in takeovers:
        net_points.setdefault(entry["net"], []).append(places[entry["instance"]])
    anchor = tuple(binding["anchor"])
    skipped = {entry["net"] for entry in binding["clocks"].values()}
    skipped |= {chain["scan_enable"] for chain in binding["chains"]}
    cells_on_net = {}
    for cell in cells:
        for net in cell["pins"].values():
            cells_on_net.setdefault(net, []).append(cell["name"])
    located = {}
    for sweep in range(20):
        for cell in cells:
            points = []
            for net in cell["pins"].values():
                if net in skipped:
                    continue
                points += net_points.get(net, [])[:8]
                points += [located[other] for other in cells_on_net[net] if other != cell["name"] and other in located]
            if not points:
                points = [anchor]
            located[cell["name"]] = (sum(point[0] for point in points) / len(points),
                                     sum(point[1] for point in points) / len(points))

    # Spread the cells into bins that keep room for the router
    # The patch's logic sits where the scheduler is densest, and new cells
    # packed into the last free sites there left the router thousands of
    # markers. Each cell goes to the nearest bin below the density bar.
    lefs = glob.glob(os.path.join(eco_netlist.PLATFORM, "lef", "*.lef"))
    sizes = read_sizes(lefs + list(args.lef or []))
    masters = {}
    read_places(args.defin, masters)
    size = args.bin * 1000
    used = {}
    for name, master in masters.items():
        if master.startswith(("FILLER", "DECAP")) or master not in sizes or name not in places:
            continue
        width, height = sizes[master]
        x, y = places[name]
        if width * height > args.bin * args.bin:
            for bin_x in range(int(x // size), int((x + width * 1000) // size) + 1):
                for bin_y in range(int(y // size), int((y + height * 1000) // size) + 1):
                    used[bin_x, bin_y] = args.bin * args.bin
            continue
        key = (int(x // size), int(y // size))
        used[key] = used.get(key, 0.0) + width * height
    limit = args.density * args.bin * args.bin
    spread = 0.0
    for cell in cells:
        x, y = located[cell["name"]]
        width, height = sizes[cell["master"]]
        home = (int(x // size), int(y // size))
        best = None
        for radius in range(0, 12):
            for bin_x in range(home[0] - radius, home[0] + radius + 1):
                for bin_y in range(home[1] - radius, home[1] + radius + 1):
                    if max(abs(bin_x - home[0]), abs(bin_y - home[1])) != radius or bin_x < 0 or bin_y < 0:
                        continue
                    if used.get((bin_x, bin_y), 0.0) + width * height > limit:
                        continue
                    centre = ((bin_x + 0.5) * size, (bin_y + 0.5) * size)
                    cost = abs(centre[0] - x) + abs(centre[1] - y)
                    if best is None or cost < best[0]:
                        best = (cost, bin_x, bin_y)
            if best is not None:
                break
        if best is None:
            raise SystemExit("eco apply: no bin with room near %s" % cell["name"])
        _, bin_x, bin_y = best
        used[bin_x, bin_y] = used.get((bin_x, bin_y), 0.0) + width * height
        if (bin_x, bin_y) != home:
            x = min(max(x, bin_x * size), (bin_x + 1) * size - width * 1000)
            y = min(max(y, bin_y * size), (bin_y + 1) * size - height * 1000)
            spread += best[0] / 1000.0
        cell["place"] = [int(x), int(y)]
    print("eco apply: cells spread %.1f um on average to keep bins of %.1f um under %.0f%%"
          % (spread / max(1, len(cells)), args.bin, 100 * args.density))

    # Layout edits, as Tcl data
    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py apply; do not edit\n")
        stream.write("set eco_prefix %s\n" % ports.PREFIX)
        stream.write("set eco_chains {\n")
        for chain in binding["chains"]:
            members = [name for name in flops if any(name.startswith(prefix) for prefix in chain["registers"])]
            stream.write("  {{%s} {%s} {%s}}\n" % (chain["before"], chain["scan_enable"], " ".join("{%s}" % name for name in members)))
        stream.write("}\n")
        stream.write("set eco_cells {\n")
        for cell in cells:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(cell["pins"].items()))
            stream.write("  {{%s} %s %d %d {%s}}\n" % (cell["name"], cell["master"], cell["place"][0], cell["place"][1], pins))
        stream.write("}\n")
        stream.write("set eco_takeovers {\n")
        for entry in takeovers:
            stream.write("  {{%s} %s {%s}}\n" % (entry["instance"], entry["pin"], entry["net"]))
        stream.write("}\n")
        stream.write("set eco_flops {%s}\n" % " ".join("{%s}" % name for name in flops))
    print("eco apply: %d cells (%d flops), %d new nets, %d pins taken over; wrote %s"
          % (len(cells), len(flops), len(new_nets), len(takeovers), args.out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("bind")
    step.add_argument("--ports", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="defin", required=True)
    step.add_argument("--period", default="952")
    step.add_argument("--output-budget", type=int, default=150)
    step.add_argument("--out", required=True)
    step = commands.add_parser("apply")
    step.add_argument("--ports", required=True)
    step.add_argument("--binding", required=True)
    step.add_argument("--patch", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="defin", required=True)
    step.add_argument("--lef", action="append", help="LEF of a macro beside the kit's")
    step.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    step.add_argument("--density", type=float, default=0.7, help="highest cell density of a bin after the patch")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"bind": bind, "apply": apply}[args.command](args)


if __name__ == "__main__":
    main()
