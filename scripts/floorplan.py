#!/usr/bin/env python3
"""Floorplan of par, derived from the synthesized netlist."""

import argparse
import math
import re
import sys

UTILIZATION = 0.46
ASPECT = 1.5

# Grids in um: the core origin and height sit on 2.16 um, which is a whole number of rows
# (0.27) and of M4 tracks (0.048), so that macros flush with the core edges keep their pins on track.
ROW = 0.27
GRID_Y = 2.16
GRID_X = 0.432
MARGIN = 2.16

# Macro arrangement, with the channel widths that the wires through each mouth need
WINDOW = "fakeram_256x128"
TABLE = "fakeram_256x64"
COUNTER = "fakeregfile_128x64"
WINDOW_CHANNEL = 14.0
TABLE_CHANNEL = 8.0
SINGLE_CHANNEL = 6.0
COUNTER_CHANNEL = 10.0
PAIR_GAP = 2.0
HALO = 1.08
MOUTH_DEPTH = 6.48

# West column for the AHB slave, the crossing, the descriptor skid and the release queue, and east
# strip for the crossbar's broadcast lane wires. The pairs of banks spread over the width between.
WEST_COLUMN = 24.0
EAST_STRIP = 20.0
EAST_DENSITY = 50

# Outline fixed at RTL freeze, from that netlist at 46% utilization and 1.5 to 1
DIE_WIDTH = 283.824
DIE_HEIGHT = 187.920

# M3 and M5 track period and the phase that the counter register files' pin stubs keep on it.
# Off this phase, the router left corner and end-of-line spacing faults between the pin patches
# and the ends of the macro's M4 supply bars.
TRACK = 0.144
PIN_DEPTH = 0.024
PIN_PHASE = {"MY": 0.112, "R0": 0.120}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def netlist_cells(path):
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    counts = {}
    ports = []
    port = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z0-9_]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            found = port.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports.append(name)
                else:
                    for bit in range(int(high), int(low) - 1, -1):
                        ports.append(f"{name}[{bit}]")
                continue
            found = cell.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts, ports


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(x) for x in item) + "}" if isinstance(item, (list, tuple)) else str(item)
                          for item in items) + "}"


def pin_phase(left, width, orientation):
    """Move a macro east by less than a track so that its pin stubs sit at their phase."""
    pin = left + width - PIN_DEPTH if orientation == "MY" else left
    shift = (PIN_PHASE[orientation] - pin) % TRACK
    return left + shift


def fmt(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--counter-backs", action="store_true",
                        help="turn each pair of counter macros back to back, with their pins facing outward")
    parser.add_argument("--west-gap", action="store_true",
                        help="leave a gap between the west column and the first pair of window banks")
    parser.add_argument("--middle-gap", type=float, default=0.0,
                        help="width in um of the gap between the second and third pairs of window banks")
    parser.add_argument("--descriptor-width", type=float, default=0.0,
                        help="width in um of the descriptor skid's region at the west edge of the core")
    parser.add_argument("--top-street", type=float, default=0.0,
                        help="rows in um left free between the window banks and the north edge of the core")
    parser.add_argument("--pair-fences", action="store_true",
                        help="fence each pair of window banks' registers over the whole pair and half of each gap beside it")
    args = parser.parse_args()

    # Measure the netlist
    sizes = lef_sizes(args.lef)
    counts, ports = netlist_cells(args.netlist)
    missing = [name for name in counts if name not in sizes]
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(sorted(missing))}")
    macro_names = (WINDOW, TABLE, COUNTER)
    macro_area = sum(counts.get(m, 0) * sizes[m][0] * sizes[m][1] for m in macro_names)
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m not in macro_names)
    expected = {WINDOW: 8, TABLE: 5, COUNTER: 4}
    for name, number in expected.items():
        if counts.get(name, 0) != number:
            sys.exit(f"floorplan: {counts.get(name, 0)} instances of {name}, expected {number}")
    print(f"floorplan: {sum(counts.values())} cells, standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

    # Size the die
    core_area = (cell_area + macro_area) / UTILIZATION
    die_height = (2 * MARGIN * (ASPECT + 1) + math.sqrt((2 * MARGIN * (ASPECT + 1)) ** 2
                  - 4 * ASPECT * (4 * MARGIN * MARGIN - core_area))) / (2 * ASPECT)
    core_height = round((die_height - 2 * MARGIN) / GRID_Y) * GRID_Y
    core_width = round((core_area / core_height) / GRID_X) * GRID_X
    print(f"floorplan: this netlist gives die {core_width + 2 * MARGIN:.3f} x {core_height + 2 * MARGIN:.3f} um")

    # Keep the outline of the RTL freeze
    die = (0.0, 0.0, DIE_WIDTH, DIE_HEIGHT)
    core = (MARGIN, MARGIN, DIE_WIDTH - MARGIN, DIE_HEIGHT - MARGIN)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")

    # Split the core into the west column, the north row and the east strip
    window_w, window_h = sizes[WINDOW]
    table_w, table_h = sizes[TABLE]
    counter_w, counter_h = sizes[COUNTER]
    window_channel = snap_up(WINDOW_CHANNEL, GRID_X)
    pair_width = 2 * window_w + window_channel
    east_edge = snap_down(core[2] - EAST_STRIP, GRID_X)
    west_edge = snap_up(core[0] + WEST_COLUMN, GRID_X)
    # With --west-gap the first pair stands off the west column by a gap as wide as those between
    # the pairs, so that the first channel's logic has room on both sides of its pair.
    gaps = 4 if args.west_gap else 3
    pair_gap = snap_down((east_edge - west_edge - 4 * pair_width) / gaps, GRID_X)
    # With --middle-gap the gap between the second and third pairs takes that width, and the two
    # outer gaps share the rest: the first and last pairs have a gap on one side only, and their
    # channels' logic stood in it (r56).
    gap_widths = [pair_gap] * 3
    if args.middle_gap and not args.west_gap:
        middle = snap_down(args.middle_gap, GRID_X)
        outer = snap_down((east_edge - west_edge - 4 * pair_width - middle) / 2, GRID_X)
        gap_widths = [outer, middle, outer]
    if min(gap_widths) < PAIR_GAP:
        sys.exit(f"floorplan: the pairs of banks leave {min(gap_widths):.1f} um between them, less than {PAIR_GAP} um")

    # Place window banks in mirrored pairs along the north edge
    # With --top-street the banks stand that far below the core's north edge. Over a bank M6 is the
    # only horizontal layer, and the wires between the west column's top and the logic east of bank
    # 1 overflowed the top gcell row there (r50); the street gives them M2, M4 and M6 over the
    # whole width. It keeps to the 2.16 um grid, so the banks' pins stay on track.
    street = snap_up(args.top_street, GRID_Y) if args.top_street > 0 else 0.0
    window_y = core[3] - window_h - street
    window = []
    channels = []
    for pair in range(4):
        left = west_edge + (pair_gap if args.west_gap else 0.0) + pair * pair_width + sum(gap_widths[:pair])
        right = left + window_w + window_channel
        window.append((fmt(left), fmt(window_y), "MY"))
        window.append((fmt(right), fmt(window_y), "R0"))
        channels.append((left + window_w, right, window_y))

    # Place context and weight macros along the south edge at the west: two pairs and a single
    south_y = core[1]
    table = []
    south_channels = []
    left = west_edge
    for first, second in ((0, 1), (2, 3), (4, None)):
        channel = snap_up(TABLE_CHANNEL if second is not None else SINGLE_CHANNEL, GRID_X)
        table.append((fmt(left), fmt(south_y), "MY"))
        south_channels.append((left + table_w, left + table_w + channel, south_y + table_h))
        left += table_w + channel
        if second is not None:
            table.append((fmt(left), fmt(south_y), "R0"))
            left += table_w + pair_gap
    table_end = left

    # Place counter macros in two pairs along the south edge at the east, beside the completion pins
    # With --counter-backs the two macros of a pair stand back to back with their pins outward, so
    # that the logic of the first counter bank, which stood on both sides of counter 0 and crossed it
    # on M6, its only horizontal layer (r48), faces its pins from the open rows west of it. The soft
    # blockage over the space between the pair stays as it was.
    counter_channel = snap_up(COUNTER_CHANNEL, GRID_X)
    counter_start = east_edge - (4 * counter_w + 2 * counter_channel + pair_gap)
    if counter_start < table_end:
        sys.exit("floorplan: the south macros overlap")
    counters = []
    left = counter_start
    for pair in range(2):
        orient = ("R0", "MY") if args.counter_backs else ("MY", "R0")
        first = pin_phase(left, counter_w, orient[0])
        counters.append((fmt(first), fmt(south_y), orient[0]))
        left += counter_w + counter_channel
        second = pin_phase(left, counter_w, orient[1])
        counters.append((fmt(second), fmt(south_y), orient[1]))
        south_channels.append((first + counter_w, second, south_y + counter_h))
        left += counter_w + pair_gap

    # Keep the channel mouths clear
    mouths = []
    for left, right, y in channels:
        mouths.append((fmt(left), fmt(y - MOUTH_DEPTH), fmt(right), fmt(y)))
    for left, right, y in south_channels:
        mouths.append((fmt(left), fmt(y), fmt(right), fmt(y + MOUTH_DEPTH)))
    if street > 0:
        # The street is for wires: a soft blockage keeps the placer out of it, while repair may
        # still put buffers there.
        mouths.append((fmt(west_edge), fmt(window_y + window_h), fmt(east_edge), fmt(core[3])))
    strip = (fmt(east_edge), fmt(core[1]), fmt(core[2]), fmt(core[3]))

    # Fence the units that the plan puts beside their pins or macros
    # Each region lists the instance name prefixes of the units that must lie inside it.
    regions = []
    west = (core[0], west_edge - HALO)
    regions.append(("west_ahb", west[0], snap_down(0.80 * die[3], ROW), west[1], core[3],
                    ["u_ahb_slave.", "u_config_cdc.", "u_fabric_reset.", "u_fabric_reset_core.", "u_core_reset_fabric."]))
    # With --descriptor-width the descriptor skid's region keeps to that width at the west edge, by
    # its pins, and leaves the rest of the west column beside bank 0 to other logic: the skid filled
    # about 6% of the full width (r50), and the first pair's logic had room only east of bank 1.
    descriptor_east = west[1]
    if args.descriptor_width:
        descriptor_east = min(west[1], snap_up(core[0] + args.descriptor_width, GRID_X))
    regions.append(("west_descriptor", west[0], snap_down(0.35 * die[3], ROW), descriptor_east, snap_down(0.80 * die[3], ROW),
                    ["u_front.u_skid."]))
    regions.append(("west_release", west[0], core[1], west[1], snap_down(0.35 * die[3], ROW),
                    ["u_flow_counters.u_release_queue."]))
    # With --pair-fences a pair's region reaches from the middle of the gap on one side of the pair
    # to the middle of the gap on the other (from the west column's edge for the first pair and to
    # the east strip for the last), over the banks. The bank row then holds only the banks' own
    # registers and the buffers that join them, and the gates between them and the rest of the
    # design stand below the bank row, reaching the channels through their mouths, as the channel
    # widths above assume. In r67 the first pair's gates stood in the gap east of bank 1, and their
    # wires to the channel crossed the bank on M6, its only horizontal layer.
    spans = [(left - window_w, right + window_w) for left, right, _ in channels]
    for pair, (left, right, y) in enumerate(channels):
        x1, x2 = left + HALO, right - HALO
        if args.pair_fences:
            x1 = west_edge if pair == 0 else snap_down((spans[pair - 1][1] + spans[pair][0]) / 2, GRID_X)
            x2 = east_edge if pair == len(channels) - 1 else snap_down((spans[pair][1] + spans[pair + 1][0]) / 2, GRID_X)
        regions.append((f"window_channel{pair}", x1, y, x2, core[3],
                        [f"u_front.g_bank[{2 * pair}].u_bank.", f"u_front.g_bank[{2 * pair + 1}].u_bank."]))

    # Assign pins to edges and spans, in um from the low end of the edge
    groups = []
    die_w, die_h = die[2], die[3]

    def add(edge, low, high, names):
        names = [n for n in names if n in ports]
        length = die_w if edge in ("top", "bottom") else die_h
        if names:
            groups.append((edge, low * length, high * length, names))

    def bus(name, width):
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]

    add("left", 0.35, 0.80, ["desc_valid", "desc_ready"] + bus("desc_data", 128))
    add("left", 0.10, 0.30, ["rel_valid"] + bus("rel_data", 32))
    east = []
    for port in range(8):
        east.append([f"seg{port}_valid", f"seg{port}_ready"] + bus(f"seg{port}_data", 128))
    for port in range(2):
        east.append([f"cpl{port}_valid", f"cpl{port}_ready"] + bus(f"cpl{port}_data", 32))
    total = sum(len(names) for names in east)
    top, bottom = 0.98, 0.02
    cursor = top
    for names in east:
        share = (top - bottom) * len(names) / total
        # The right edge is filled from south to north, so each group is listed in reverse.
        add("right", cursor - share, cursor, list(reversed(names)))
        cursor -= share
    # The AHB pins, the fabric clock and the fabric reset stand over the west column, so that the
    # slave's output gates and port buffers sit beside their pins and the fabric tree stays in the
    # column, which holds every fabric register. The fabric reset reaches ahb_hreadyout through one gate.
    ahb = (["fabric_clk", "fabric_rst_n", "ahb_hsel", "ahb_htrans[1]", "ahb_htrans[0]", "ahb_hwrite", "ahb_hsize[2]",
            "ahb_hsize[1]", "ahb_hsize[0]", "ahb_hready", "ahb_hreadyout", "ahb_hresp"]
           + bus("ahb_haddr", 16) + bus("ahb_hwdata", 32) + bus("ahb_hrdata", 32))
    add("top", 0.01, (west_edge - HALO) / die_w, ahb)
    # The core clock and reset drop into the gap between the second and third pair of banks.
    clock_x = west_edge + 2 * pair_width + 1.5 * pair_gap
    clock_span = 3.0
    add("top", (clock_x - clock_span) / die_w, (clock_x + clock_span) / die_w,
        ["core_clk", "core_rst_n"])
    add("bottom", (table_end + 2) / die_w, (counter_start - 2) / die_w,
        ["scan_en", "test_mode"] + [f"scan_{kind}[{chain}]" for chain in range(16) for kind in ("in", "out")])
    placed = {name for group in groups for name in group[3]}
    unplaced = [name for name in ports if name not in placed]
    if unplaced:
        sys.exit(f"floorplan: no edge for {', '.join(unplaced[:8])}")

    # Write the plan
    with open(args.output, "w") as plan:
        plan.write("# Generated by scripts/floorplan.py from the synthesized netlist. Do not edit.\n")
        plan.write(f"set floorplan_cell_area {cell_area:.3f}\n")
        plan.write(f"set floorplan_macro_area {macro_area:.3f}\n")
        plan.write(f"set floorplan_die {{{' '.join(fmt(v) for v in die)}}}\n")
        plan.write(f"set floorplan_core {{{' '.join(fmt(v) for v in core)}}}\n")
        plan.write(f"set floorplan_halo {HALO}\n")
        plan.write(f"set floorplan_window_slots {tcl_list(window)}\n")
        plan.write(f"set floorplan_table_slots {tcl_list(table)}\n")
        plan.write(f"set floorplan_counter_slots {tcl_list(counters)}\n")
        plan.write(f"set floorplan_mouths {tcl_list(mouths)}\n")
        plan.write(f"set floorplan_strip {{{' '.join(strip)}}}\n")
        plan.write(f"set floorplan_strip_density {EAST_DENSITY}\n")
        plan.write("set floorplan_regions {\n")
        for name, x1, y1, x2, y2, prefixes in regions:
            plan.write(f"  {{{name} {fmt(x1)} {fmt(y1)} {fmt(x2)} {fmt(y2)} {{{' '.join(prefixes)}}}}}\n")
        plan.write("}\n")
        plan.write("set floorplan_pin_groups {\n")
        for edge, low, high, names in groups:
            plan.write(f"  {{{edge} {low:.3f} {high:.3f} {{{' '.join(names)}}}}}\n")
        plan.write("}\n")


if __name__ == "__main__":
    main()
