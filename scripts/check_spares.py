#!/usr/bin/env python3
# ============================================================================
# check_spares.py   Spare cell groups, their ties, clocks and reach
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SPARE_KINDS = {
    "inv_a":  "sg13g2_inv_1",    "inv_b":  "sg13g2_inv_1",
    "nand_a": "sg13g2_nand2_1",  "nand_b": "sg13g2_nand2_1",
    "nor_a":  "sg13g2_nor2_1",   "nor_b":  "sg13g2_nor2_1",
    "aoi":    "sg13g2_a21oi_1",  "mux":    "sg13g2_mux2_1",
    "xor":    "sg13g2_xor2_1",   "buf":    "sg13g2_buf_1",
    "flop_a": "sg13g2_dfrbpq_1", "flop_b": "sg13g2_dfrbpq_1",
}
TIES = {
    "low":  ("sg13g2_tielo", "L_LO"),
    "high": ("sg13g2_tiehi", "L_HI"),
}
HIGH_PINS   = {"RESET_B"}
CLOCK_PIN   = "CLK"
TIE_FANOUT  = 8
REACH_UM    = 200.0
AREA_SHARE  = 0.03
CLOCK_PORT  = "clk"

SPARE_NAME = re.compile(r"spare_(\d{3})_(" + "|".join(SPARE_KINDS) + r")$")
TIE_NAME   = re.compile(r"spare_(\d{3})_tie_(?:(low)_(\d+)|(high))$")

MACRO_PREFIX     = "RM_IHPSG13_"
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill_|decap_|antennanp$|filler)")
BUFFER_MASTERS   = re.compile(r"sg13g2_buf_")
GATE_MASTERS     = re.compile(r"sg13g2_slgcp_")
# Only the functional input of a test clock mux is followed (A0, func_clk
# in fws_clock_mux), so a flop on the pclk or tck tree, which sees clk in
# test mode alone, is not taken for a clk leaf
TEST_MUX_SUFFIX  = "_mux.u_cell"
TEST_MUX_INPUT   = "A0"

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", ""),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

def read_lef(path):
    """Size and signal pin directions of every macro in a LEF."""
    masters = {}
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": None, "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def read_def(path, nets_wanted=True):
    """Components, and with nets_wanted the pins, nets and their pins."""
    layout = {"unit": None, "components": {}, "order": [], "ports": {},
              "nets": defaultdict(list), "pin_net": {}}
    section = None
    statement = []
    net = None
    connecting = False
    ended = set()

    def unreadable(number, line):
        raise Unreadable(f"{path} line {number}: cannot parse '{line.strip()[:80]}'")

    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            if section is None:
                words = stripped.split()
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["unit"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
                                  "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                    section = "skip " + words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                continue

            if stripped.startswith("END "):
                name = stripped.split()[1]
                if section in (name, "skip " + name):
                    ended.add(name)
                    section = None
                    continue
            if section.startswith("skip") or section == "SPECIALNETS":
                continue

            if section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                match = COMPONENT.match(" ".join(statement))
                if not match:
                    unreadable(number, " ".join(statement))
                statement = []
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                if place:
                    status, x, y, orient = place.groups()
                    x, y = int(x), int(y)
                elif "UNPLACED" in rest:
                    status, x, y, orient = "UNPLACED", 0, 0, "N"
                else:
                    unreadable(number, line)
                layout["components"][name] = (master, status, x, y, orient)
                layout["order"].append(name)

            elif section == "PINS" and nets_wanted:
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    layout["ports"][net] = None
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", stripped)
                if direction and net is not None:
                    layout["ports"][net] = direction.group(1)

            elif section == "NETS" and nets_wanted:
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1]
                    layout["nets"].setdefault(net, [])
                    stripped = words[2] if len(words) > 2 else ""
                    connecting = True
                elif stripped[0] == "(" and connecting:
                    pass
                elif stripped[0] in "(+" or stripped.startswith("NEW "):
                    connecting = False
                    continue
                else:
                    unreadable(number, line)
                if not connecting:
                    continue
                ends = re.search(r"(^|\s)[+;]", stripped)
                if ends:
                    connecting = False
                    stripped = stripped[:ends.start()]
                pins = CONNECTION.findall(stripped)
                if CONNECTION.sub("", stripped).strip():
                    unreadable(number, line)
                for instance, pin in pins:
                    layout["nets"][net].append((instance, pin))
                    if instance != "PIN":
                        layout["pin_net"][(instance, pin)] = net

    wanted = ["COMPONENTS", "PINS", "NETS", "DESIGN"] if nets_wanted else ["COMPONENTS", "DESIGN"]
    missing = [name for name in wanted if name not in ended]
    if missing:
        raise Unreadable(f"{path} ends before END {missing[0]}")
    if layout["unit"] is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    return layout


def spare_of(name):
    """(group, kind) of a spare or a spare tie, else None."""
    match = SPARE_NAME.match(name)
    if match:
        return match.group(1), match.group(2)
    match = TIE_NAME.match(name)
    if match:
        group, low, number, high = match.groups()
        return group, f"tie_low_{number}" if low else "tie_high"
    return None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="standard cell LEF, once for each")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="um, Manhattan")
    arguments = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print("FAIL: " + text)

    def give_up(text):
        print("FAIL: " + text)
        print("check_spares FAIL: " + text)
        sys.exit(1)

    # Library and layout
    masters = {}
    for path in arguments.lef or [KIT_LEF]:
        if not os.path.isfile(path):
            give_up(f"no LEF {path}")
        masters.update(read_lef(path))
    if not os.path.isfile(arguments.def_file):
        give_up(f"no layout {arguments.def_file}")
    try:
        layout = read_def(arguments.def_file)
    except Unreadable as error:
        give_up(str(error))
    unit = layout["unit"]
    components = layout["components"]
    nets = layout["nets"]
    pin_net = layout["pin_net"]
    print(f"{arguments.def_file}: {len(components)} components, {len(nets)} nets")

    def place(name):
        master, status, x, y, orient = components[name]
        return f"({x / unit:.2f}, {y / unit:.2f})"

    # Sort the cells
    spares = defaultdict(dict)
    logic = []
    for name in layout["order"]:
        master = components[name][0]
        if name.startswith("spare_"):
            owner = spare_of(name)
            if owner is None:
                fault(f"{name} ({master}) is named as a spare but follows no spare name")
                continue
            spares[owner[0]][owner[1]] = name
            continue
        if master.startswith(MACRO_PREFIX) or PHYSICAL_MASTERS.match(master):
            continue
        if master not in masters:
            give_up(f"{name} is a {master}, which no LEF holds")
        logic.append(name)
    if not spares:
        give_up(f"no spare cells (spare_NNN_*) among {len(components)} components")
    for group in spares.values():
        for name in group.values():
            if components[name][0] not in masters:
                give_up(f"{name} is a {components[name][0]}, which no LEF holds")

    # Groups
    complete = []
    spare_count = tie_count = 0
    print(f"{'group':<6} {'cells':>5} {'ties':>4} {'x um':>9} {'y um':>9}  state")
    for group in sorted(spares):
        members = spares[group]
        cells = [kind for kind in members if kind in SPARE_KINDS]
        ties = [kind for kind in members if kind.startswith("tie_")]
        spare_count += len(cells)
        tie_count += len(ties)
        problems = [f"{kind} missing" for kind in SPARE_KINDS if kind not in members]
        for kind in cells:
            if components[members[kind]][0] != SPARE_KINDS[kind]:
                problems.append(f"{kind} is a {components[members[kind]][0]}")
        for kind in ties:
            wanted = TIES["high" if kind == "tie_high" else "low"][0]
            if components[members[kind]][0] != wanted:
                fault(f"{members[kind]} is a {components[members[kind]][0]}, not a {wanted}")
        xs = [components[members[kind]][2] / unit for kind in cells] or [0.0]
        ys = [components[members[kind]][3] / unit for kind in cells] or [0.0]
        state = "complete" if not problems else "; ".join(problems)
        print(f"{group:<6} {len(cells):5d} {len(ties):4d} {min(xs):9.2f} {min(ys):9.2f}  {state}")
        if problems:
            fault(f"group {group} is incomplete: {', '.join(problems)}")
        else:
            complete.append(group)

    # Placement status
    loose = [name for group in spares.values() for name in group.values()
             if components[name][1] != "FIXED"]
    if loose:
        fault(f"{len(loose)} spare cells or ties are not FIXED, first {loose[0]} "
              f"({components[loose[0]][1]})")

    # Ties and open outputs
    tie_loads = {}
    for group in sorted(spares):
        for kind, name in sorted(spares[group].items()):
            master = masters[components[name][0]]
            if kind.startswith("tie_"):
                output = TIES["high" if kind == "tie_high" else "low"][1]
                net = pin_net.get((name, output))
                loads = [pin for pin in nets.get(net, []) if pin != (name, output)]
                tie_loads[name] = len(loads)
                if len(loads) > TIE_FANOUT:
                    fault(f"{name} drives {len(loads)} pins on net {net}, over {TIE_FANOUT}")
                strangers = [f"{instance} {pin}" for instance, pin in loads
                             if instance == "PIN" or spare_of(instance) is None]
                if strangers:
                    fault(f"{name} drives {strangers[0]}, which is not a spare")
                continue

            for pin in sorted(master["outputs"]):
                net = pin_net.get((name, pin))
                others = [p for p in nets.get(net, []) if p != (name, pin)]
                if others:
                    fault(f"{name} output {pin} drives {others[0][0]} {others[0][1]} on net {net}")

            for pin in sorted(master["inputs"]):
                if pin == CLOCK_PIN and kind.startswith("flop"):
                    continue
                wanted = "high" if pin in HIGH_PINS else "low"
                net = pin_net.get((name, pin))
                if net is None:
                    fault(f"{name} input {pin} is open")
                    continue
                drivers = [(instance, p) for instance, p in nets[net]
                           if instance != "PIN" and instance in components
                           and p in masters.get(components[instance][0], {}).get("outputs", ())]
                drivers += [("PIN", p) for instance, p in nets[net]
                            if instance == "PIN" and layout["ports"].get(p) != "OUTPUT"]
                ties = [(instance, p) for instance, p in drivers
                        if TIE_NAME.match(instance) and spare_of(instance)[1].startswith(f"tie_{wanted}")
                        and p == TIES[wanted][1]]
                if len(drivers) != 1 or len(ties) != 1:
                    found = ", ".join(f"{instance} {p}" for instance, p in drivers) or "nothing"
                    fault(f"{name} input {pin} on net {net} is driven by {found}, not by one spare tie {wanted}")

    # Spare flip-flop clocks
    def clock_root(net):
        """None when the net is an ungated leaf of the clock port, else why not."""
        seen = set()
        while net not in seen:
            seen.add(net)
            pins = nets.get(net, [])
            if ("PIN", CLOCK_PORT) in pins:
                return None
            ports = [p for instance, p in pins if instance == "PIN" and layout["ports"].get(p) != "OUTPUT"]
            if ports:
                return f"reaches port {ports[0]}, not {CLOCK_PORT}"
            drivers = [(instance, p) for instance, p in pins
                       if instance in components
                       and p in masters.get(components[instance][0], {}).get("outputs", ())]
            if len(drivers) != 1:
                return f"net {net} has {len(drivers)} drivers"
            instance = drivers[0][0]
            master = components[instance][0]
            if GATE_MASTERS.match(master):
                return f"is behind clock gate {instance}"
            if BUFFER_MASTERS.match(master):
                net = pin_net.get((instance, "A"))
            elif instance.endswith(TEST_MUX_SUFFIX):
                net = pin_net.get((instance, TEST_MUX_INPUT))
            else:
                return f"reaches {instance} ({master}), neither a buffer nor a test clock mux"
            if net is None:
                return f"stops at the open input of {instance}"
        return f"loops at net {net}"

    flops = 0
    for group in sorted(spares):
        for kind, name in sorted(spares[group].items()):
            if not kind.startswith("flop"):
                continue
            flops += 1
            net = pin_net.get((name, CLOCK_PIN))
            if net is None:
                fault(f"{name} {CLOCK_PIN} is open")
                continue
            why = clock_root(net)
            if why:
                fault(f"{name} {CLOCK_PIN} on net {net} {why}")

    # Reach of every logic cell to the nearest complete group. The Manhattan
    # distance to the farthest member is the largest of four one-dimensional
    # spans on the diagonals u = x + y and v = x - y.
    spans = []
    for group in complete:
        points = [(components[name][2] / unit, components[name][3] / unit)
                  for kind, name in spares[group].items() if kind in SPARE_KINDS]
        us = [x + y for x, y in points]
        vs = [x - y for x, y in points]
        spans.append((group, min(us), max(us), min(vs), max(vs)))

    worst = (0.0, None, None)
    uncovered = []
    for name in logic:
        x, y = components[name][2] / unit, components[name][3] / unit
        u, v = x + y, x - y
        nearest, nearest_group = float("inf"), None
        for group, u0, u1, v0, v1 in spans:
            distance = max(u - u0, u1 - u, v - v0, v1 - v)
            if distance < nearest:
                nearest, nearest_group = distance, group
        if nearest > arguments.reach:
            uncovered.append((name, nearest, nearest_group))
        if nearest > worst[0]:
            worst = (nearest, name, nearest_group)
    if uncovered:
        name, distance, group = uncovered[0]
        fault(f"{len(uncovered)} of {len(logic)} logic cells lose coverage, no complete group "
              f"within {arguments.reach:.0f} um, first {name} at {place(name)}")
        for name, distance, group in uncovered[:10]:
            nearest = f"nearest complete group {group} at {distance:.1f} um" if group else "no complete group"
            print(f"FAIL   {name} at {place(name)}: {nearest}")

    # Area
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    spare_area = sum(area(name) for group in spares.values() for name in group.values())
    logic_area = sum(area(name) for name in logic)
    share = spare_area / logic_area if logic_area else float("inf")
    if share > AREA_SHARE:
        fault(f"spare area {spare_area:.1f} um2 is {100 * share:.2f}% of {logic_area:.1f} um2 "
              f"of logic, over {100 * AREA_SHARE:.0f}%")

    # Result
    worst_text = (f"{worst[0]:.1f} um ({worst[1]} at {place(worst[1])}, group {worst[2]})"
                  if worst[1] else "none")
    print(f"groups        {len(spares)} ({len(complete)} complete)")
    print(f"spare cells   {spare_count} ({flops} flip-flops)")
    print(f"ties          {tie_count}, most loads {max(tie_loads.values(), default=0)}")
    print(f"logic cells   {len(logic)}, {logic_area:.1f} um2")
    print(f"spare area    {spare_area:.1f} um2, {100 * share:.2f}%")
    print(f"worst reach   {worst_text}")
    groups = (f"{len(spares)} groups" if len(complete) == len(spares)
              else f"{len(complete)} of {len(spares)} groups complete")
    summary = (f"{groups}, {spare_count} spares, {tie_count} ties, "
               f"{spare_area:.1f} um2 ({100 * share:.2f}% of logic), worst reach {worst[0]:.1f} um")
    if faults:
        print(f"check_spares FAIL: {len(faults)} faults, first: {faults[0]} ({summary})")
        sys.exit(1)
    print(f"check_spares PASS: {summary}")


if __name__ == "__main__":
    main()
