#!/usr/bin/env python3
# ============================================================================
# breakdown.py   Area and power of a layout by cell origin
# ============================================================================

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

FLOW_NAMES = [
    ("clkbuf",        "clock tree"),
    ("macro_clock",   "macro clock taps"),
    ("rebuffer",      "timing repair"),
    ("fanout",        "fan-out repair"),
    ("load_slew",     "slew repair"),
    ("max_cap",       "load repair"),
    ("input",         "port buffers"),
    ("output",        "port buffers"),
    ("hold",          "hold repair"),
    ("remap",         "logic rebuilt by timing repair"),
    ("scan_out_gate", "scan stitching"),
    ("ANTENNA",       "antenna repair"),
    ("spare_",        "spare cells"),
    ("clock_repeater", "clock tree"),
    ("clock_twin",    "clock tree"),
    ("reset_sync_clock", "clock tree"),
]

REPEATER   = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|mux2|slgcp|lgcp)")
GATE_CELL  = re.compile(r"sg13g2_s?lgcp")
FLOP_CELL  = re.compile(r"sg13g2_s?df")
SKIPPED    = re.compile(r"sg13g2_(fill|decap)")
CLOCK_IN   = {"A", "A0", "A1", "CLK"}
UNIT       = re.compile(r"(g_\w+\[\d+\]\.u_\w+|u_\w+)")

COMPONENT  = re.compile(r"^-\s+(\S+)\s+([^\s+]\S*)(\s+\+.*)?\s*;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ACTIVITY   = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_HEAD = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print("FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path)


def plain(name):
    return name.replace("\\", "")


def generic(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(open_text(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"area": None, "outputs": set()}
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: cannot read SIZE")
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[macro]["outputs"].add(pin)
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                if cells[macro]["area"] is None:
                    fail(f"{path}: {macro} has no SIZE")
                macro = pin = None
    if not cells:
        fail("no MACRO in " + " ".join(paths))
    return cells


def read_def(path, with_nets):
    cells, nets, declared = {}, {}, {}
    section, statement, header = None, "", False
    for number, line in enumerate(open_text(path), 1):
        text = line.strip()
        if section is None:
            words = text.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if text.startswith("END " + section):
            if section == "COMPONENTS" and not with_nets:
                break
            section = None
            continue

        if section == "COMPONENTS":
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}:{number}: cannot read component '{statement[:80]}'")
            cells[plain(match.group(1))] = match.group(2)
            statement = ""
        elif section == "NETS" and with_nets:
            if text.startswith("- "):
                words = text.split(None, 2)
                connections = nets.setdefault(plain(words[1]), [])
                text, header = (words[2] if len(words) > 2 else ""), True
            if not header:
                continue
            for end in ("+", ";"):
                if end in text:
                    text, header = text[:text.index(end)], False
            if CONNECTION.sub("", text).strip():
                fail(f"{path}:{number}: cannot read net connections '{text[:80]}'")
            connections.extend((plain(inst), pin) for inst, pin in CONNECTION.findall(text))

    if declared.get("COMPONENTS") != len(cells):
        fail(f"{path}: {len(cells)} components read, {declared.get('COMPONENTS')} declared")
    if with_nets and declared.get("NETS") != len(nets):
        fail(f"{path}: {len(nets)} nets read, {declared.get('NETS')} declared")
    return cells, nets


def read_netlist(path):
    names = set()
    for line in open_text(path):
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\($", line)
        if match:
            names.add(plain(match.group(2)))
    if not names:
        fail(f"no cell instances in {path}")
    return names


def read_power(path):
    power = {}
    with open_text(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != POWER_HEAD:
            fail(f"{path}: header is not {' '.join(POWER_HEAD)}")
        for number, row in enumerate(rows, 2):
            try:
                power[row[0]] = [float(value) * 1e3 for value in row[2:6]]
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{' '.join(row)[:80]}'")
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
    return power


def read_activity(path):
    activity = {}
    for number, line in enumerate(open_text(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no pin activity in {path}")
    return activity


def read_figures(path):
    with open_text(path) as stream:
        try:
            return json.load(stream)["figures"]
        except (ValueError, KeyError):
            fail(f"{path}: no figures")


def read_run(folder):
    return {
        "power":    read_power(os.path.join(folder, "power", "instances.tsv")),
        "activity": read_activity(os.path.join(folder, "activity", "activity.tcl")),
        "figures":  read_figures(os.path.join(folder, "report.json")),
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(caption, head, rows):
    print(caption + "\n")
    text = [[str(cell) for cell in row] for row in [head] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(head))]
    numeric = [all(re.fullmatch(r"-?[\d,.e+-]*", row[column]) for row in text[1:])
               for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if numeric[column] else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    print(rule)
    print(line(text[0]))
    print(rule)
    for row in text[1:]:
        print(line(row))
    print(rule + "\n")


def mw(value):
    return f"{value:.3f}"


def um2(value):
    return f"{value:,.0f}"


def counted(counter, limit=3):
    ordered = sorted(counter.items(), key=lambda item: (-item[1], str(item[0])))
    return ", ".join(f"{key} {value}" for key, value in ordered[:limit])


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed DEF")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once per file")
parser.add_argument("--netlist", help="synthesized netlist")
parser.add_argument("--stages", nargs="+", default=[], help="stage DEFs in flow order")
parser.add_argument("--flush", help="sign-off folder of the peak workload")
parser.add_argument("--mbist", help="sign-off folder of the memory BIST run")
parser.add_argument("--top", type=int, default=20, help="buffer trees listed")
arguments = parser.parse_args()
if arguments.mbist and not arguments.flush:
    fail("--mbist needs --flush")

library = read_lef(arguments.lef)
all_cells, nets = read_def(arguments.layout, True)
for cell in set(all_cells.values()) - set(library):
    fail(f"{cell} is in {arguments.layout} but in no LEF")

cells = {name: cell for name, cell in all_cells.items()
         if not SKIPPED.match(cell) and not cell.startswith("RM_")}
macros = {name: cell for name, cell in all_cells.items() if cell.startswith("RM_")}
area = {name: library[cell]["area"] for name, cell in cells.items()}

synthesized = read_netlist(arguments.netlist) if arguments.netlist else None

stage_of, stage_rows, previous = {}, [], {}
for path in arguments.stages:
    stage = os.path.splitext(os.path.basename(path))[0]
    placed = {name: cell for name, cell in read_def(path, False)[0].items()
              if not SKIPPED.match(cell) and not cell.startswith("RM_")}
    for cell in set(placed.values()) - set(library):
        fail(f"{cell} is in {path} but in no LEF")
    for name in placed:
        stage_of.setdefault(name, stage)
    stage_rows.append([stage, len(placed), um2(sum(library[cell]["area"] for cell in placed.values())),
                       len(set(placed) - set(previous)), len(set(previous) - set(placed)),
                       sum(1 for name in placed if name in previous and previous[name] != placed[name])])
    previous = placed

pins, driver, loads, port_nets = collections.defaultdict(dict), {}, collections.defaultdict(list), {}
for net, connections in nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            port_nets[net] = pin
            continue
        pins[inst][pin] = net
        if pin in library[all_cells[inst]]["outputs"]:
            driver[net] = (inst, pin)
        else:
            loads[net].append((inst, pin))


def name_group(name):
    for prefix, group in FLOW_NAMES:
        if name.startswith(prefix):
            return prefix, group
    if synthesized is not None and name in synthesized:
        return "synthesis", "synthesis"
    if re.search(r"_\d+$", name) and "tie" in cells.get(name, ""):
        return "tie", "tie repair"
    if synthesized is None:
        return "synthesis", "synthesis"
    return "other", "added by an unnamed step"


origin = {name: name_group(name) for name in cells}
added_repeater = {name for name, cell in cells.items()
                  if REPEATER.match(cell) and origin[name][0] != "synthesis"}


def output_net(name):
    for pin, net in pins[name].items():
        if pin in library[all_cells[name]]["outputs"]:
            return net
    return None


def root_of(name):
    while True:
        net = pins[name].get("A")
        if net is None:
            return ("none", name)
        source = driver.get(net)
        if source is None:
            return ("port", port_nets.get(net, net))
        if source[0] in added_repeater:
            name = source[0]
            continue
        return ("pin", source[0] + "/" + source[1])


def sinks_of(net):
    found, stack = [], [net]
    while stack:
        net = stack.pop()
        if net in port_nets and net in driver:
            found.append(("PIN", port_nets[net]))
        for inst, pin in loads.get(net, []):
            if inst in added_repeater:
                stack.append(output_net(inst))
            else:
                found.append((inst, pin))
    return found


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Ports are walked pclk and tck first, so that the test clock muxes and
# their trees count with their functional clock
clock_level, clock_port, below_gate, flop_clock = {}, {}, {}, {}
clock_ports = [port for port in ("pclk", "tck", "clk") if port in port_nets.values()]
if "clk" not in clock_ports:
    fail(f"no clk port in {arguments.layout}")
for port in clock_ports:
    net = next(net for net, name in port_nets.items() if name == port)
    stack = [(net, 0, False)]
    while stack:
        net, level, gated = stack.pop()
        for inst, pin in loads.get(net, []):
            cell = all_cells[inst]
            if pin == "CLK" and FLOP_CELL.match(cell):
                flop_clock.setdefault(inst, (port, gated))
            elif pin in CLOCK_IN and CLOCK_CELL.match(cell) and inst not in clock_level:
                if GATE_CELL.match(cell) and pin != "CLK":
                    continue
                clock_level[inst], clock_port[inst], below_gate[inst] = level + 1, port, gated
                stack.append((output_net(inst), level + 1, gated or bool(GATE_CELL.match(cell))))

if not flop_clock or not clock_level:
    fail(f"no clock network from the clock pins in {arguments.layout}")

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

tree_of = {}
for name in added_repeater - set(clock_level):
    tree_of.setdefault(root_of(name), []).append(name)

tree_kind, tree_sinks = {}, {}
for root, members in tree_of.items():
    net = pins[members[0]]["A"]
    while driver.get(net) and driver[net][0] in added_repeater:
        net = pins[driver[net][0]]["A"]
    sinks = sinks_of(net)
    tree_sinks[root] = sinks
    share = collections.Counter(pin_base(pin) for _, pin in sinks)
    if sinks and share["SCE"] >= 0.9 * len(sinks):
        tree_kind[root] = "scan-enable tree"
    elif sinks and share["RESET_B"] >= 0.9 * len(sinks):
        tree_kind[root] = "reset tree"


def classify(name):
    cell = cells[name]
    group = origin[name][1]
    if group == "spare cells":
        return "spare cells", ("spare ties" if "tie" in cell else "spare flip-flops" if FLOP_CELL.match(cell)
                               else "spare gates")
    if "tie" in cell:
        return "ties", group
    if "antenna" in cell:
        return "antenna diodes", group
    if GATE_CELL.match(cell):
        return "clock gates", group
    if FLOP_CELL.match(cell):
        return "flip-flops", group
    if name in clock_level:
        return ("clock trees" if REPEATER.match(cell) else "logic"), group
    if name in added_repeater:
        kind = tree_kind.get(root_of(name))
        if kind:
            return "buffers", kind
        if group in ("fan-out repair", "slew repair", "load repair"):
            return "buffers", "fan-out, slew and load repair"
        return "buffers", group
    if REPEATER.match(cell) and cell.startswith("sg13g2_buf"):
        return "buffers", group
    return "logic", group


CLASS_ORDER = ["ties", "buffers", "clock trees", "clock gates", "flip-flops", "logic", "antenna diodes",
               "spare cells"]
category = {name: classify(name) for name in cells}

flush = read_run(arguments.flush) if arguments.flush else None
mbist = read_run(arguments.mbist) if arguments.mbist else None
for run in filter(None, (flush, mbist)):
    missing = (set(cells) | set(macros)) - set(run["power"])
    if missing:
        fail(f"{len(missing)} instances have no power, such as {sorted(missing)[0]}")
    unclocked = [name for name, cell in cells.items() if (FLOP_CELL.match(cell) or GATE_CELL.match(cell))
                 and name + ".CLK" not in run["activity"]]
    if unclocked:
        fail(f"{len(unclocked)} registers or clock gates have no clock activity, such as {unclocked[0]}")


def total(names, run, column=3):
    return sum(run["power"][name][column] for name in names)


def stage_mix(names):
    return counted(collections.Counter(stage_of.get(name, "?") for name in names), 3)


# ----------------------------------------------------------------------------
# 1 Instances by class and origin
# ----------------------------------------------------------------------------

rows, members = [], collections.defaultdict(list)
for name, key in category.items():
    members[key].append(name)
for key in sorted(members, key=lambda key: (CLASS_ORDER.index(key[0]), -len(members[key]))):
    names = members[key]
    row = [key[0], key[1], len(names), um2(sum(area[name] for name in names))]
    row += [f"{100 * sum(area[name] for name in names) / sum(area.values()):.1f}"]
    row += [counted(collections.Counter(origin[name][0] for name in names), 3)]
    row += [stage_mix(names)] if stage_of else []
    row += [mw(total(names, flush))] if flush else []
    rows.append(row)
row = ["total", "", len(cells), um2(sum(area.values())), "100.0", ""]
row += [""] if stage_of else []
row += [mw(total(cells, flush))] if flush else []
rows.append(row)
head = ["Class", "Group", "Cells", "Area um2", "Area %", "Names"]
head += ["First stage"] if stage_of else []
head += ["Flush mW"] if flush else []
table("Placed instances by class and origin (fill and decap cells left out, macros apart).", head, rows)

print(f"Macros: {len(macros)} ({um2(sum(library[cell]['area'] for cell in macros.values()))} um2)")
if flush:
    figures = flush["figures"]
    print(f"Sign-off: {figures['placed_cells']} placed cells, {figures['cell_area_um2']:,.1f} um2, "
          f"macros {figures.get('macro_area_um2', 0):,.1f} um2")
    if figures["placed_cells"] != len(cells) or abs(figures["cell_area_um2"] - sum(area.values())) > 0.5:
        fail(f"{len(cells)} cells of {sum(area.values()):,.1f} um2 here against the sign-off figures")
print()

if stage_rows:
    table("Placed cells at each stage, with the cells added, removed and resized since the one before.",
          ["Stage", "Cells", "Area um2", "Added", "Removed", "Resized"], stage_rows)

# ----------------------------------------------------------------------------
# 2 Ties
# ----------------------------------------------------------------------------

rows, tied = [], collections.defaultdict(list)
for name in cells:
    if "tie" in cells[name]:
        sinks = sinks_of(output_net(name)) if output_net(name) else []
        single = "one pin" if len(sinks) == 1 else f"{len(sinks)} pins"
        for inst, pin in sinks or [("", "none")]:
            target = all_cells.get(inst, "port")
            tied[(target, pin_base(pin), origin[name][1], single)].append(name)
for (target, pin, group, single), names in sorted(tied.items(), key=lambda item: -len(item[1])):
    rows.append([f"{target} {pin}", group, single, len(names), len(set(names))] +
                ([stage_mix(set(names))] if stage_of else []))
table("Tied pins by tie cell.", ["Tied pin", "Group", "Tie drives", "Pins", "Ties"] +
      (["First stage"] if stage_of else []), rows)

# ----------------------------------------------------------------------------
# 3 Buffer trees
# ----------------------------------------------------------------------------

trees = collections.defaultdict(list)
for root, names in tree_of.items():
    label = root[1] if root[0] == "port" else generic(root[1])
    if re.match(r"_\d+_/", label):
        label = "synthesized gates"
    trees[label].append(root)
rows, rest = [], [0, 0.0, 0, 0.0]
for label in sorted(trees, key=lambda label: -sum(len(tree_of[root]) for root in trees[label])):
    roots = trees[label]
    names = [name for root in roots for name in tree_of[root]]
    if len(rows) >= arguments.top:
        rest[0] += len(names)
        rest[1] += sum(area[name] for name in names)
        rest[2] += len(roots)
        rest[3] += total(names, flush) if flush else 0
        continue
    sinks = [sink for root in roots for sink in tree_sinks[root]]
    units = {UNIT.match(inst).group(1) for inst, _ in sinks if UNIT.match(inst)}
    kind = tree_kind.get(roots[0], "")
    row = [label, kind, len(names), um2(sum(area[name] for name in names)), len(roots),
           len(sinks), counted(collections.Counter(pin_base(pin) for _, pin in sinks), 2),
           len({generic(unit) for unit in units}),
           counted(collections.Counter(origin[name][0] for name in names), 3)]
    row += [stage_mix(names)] if stage_of else []
    row += [mw(total(names, flush))] if flush else []
    rows.append(row)
rows.append([f"{len(trees) - len(rows)} other roots", "", rest[0], um2(rest[1]), rest[2], "", "", "", ""] +
            ([""] if stage_of else []) + ([mw(rest[3])] if flush else []))
table("Buffers and inverters added by the flow outside the clock trees, by the signal at the root of their tree.",
      ["Root", "Tree", "Cells", "Area um2", "Nets", "Sinks", "Sink pins", "Units", "Names"] +
      (["First stage"] if stage_of else []) + (["Flush mW"] if flush else []), rows)

if not flush:
    sys.exit(0)

# ----------------------------------------------------------------------------
# 4 Power by group and unit
# ----------------------------------------------------------------------------

runs = [("Flush", flush)] + ([("MBIST", mbist)] if mbist else [])
flops = [name for name, cell in cells.items() if FLOP_CELL.match(cell)]


# Internal power of a flip-flop whose D and Q rest comes from its clock pin
# alone, so the energy per clock transition of each cell is taken from such
# flip-flops and applied to the clock activity of the others
def clock_energy():
    samples = collections.defaultdict(list)
    for _, run in runs:
        for name in flops:
            clock = run["activity"][name + ".CLK"][0]
            data = run["activity"].get(name + ".D", (1, 0))[0] + run["activity"].get(name + ".Q", (1, 0))[0]
            if clock > 0 and data == 0:
                samples[cells[name]].append(run["power"][name][0] / clock)
    if not samples:
        fail("no flip-flop rests with its clock running, so the clock pin share is unknown")
    pooled = statistics.median(value for values in samples.values() for value in values)
    return {cell: statistics.median(samples[cell]) if samples[cell] else pooled
            for cell in set(cells[name] for name in flops)}


energy = clock_energy()


def clock_pin_share(run, names):
    return sum(energy[cells[name]] * run["activity"][name + ".CLK"][0] for name in names)


above = [name for name in clock_level if not below_gate[name] and not GATE_CELL.match(cells[name])]
gates = [name for name in clock_level if GATE_CELL.match(cells[name])]
below = [name for name in clock_level if below_gate[name]]
logic_groups = collections.defaultdict(list)
for name in cells:
    if name not in clock_level and not FLOP_CELL.match(cells[name]):
        kind, group = category[name]
        logic_groups[kind if kind != "buffers" else "buffers, " + group].append(name)

rows = [["clock network above the gates", len(above)] + [mw(total(above, run)) for _, run in runs],
        ["clock gates", len(gates)] + [mw(total(gates, run)) for _, run in runs],
        ["clock network below the gates", len(below)] + [mw(total(below, run)) for _, run in runs],
        ["clock, sign-off figure", ""] + [mw(run["figures"]["clock_power_mw"]) for _, run in runs],
        ["flip-flops, clock pin internal", len(flops)] + [mw(clock_pin_share(run, flops)) for _, run in runs],
        ["flip-flops, data internal", ""] +
        [mw(total(flops, run, 0) - clock_pin_share(run, flops)) for _, run in runs],
        ["flip-flops, switching and leakage", ""] +
        [mw(total(flops, run, 1) + total(flops, run, 2)) for _, run in runs],
        ["sequential, sign-off figure", ""] + [mw(run["figures"]["sequential_power_mw"]) for _, run in runs]]
for kind in sorted(logic_groups, key=lambda kind: -total(logic_groups[kind], flush)):
    rows.append([kind, len(logic_groups[kind])] + [mw(total(logic_groups[kind], run)) for _, run in runs])
rows += [["combinational, sign-off figure", ""] + [mw(run["figures"]["combinational_power_mw"]) for _, run in runs],
         ["macros", len(macros)] + [mw(total(macros, run)) for _, run in runs],
         ["macros, sign-off figure", ""] + [mw(run["figures"]["macro_power_mw"]) for _, run in runs],
         ["total", len(cells) + len(macros)] + [mw(total(list(cells) + list(macros), run)) for _, run in runs],
         ["total, sign-off figure", ""] + [mw(run["figures"]["power_mw"]) for _, run in runs]]
table("Power by group at the typical corner.", ["Group", "Cells"] + [f"{label} mW" for label, _ in runs], rows)
print("Clock pin energy per clock cycle: " +
      ", ".join(f"{cell} {2 * value * 1e12:.1f} fJ" for cell, value in sorted(energy.items())) + "\n")


# Unnamed logic counts with the unit of the first named cell that it feeds,
# and a repeater with the unit of the cell at the root of its tree
unit_memo = {}


def unit_of(name):
    if name in unit_memo:
        return unit_memo[name]
    unit_memo[name] = "(unassigned)"
    match = UNIT.match(name)
    if name in clock_level:
        unit = "(clock network)"
    elif match and origin.get(name, ("synthesis",))[0] in ("synthesis", "tie"):
        unit = match.group(1)
    elif name in added_repeater:
        root = root_of(name)
        unit = "(ports)" if root[0] == "port" else unit_of(root[1].split("/")[0])
    else:
        net = output_net(name)
        sinks = sinks_of(net) if net else []
        named = [UNIT.match(inst).group(1) for inst, _ in sinks if UNIT.match(inst)]
        first = ([inst for inst, _ in sinks] or [None])[0]
        if named:
            unit = named[0]
        elif first:
            unit = "(ports)" if first == "PIN" else unit_of(first)
        else:
            unit = "(unassigned)"
    unit_memo[name] = unit
    return unit


sys.setrecursionlimit(100000)
units = collections.defaultdict(list)
for name in list(cells) + list(macros):
    units[unit_of(name)].append(name)

rows = []
for unit in sorted(units, key=lambda unit: -total(units[unit], flush)):
    names = units[unit]
    unit_flops = [name for name in names if name in cells and FLOP_CELL.match(cells[name])]
    unit_macros = [name for name in names if name in macros]
    unit_logic = [name for name in names if name in cells and name not in unit_flops]
    row = [unit, len(names) - len(unit_macros), um2(sum(area.get(name, 0) for name in names)), len(unit_flops),
           mw(clock_pin_share(flush, unit_flops)),
           mw(total(unit_flops, flush) - clock_pin_share(flush, unit_flops)),
           mw(total(unit_logic, flush)), mw(total(unit_macros, flush)), mw(total(names, flush))]
    row += [mw(total(names, mbist))] if mbist else []
    rows.append(row)
table("Flush power by unit (flip-flops split into the clock pin share and the rest).",
      ["Unit", "Cells", "Area um2", "Flops", "Clock pins", "Flops, rest", "Other cells", "Macros",
       "Flush mW"] + (["MBIST mW"] if mbist else []), rows)

# ----------------------------------------------------------------------------
# 5 Clock network
# ----------------------------------------------------------------------------

rows = []
for (port, gated) in sorted(set(flop_clock.values())):
    names = [name for name, key in flop_clock.items() if key == (port, gated)]
    rows.append([f"{port}, {'behind a gate' if gated else 'no gate'}", len(names)] +
                [f"{statistics.mean(run['activity'][name + '.CLK'][0] for name in names) / 2e6:.3f}"
                 for _, run in runs] +
                [mw(clock_pin_share(run, names)) for _, run in runs])
table("Flip-flops by clock, with the mean clock rate at their pins and the clock pin share of their internal power.",
      ["Clock", "Flops"] + [f"{label} MHz" for label, _ in runs] + [f"{label} mW" for label, _ in runs], rows)

behind = collections.Counter()
for flop, (port, gated) in flop_clock.items():
    if gated:
        net = pins[flop]["CLK"]
        while net in driver and not GATE_CELL.match(cells[driver[net][0]]):
            net = pins[driver[net][0]].get("A")
        if net not in driver:
            fail(f"the clock of {flop} reaches no gate through buffers")
        behind[generic(driver[net][0])] += 1

rows = []
for group in sorted({generic(name) for name in gates}):
    names = [name for name in gates if generic(name) == group]
    row = [group, len(names), behind[group]]
    for _, run in runs:
        if any(name + ".GATE" not in run["activity"] for name in names):
            fail(f"no enable activity at {group}")
        cycles = statistics.mean(run["activity"][name + ".CLK"][0] for name in names) / 2
        if cycles == 0:
            fail(f"no clock activity at {group}")
        row += [f"{statistics.mean(run['activity'][name + '.GATE'][0] for name in names) / cycles:.2e}",
                f"{statistics.mean(run['activity'][name + '.GATE'][1] for name in names):.2e}"]
    rows.append(row)
head = ["Clock gates", "Gates", "Flops"]
for label, _ in runs:
    head += [f"{label} toggles/cycle", f"{label} enabled"]
table("Clock gates with the flip-flops behind them and the activity of their enable (GATE pin toggles "
      "per clock cycle and share of time high).", head, rows)

levels = collections.defaultdict(collections.Counter)
for name in above:
    if clock_port[name] == "clk":
        levels[clock_level[name]][cells[name].replace("sg13g2_", "")] += 1
rows = [[level, sum(levels[level].values()), counted(levels[level], 6),
         mw(sum(flush["power"][name][3] for name in above
                if clock_port[name] == "clk" and clock_level[name] == level))]
        for level in sorted(levels)]
table("Cells of the clk network above the gates by level from the pin.",
      ["Level", "Cells", "Cells by size", "Flush mW"], rows)
print(f"Clock network above the gates: internal {mw(total(above, flush, 0))} mW, "
      f"switching {mw(total(above, flush, 1))} mW, area {um2(sum(area[name] for name in above))} um2")
