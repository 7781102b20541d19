#!/usr/bin/env python3
"""Check a placed DEF of par against its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

CHAIN_LIMIT = 800
CHAINS = 16
UTILIZATION = 0.46
PLACED_LIMIT = 0.60
ASPECT = 1.5
FROZEN_DIE = (0.0, 0.0, 283.824, 187.920)
TOP_LAYER = 7
CLOCK_PORTS = ("core_clk", "fabric_clk")
RESET_PORTS = ("core_rst_n", "fabric_rst_n")
ORIENTATIONS = {"N": "R0", "FN": "MY"}


def read_lef(paths):
    """Cell sizes and pin directions."""
    sizes = {}
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return sizes, outputs


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        start = text.index(f"\n{name} ")
        return text[start:text.index(f"\nEND {name}", start)]

    components = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    for found in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
        name, net, rest = found.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        position = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        pins[name] = (net, layers, position)
    nets = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.M | re.S):
        name, rest = found.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", section("SPECIALNETS")))
    regions = {}
    groups = {}
    if "\nREGIONS " in text:
        for found in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS"), re.M):
            regions[found.group(1)] = [int(v) / units for v in found.groups()[1:]]
    if "\nGROUPS " in text:
        for found in re.finditer(r"^\s*- (\S+)(.*?)\+ REGION (\S+) ;", section("GROUPS"), re.M | re.S):
            groups[found.group(1)] = (found.group(3), found.group(2).split())
    return die, components, pins, nets, special_layers, regions, groups


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    return int(found.group(1)) if found else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
        f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")

    # Read the layout and the plan
    sizes, outputs = read_lef(lefs)
    die, components, pins, nets, special_layers, regions, groups = read_def(args.def_file)
    plan = open(args.plan).read()

    def plan_value(name):
        if name in ("floorplan_pin_groups", "floorplan_regions"):
            start = plan.index(f"set {name} {{")
            return plan[start:plan.index("\n}\n", start) + 2]
        return re.search(rf"set {name} (\{{.*?\}}|\S+)\n", plan, re.S).group(1)

    def numbers(name):
        return [float(v) for v in plan_value(name).strip("{}").split()]

    core = numbers("floorplan_core")
    halo = float(plan_value("floorplan_halo"))
    print(f"check_floorplan: {len(components)} instances, {len(pins)} pins, {len(nets)} nets")

    # Die, aspect and utilization
    if [round(v, 3) for v in die] != [round(v, 3) for v in numbers("floorplan_die")]:
        fail(f"die {die} is not the planned {numbers('floorplan_die')}")
    if [round(v, 3) for v in die] != list(FROZEN_DIE):
        fail(f"die {die} is not the outline fixed at RTL freeze {list(FROZEN_DIE)}")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > 0.02:
        fail(f"die aspect {width / height:.3f}, planned {ASPECT}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = (float(plan_value("floorplan_cell_area")) + float(plan_value("floorplan_macro_area"))) / core_area
    if abs(planned - UTILIZATION) > 0.005:
        fail(f"synthesized utilization {100 * planned:.1f}%, planned {100 * UTILIZATION:.0f}%")
    placed_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes)
    placed = placed_area / core_area
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, utilization {100 * planned:.1f}% synthesized, "
          f"{100 * placed:.1f}% placed")
    if placed > PLACED_LIMIT:
        fail(f"placed utilization {100 * placed:.1f}% is above {100 * PLACED_LIMIT:.0f}%")

    # Macros and keep-outs
    macros = {n: c for n, c in components.items() if c[0].startswith(("fakeram", "fakeregfile"))}
    if len(macros) != 17:
        fail(f"{len(macros)} macros, expected 17")
    boxes = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        if orient not in ORIENTATIONS:
            fail(f"macro {name} has orientation {orient}")
        w, h = sizes[master]
        boxes.append((name, x - halo, y - halo, x + w + halo, y + h + halo))
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + w > core[2] + 1e-6 or y + h > core[3] + 1e-6:
            fail(f"macro {name} leaves the core")
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if name in macros or x is None or master.startswith("TAPCELL") or master not in sizes:
            continue
        w, h = sizes[master]
        for macro, x1, y1, x2, y2 in boxes:
            if x < x2 - 1e-6 and x + w > x1 + 1e-6 and y < y2 - 1e-6 and y + h > y1 + 1e-6:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies in the halo of {macro}")
                break
    print(f"check_floorplan: {len(macros)} macros, {intruders} cells in their halos")

    # Fenced units
    planned_regions = re.findall(r"\{(\w+) \S+ \S+ \S+ \S+ \{", plan_value("floorplan_regions"))
    for region in planned_regions:
        if region not in groups or not groups[region][1]:
            fail(f"region {region} holds no cells")
    outside = 0
    for group, (region, members) in groups.items():
        x1, y1, x2, y2 = regions[region]
        for member in members:
            master, x, y, orient = components[member]
            w, h = sizes.get(master, (0, 0))
            if x is None or x < x1 - 1e-6 or y < y1 - 1e-6 or x + w > x2 + 1e-6 or y + h > y2 + 1e-6:
                outside += 1
                if outside <= 5:
                    fail(f"cell {member} lies outside its region {region}")
    print(f"check_floorplan: {len(groups)} fenced units, {sum(len(m) for r, m in groups.values())} cells, "
          f"{outside} outside their regions")

    # Pin sides and order
    groups = re.findall(r"\{(left|right|top|bottom) (\S+) (\S+) \{([^}]*)\}\}", plan_value("floorplan_pin_groups"))
    side_of = {}
    for edge, low, high, names in groups:
        for pin in names.split():
            side_of[pin] = edge
    edge_of_position = {}
    for name, (net, layers, position) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if position is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = position
        edge = ("left" if abs(x - die[0]) < 1 else "right" if abs(x - die[2]) < 1
                else "bottom" if abs(y - die[1]) < 1 else "top" if abs(y - die[3]) < 1 else "inside")
        edge_of_position[name] = (edge, x, y)
        if side_of.get(name) != edge:
            fail(f"pin {name} is on the {edge} edge, planned {side_of.get(name)}")
    east = [f"seg{p}_" for p in range(8)] + ["cpl0_", "cpl1_"]
    spans = []
    for prefix in east:
        ys = [y for name, (edge, x, y) in edge_of_position.items() if name.startswith(prefix)]
        spans.append((prefix, min(ys), max(ys)) if ys else (prefix, None, None))
    for (upper, low, _), (lower, _, high) in zip(spans, spans[1:]):
        if low is None or high is None or high >= low:
            fail(f"east pins of {lower} do not lie below those of {upper}")
    print(f"check_floorplan: {len(edge_of_position)} signal pins checked against their edges")

    # Routing layers
    for name, (net, layers, position) in pins.items():
        for layer in layers:
            if layer_number(layer) > TOP_LAYER:
                fail(f"pin {name} on {layer}")
    for layer in special_layers:
        if layer_number(layer) > TOP_LAYER:
            fail(f"supply wiring on {layer}")
    for script in sorted(glob.glob(os.path.join(args.flow, "*.tcl"))):
        text = open(script).read()
        for low, high in re.findall(r"set_routing_layers\b.*?-signal\s+(M\d+)-(M\d+)", text):
            if layer_number(high) > TOP_LAYER:
                fail(f"{script} routes signals up to {high}")
        for layer in re.findall(r"-layer \{?(M\d+)\}?", text) + re.findall(r"-pins \{?(M\d+)\}?", text):
            if layer_number(layer) > TOP_LAYER:
                fail(f"{script} uses {layer}")

    # Index nets by pin
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    port_net = {name: net for name, (net, layers, position) in pins.items()}
    input_ports_of_net = {net: name for name, net in port_net.items() if name in CLOCK_PORTS + RESET_PORTS + ("test_mode",)}

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin in outputs.get(components.get(inst, ("",))[0], ()):
                return inst
        return None

    def source(inst, pin):
        """The port or the cell that drives a pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None:
                return None
            if net in input_ports_of_net:
                return ("port", input_ports_of_net[net])
            inst = driver(net)
            if inst is None:
                return None
            master = components[inst][0]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                pin = "A"
            else:
                return ("inst", inst)
        return None

    # Scan chains
    flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    domain = {}
    for flop in flops:
        found = source(flop, "CLK")
        domain[flop] = found[1] if found and found[0] == "port" else None
        if domain[flop] is None:
            fail(f"flop {flop} has no clock port")
    port_of_net = {net: name for name, net in port_net.items()}

    def downstream(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        readers, ports, pending, visited = [], [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            if net in port_of_net:
                ports.append(port_of_net[net])
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    continue
                if pin == "SI" and inst in flops:
                    readers.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", components[inst][0]):
                    pending.append(net_of.get((inst, "Y")))
                elif pin in ("A", "B") and components[inst][0].startswith("AND2x"):
                    if source(inst, "B" if pin == "A" else "A") == ("port", "test_mode"):
                        pending.append(net_of.get((inst, "Y")))
        return readers, ports

    seen = set()
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        ports = []
        while True:
            successors, ports = downstream(net)
            if not successors:
                break
            if len(successors) != 1:
                fail(f"chain {chain} forks after {len(order)} flops")
                break
            flop = successors[0]
            if flop in seen:
                fail(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = net_of.get((flop, "QN"))
        clocks = {domain.get(flop) for flop in order}
        if not order:
            fail(f"chain {chain} is empty")
            continue
        if len(order) > CHAIN_LIMIT:
            fail(f"chain {chain} has {len(order)} flops, above {CHAIN_LIMIT}")
        if len(clocks) != 1:
            fail(f"chain {chain} mixes {sorted(str(c) for c in clocks)}")
        last = order[-1]
        feeder = source(last, "D")
        if feeder and ((feeder[0] == "port" and feeder[1] in RESET_PORTS)
                       or (feeder[0] == "inst" and feeder[1] in domain and domain[feeder[1]] != domain[last])):
            fail(f"chain {chain} ends on the synchronizer stage {last}")
        if f"scan_out[{chain}]" not in ports:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
        print(f"check_floorplan: chain {chain:2d} {'/'.join(sorted(str(c) for c in clocks))}, {len(order)} flops")
    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} scan flops are on no chain")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: floorplan and scan targets met")


if __name__ == "__main__":
    main()
