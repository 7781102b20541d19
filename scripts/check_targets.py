#!/usr/bin/env python3
"""Hold a layout of par to the SLVT and scan chain targets, and report its utilization."""

import argparse
import glob
import os
import re
import sys

from scan_chains import Netlist, trace

SLVT_LIMIT = 0.35
CHAIN_LIMIT = 800
MACRO = re.compile(r"(fakeram|fakeregfile)")
TAP = re.compile(r"TAPCELL")
PHYSICAL = re.compile(r"(FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_sizes(paths):
    """Areas of the masters and heights of the sites."""
    sizes, heights = {}, {}
    for path in paths:
        master = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = float(words[1]) * float(words[3])
                elif words[0] == "SIZE" and site:
                    heights[site] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] in (master, site):
                    master = site = None
    return sizes, heights


def read_def(path):
    """Masters of the components, and the rows' outline in microns."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    masters = re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    rows = [(site, int(x) / units, int(y) / units, int(count) * int(step) / units) for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return masters, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", help="floorplan settings that give the core outline")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
        f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    failures = []

    # Read the layout
    print(f"check_targets: reading {args.def_file}", flush=True)
    sizes, heights = read_sizes(lefs)
    masters, rows = read_def(args.def_file)

    # SLVT share of the standard cells, taps, fill and macros left out
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for master in masters:
        if MACRO.match(master) or TAP.match(master) or PHYSICAL.match(master):
            continue
        found = VT_SUFFIX.search(master)
        if found:
            counts[found.group(1)] += 1
        else:
            unknown.add(master)
    cells = sum(counts.values())
    if unknown:
        failures.append(f"cells of unknown threshold voltage: {' '.join(sorted(unknown)[:5])}")
    if not cells:
        failures.append("no standard cells in the layout")
    share = counts["SL"] / cells if cells else 1.0
    print(f"check_targets: SLVT {100 * share:.1f}% of {cells} standard cells (RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']}), limit {100 * SLVT_LIMIT:.0f}%")
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {100 * share:.1f}% is above {100 * SLVT_LIMIT:.0f}%")

    # Longest scan chain
    print(f"check_targets: reading {args.netlist}", flush=True)
    chains, faults = trace(Netlist(args.netlist))
    failures.extend(faults)
    longest = max(chains, key=lambda item: len(item["flops"]))
    print(f"check_targets: longest scan chain {len(longest['flops'])} flops (chain {longest['chain']}), "
          f"limit {CHAIN_LIMIT}")
    if len(longest["flops"]) > CHAIN_LIMIT:
        failures.append(f"chain {longest['chain']} has {len(longest['flops'])} flops, above {CHAIN_LIMIT}")

    # Utilization of the core by cells, taps and macros
    if args.plan:
        plan = open(args.plan).read()
        core = [float(v) for v in re.search(r"set floorplan_core \{([^}]*)\}", plan).group(1).split()]
        origin = "planned core"
    elif rows:
        core = [min(row[1] for row in rows), min(row[2] for row in rows),
                max(row[1] + row[3] for row in rows), max(row[2] + heights.get(row[0], 0.0) for row in rows)]
        origin = "rows"
    else:
        print("check_targets: FAIL no core outline: the layout has no rows and no plan was given")
        sys.exit(1)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {m for m in masters if m not in sizes and not PHYSICAL.match(m)}
    if missing:
        failures.append(f"masters without a size: {' '.join(sorted(missing)[:5])}")
    used = sum(sizes.get(m, 0.0) for m in masters if not PHYSICAL.match(m))
    macro_area = sum(sizes.get(m, 0.0) for m in masters if MACRO.match(m))
    print(f"check_targets: utilization {100 * used / core_area:.1f}% ({used:.0f} um2 of cells, taps and macros, "
          f"{macro_area:.0f} of them macros, over {core_area:.0f} um2 of {origin}), no limit")

    for failure in failures:
        print(f"check_targets: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_targets: SLVT and scan chain targets met")


if __name__ == "__main__":
    main()
