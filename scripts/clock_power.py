#!/usr/bin/env python3
# ============================================================================
# clock_power.py   Clock power of the core tree by part and cell
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("power", help="instance power table: instance, cell, internal, switching, leakage, total in W")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text = open(args.def_file).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        sys.exit("FAIL: no COMPONENTS or NETS section in " + args.def_file)
    cells = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))

    drivers = {}
    loads = collections.defaultdict(list)
    net_of = {}
    for block in nets.split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            continue
        name = match.group(1)
        connections = block.split("\n  +")[0] if "\n  +" in block else block
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            if inst == "PIN":
                if pin == args.clock:
                    drivers[name] = ("PIN", pin)
            elif pin in OUTPUTS:
                drivers[name] = (inst, pin)
                net_of[(inst, pin)] = name
            else:
                loads[name].append(inst)
    power = {}
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "instance":
            power[fields[0].replace("\\", "")] = (float(fields[2]), float(fields[3]))

    # Walk from the port through buffers, test clock muxes and clock gates
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    stack = [(net, False) for net, driver in drivers.items() if driver == ("PIN", args.clock)]
    if not stack:
        sys.exit(f"FAIL: no net on port {args.clock}")
    seen = set()
    while stack:
        net, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst in loads[net]:
            cell = cells.get(inst, "")
            if cell.startswith("sg13g2_slgcp"):
                part, output = "clock gates", "GCLK"
                gated_below = True
            elif cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_mux2"):
                if inst.startswith("macro_clock"):
                    part = "macro clock taps"
                elif gated:
                    part = "buffers behind gates"
                else:
                    part = "tree above the gates, " + cell.replace("sg13g2_", "")
                output = "X"
                gated_below = gated
            else:
                continue
            key = inst.replace("\\", "")
            if key not in power:
                sys.exit(f"FAIL: {key} is not in the power table")
            parts[part][0] += 1
            parts[part][1] += power[key][0]
            parts[part][2] += power[key][1]
            if (inst, output) in net_of:
                stack.append((net_of[(inst, output)], gated_below))

    print(f"{'part':34s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'total_mW':>9s}")
    total = 0.0
    for part in sorted(parts):
        count, internal, switching = parts[part]
        total += internal + switching
        print(f"{part:34s} {count:6d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {(internal + switching) * 1e3:9.2f}")
    print(f"{'clock cells of ' + args.clock:34s} {'':6s} {'':9s} {'':9s} {total * 1e3:9.2f}")


if __name__ == "__main__":
    main()
