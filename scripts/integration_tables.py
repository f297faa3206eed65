#!/usr/bin/env python3
# ============================================================================
# integration_tables.py   Layout and sign-off tables of the integration notes
# ============================================================================

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

CORNER_ORDER = ["slow", "typ", "fast"]
MODE_ORDER   = ["func", "shift", "mbist"]
CLOCK_PORTS  = ["clk", "pclk", "tck"]
RAILS        = ["VDD", "VSS"]

# Ports of each interface, first match wins
INTERFACES = [
    ("west, cache",     re.compile(r"cache_")),
    ("east, channel",   re.compile(r"chan\d")),
    ("APB and irq",     re.compile(r"(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)(\[|$)")),
    ("TAP inputs",      re.compile(r"(tms|tdi)$")),
    ("TAP output",      re.compile(r"tdo$")),
    ("test and scan",   re.compile(r"(test_mode|scan_en|scan_in|scan_out)(\[|$)")),
    ("resets",          re.compile(r"(rst_n|presetn|trst_n)$")),
]

SETUP_KINDS = {"setup", "output setup", "recovery"}
HOLD_KINDS  = {"hold", "output hold", "removal"}


class Unusable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unusable(f"missing file {path}")
    return path


def corner_key(name):
    for index, prefix in enumerate(CORNER_ORDER):
        if name.startswith(prefix):
            return index
    return len(CORNER_ORDER)


def mode_key(name):
    return MODE_ORDER.index(name) if name in MODE_ORDER else len(MODE_ORDER)


def same_path(first, second):
    return os.path.normpath(first) == os.path.normpath(second)


# ----------------------------------------------------------------------------
# Tables in reStructuredText
# ----------------------------------------------------------------------------

def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    for row in cells:
        if len(row) != len(header):
            raise Unusable(f"table row {row} does not fit its header {header}")
        if not row[0]:
            row[0] = "--"
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def part(name, sentence, body):
    return f".. {name}-start\n\n{sentence}\n\n{body}\n\n.. {name}-end\n"


def number(value, digits):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_sections(path, wanted, layout):
    section = None
    statement = []
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "UNITS":
                layout["unit"] = float(words[3])
            elif section is None and words[0] == "DIEAREA":
                layout["die_raw"] = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif section is None and words[0] == "ROW" and "rows" in layout:
                layout["rows"].append((int(words[3]), int(words[4])))
            elif section is None and words[0] in wanted:
                section = words[0]
                statement = []
            elif section and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    read_statement(layout, section, " ".join(statement))
                    statement = []


def read_layout(path):
    layout = {"pins": [], "supply": defaultdict(list), "blockages": [], "rows": [],
              "components_inside": 0, "wire_points_inside": 0, "special_points_inside": 0}
    read_sections(path, ("PINS", "BLOCKAGES"), layout)
    if not layout["rows"]:
        raise Unusable(f"{path} has no placement rows")

    if "unit" not in layout or "die_raw" not in layout:
        raise Unusable(f"{path} has no UNITS or DIEAREA")
    if not layout["pins"]:
        raise Unusable(f"{path} has no signal pins")
    for rail in RAILS:
        if not layout["supply"][rail]:
            raise Unusable(f"{path} has no {rail} pin shapes")
    if not layout["blockages"]:
        raise Unusable(f"{path} has no blockages, so the keep-out cannot be read")

    # The keep-out comes from the blockages, and only then can the shapes
    # inside it be counted
    layout["keepout"] = keepout_from_blockages(layout)
    rows = layout.pop("rows")
    layout["core_origin"] = (min(x for x, _ in rows), min(y for _, y in rows))
    read_sections(path, ("COMPONENTS", "NETS", "SPECIALNETS"), layout)
    return layout


def read_statement(layout, section, text):
    if section == "PINS":
        read_pin(layout, text)
    elif section == "BLOCKAGES":
        match = re.search(r"- (LAYER (\S+)|PLACEMENT)\s.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            layer = match.group(2) or "placement"
            layout["blockages"].append((layer, tuple(int(match.group(index)) for index in range(3, 7))))
    elif section == "COMPONENTS":
        # A placement point is the lower-left corner, so a cell overlaps the
        # corner square exactly when its point lies in it
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match and inside(layout, int(match.group(1)), int(match.group(2))):
            layout["components_inside"] += 1
    elif section == "NETS":
        layout["wire_points_inside"] += count_points(layout, text)
    elif section == "SPECIALNETS":
        layout["special_points_inside"] += count_points(layout, text)


def read_pin(layout, text):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    use = re.search(r"\+ USE (\S+)", text)
    for port in text.split("+ PORT")[1:] if "+ PORT" in text else [text]:
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not shape or not place:
            raise Unusable(f"pin {name} has no layer shape or placement in the DEF")
        if place.group(3) != "N":
            raise Unusable(f"pin {name} is placed {place.group(3)}, and only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + int(shape.group(2)), y + int(shape.group(3)), x + int(shape.group(4)), y + int(shape.group(5)))
        if use and use.group(1) in ("POWER", "GROUND"):
            layout["supply"][name].append((shape.group(1), box))
        else:
            layout["pins"].append((name, shape.group(1), box))


def inside(layout, x, y):
    x0, y0, x1, y1 = layout["keepout"]
    return x0 <= x < x1 and y0 <= y < y1


def count_points(layout, text):
    found = 0
    last_x = last_y = None
    for match in POINT.finditer(text):
        x = last_x if match.group(1) == "*" else int(match.group(1))
        y = last_y if match.group(2) == "*" else int(match.group(2))
        last_x, last_y = x, y
        if x is not None and y is not None and inside(layout, x, y):
            found += 1
    return found


def keepout_from_blockages(layout):
    corner = [box for layer, box in layout["blockages"]
              if box[0] == layout["die_raw"][0] and box[1] == layout["die_raw"][1]]
    if not corner:
        raise Unusable("no blockage starts at the die's south-west corner")
    boxes = set(corner)
    if len(boxes) != 1:
        raise Unusable(f"the corner blockages differ between layers: {sorted(boxes)}")
    return corner[0]


def edge_of(layout, box):
    x0, y0, x1, y1 = layout["die_raw"]
    if box[0] <= x0:
        return "west"
    if box[2] >= x1:
        return "east"
    if box[1] <= y0:
        return "south"
    if box[3] >= y1:
        return "north"
    return "inside"


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise Unusable(f"{path} is not JSON: {error}")
    for key in ("version", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Unusable(f"{path} has no '{key}'")
    return report


def check_items(report, check, path):
    if check not in report["checks"]:
        raise Unusable(f"{path} has no check '{check}'")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def layout_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_layout(report, digest, folder):
    read = {name: value for name, value in report["inputs"].items() if name.endswith(".def")}
    if not read:
        raise Unusable(f"{folder}/report.json names no DEF among its inputs")
    if digest not in read.values():
        raise Unusable(f"the sign-off run in {folder} read {', '.join(read)} with another content than the DEF given")


def timing_runs(folder):
    runs = {}
    for path in sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv"))):
        corner_folder = os.path.dirname(path)
        mode = os.path.basename(os.path.dirname(corner_folder))
        runs[(mode, os.path.basename(corner_folder))] = corner_folder
    if not runs:
        raise Unusable(f"no timing/<mode>/<corner>/sta.tsv under {folder}")
    modes = sorted({mode for mode, _ in runs}, key=mode_key)
    corners = sorted({corner for _, corner in runs}, key=corner_key)
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in runs:
                raise Unusable(f"no timing of mode {mode} at corner {corner} under {folder}")
    return runs, modes, corners


def read_timing(folder):
    timing = {"slack": [], "input": {}, "output": {}, "bounded": set(), "hold_cut": set(),
              "driver": {}, "clocks": {}, "uncertainty": {}}
    with open(need(os.path.join(folder, "sta.tsv"))) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    raise Unusable(f"{folder}/sta.tsv has a slack row of {len(fields)} fields")
                timing["slack"].append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "clock":
                timing["clocks"][fields[1]] = float(fields[2])
            elif kind == "sdc":
                read_constraint(timing, fields[1:])
    if not timing["slack"]:
        raise Unusable(f"{folder}/sta.tsv holds no slack rows")
    if not timing["clocks"]:
        raise Unusable(f"{folder}/sta.tsv holds no clocks")
    return timing


def ports_of(words):
    return [word[len("ports:"):] for text in words for word in text.split() if word.startswith("ports:")]


def read_constraint(timing, words):
    command = words[0]
    if command in ("set_input_delay", "set_output_delay") and "-max" in words:
        clock = words[words.index("-clock") + 1].replace("clocks:", "")
        table_name = "input" if command == "set_input_delay" else "output"
        for port in ports_of(words):
            timing[table_name][port] = (clock, float(words[1]))
    elif command == "set_max_delay" and "-from" in words:
        for port in ports_of(words):
            timing["bounded"].add((port, float(words[-1])))
    elif command == "set_false_path" and "-hold" in words:
        for port in ports_of(words):
            timing["hold_cut"].add(port)
    elif command == "set_driving_cell":
        cell = words[words.index("-lib_cell") + 1]
        for port in ports_of(words):
            timing["driver"][port] = cell
    elif command == "set_clock_uncertainty":
        timing["uncertainty"][(words[-1], words[1].lstrip("-"))] = float(words[2])


CLOCK_INPUT = re.compile(r"^\s*\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.-]+\s+[\d.-]+\s+([\^v])\s+(\S+) \(in\)\s*$")


def clock_inputs(folder):
    found = {}
    for name in ("setup.rpt", "hold.rpt"):
        with open(need(os.path.join(folder, name))) as stream:
            for line in stream:
                match = CLOCK_INPUT.match(line)
                if match and match.group(4) in CLOCK_PORTS:
                    load, slew = float(match.group(1)), float(match.group(2))
                    old = found.get(match.group(4), (0.0, 0.0))
                    found[match.group(4)] = (max(old[0], load), max(old[1], slew))
    return found


def read_ir(folder, layout):
    ir = {}
    for rail in RAILS:
        log = need(os.path.join(folder, "ir", f"{rail}.log"))
        values = {}
        with open(log) as stream:
            for line in stream:
                match = re.match(r"\s*(Total power|Supply voltage|Average IR drop|Worstcase IR drop)\s*:\s*(\S+)", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
        for key in ("Total power", "Supply voltage", "Average IR drop", "Worstcase IR drop"):
            if key not in values:
                raise Unusable(f"{log} has no '{key}' line")
        values["taps"] = tap_currents(need(os.path.join(folder, "ir", f"{rail}.current.csv")),
                                      layout["supply"][rail], layout["unit"])
        ir[rail] = values
    return ir


def tap_currents(path, shapes, unit):
    # The supply is ideal at the pin shapes, so a tap's current is what
    # leaves its shape through every resistor with one node outside it
    boxes = [tuple(value / unit for value in box) for _, box in shapes]
    layers = [layer for layer, _ in shapes]
    currents = [0.0] * len(boxes)
    tolerance = 1e-4

    def which(layer, x, y):
        if layer not in layers:
            return None
        for index, box in enumerate(boxes):
            if layer == layers[index] and box[0] - tolerance <= x <= box[2] + tolerance \
                    and box[1] - tolerance <= y <= box[3] + tolerance:
                return index
        return None

    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise Unusable(f"{path} does not start with the node and current columns")
        for row in rows:
            first = which(row[0], float(row[1]), float(row[2]))
            second = which(row[3], float(row[4]), float(row[5]))
            if (first is None) != (second is None):
                currents[first if first is not None else second] += abs(float(row[6]))
    if not any(currents):
        raise Unusable(f"{path} carries no current out of any tap")
    return currents


# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

def result_line(path, name):
    lines = [line.strip() for line in open(need(path)) if line.startswith(f"check_{name} ")]
    if not lines:
        raise Unusable(f"{path} has no check_{name} result line")
    return lines[-1]


def layout_in_log(path, def_path):
    text = open(path).read()
    named = re.findall(r"^layout (\S+?),", text, re.MULTILINE) + re.findall(r"Reading DEF file: (\S+)", text)
    if not named:
        raise Unusable(f"{path} does not name the layout it read")
    if not any(same_path(name, def_path) for name in named):
        raise Unusable(f"{path} read {named[0]}, not {def_path}")


def read_clock_log(path, def_path):
    layout_in_log(path, def_path)
    clocks = {}
    leads = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    for index, line in enumerate(lines):
        if re.match(r"clock\s+registers\s+min_ns\s+mean_ns\s+max_ns\s+skew_ns", line):
            for row in lines[index + 1:]:
                words = row.split()
                if len(words) >= 6 and words[0] in CLOCK_PORTS:
                    clocks[words[0]] = {"registers": int(words[1]), "min": float(words[2]), "mean": float(words[3]),
                                        "max": float(words[4]), "skew": float(words[5])}
                elif words and words[0].isdigit():
                    continue
                else:
                    break
        if re.match(r"macro\s+clock\s+registers\s+slice_ns\s+macro_ns\s+lead_ns", line):
            for row in lines[index + 1:]:
                words = row.split()
                if len(words) != 6:
                    break
                leads.append(float(words[5]))
    if not clocks:
        raise Unusable(f"{path} has no clock table")
    if not leads:
        raise Unusable(f"{path} has no macro clock lead table")
    return {"clocks": clocks, "leads": leads, "result": result_line(path, "clocks")}


def read_em_log(path, def_path, ir_folder):
    layout_in_log(path, def_path)
    text = open(path).read()
    sources = re.findall(r"rows from (\S+)\.current\.csv", text)
    if not sources or not all(same_path(os.path.dirname(source), ir_folder) for source in sources):
        raise Unusable(f"{path} did not read the currents of {ir_folder}")
    layers = []
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"layer\s+kind\s+worst\s+figure", line)), None)
    if start is None:
        raise Unusable(f"{path} has no layer table")
    for line in lines[start + 1:]:
        match = re.match(r"(\S+)\s+(grid|via)\s+([\d.]+)%\s+([\d.]+ mA(?:/um)? (?:over [\d.]+ um|a cut of \d+))(.*)$",
                         line)
        if not match:
            break
        rail = re.search(r"\b(VDD|VSS)\b", match.group(5))
        point = re.search(r"\(([\d.]+), ([\d.]+)\)", match.group(5))
        if not rail or not point:
            raise Unusable(f"{path} gives no rail or place in: {line}")
        layers.append({"layer": match.group(1), "kind": match.group(2), "worst": float(match.group(3)),
                       "figure": match.group(4), "rail": rail.group(1),
                       "place": f"{float(point.group(1)):.0f}, {float(point.group(2)):.0f}"})
    if not layers:
        raise Unusable(f"{path} has an empty layer table")
    return {"layers": layers, "result": result_line(path, "em")}


def read_taps_log(path, def_path):
    layout_in_log(path, def_path)
    taps = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 6 and words[0] in RAILS and words[1] in ("north", "south", "other"):
                taps[(words[0], round(float(words[2]), 2))] = {"width": float(words[4]), "cuts": int(words[5])}
    if not taps:
        raise Unusable(f"{path} has no tap table")
    return {"taps": taps, "result": result_line(path, "taps")}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def sources_part(arguments, digest, report, mbist_report):
    rows = [
        ["layout", arguments.def_file, f"sha256 {digest[:16]}"],
        ["sign-off run", arguments.signoff, f"{report.get('name', '')} {report['version']}, {report['verdict']}"],
        ["MBIST sign-off run", arguments.mbist_signoff,
         f"{mbist_report.get('name', '')} {mbist_report['version']}, {mbist_report['verdict']}"],
        ["own checks", arguments.checks, "clock trees, supply EM, taps"],
        ["own checks, MBIST", arguments.mbist_checks, "supply EM"],
    ]
    return part("sources", "The figures of these notes come from the runs below.",
                table(["Source", "Folder or file", "Content"], rows))


def outline_part(layout, report):
    unit = layout["unit"]
    x0, y0, x1, y1 = [value / unit for value in layout["die_raw"]]
    k0, l0, k1, l1 = [value / unit for value in layout["keepout"]]
    layers = sorted({layer for layer, box in layout["blockages"] if box == layout["keepout"]},
                    key=lambda name: (name == "placement", name))
    figures = report["figures"]
    for key in ("core_width_um", "core_height_um", "core_area_um2", "cell_area_um2", "macro_area_um2",
                "utilisation_pct", "placed_cells"):
        if key not in figures:
            raise Unusable(f"report.json has no figure {key}")

    # Utilization over the core less the keep-out, as the specification counts it
    c0, d0 = layout["core_origin"][0] / unit, layout["core_origin"][1] / unit
    c1, d1 = c0 + figures["core_width_um"], d0 + figures["core_height_um"]
    overlap = max(0.0, min(c1, k1) - max(c0, k0)) * max(0.0, min(d1, l1) - max(d0, l0))
    used = figures["cell_area_um2"] + figures["macro_area_um2"]
    utilization = 100 * used / (figures["core_area_um2"] - overlap)

    pins_inside = sum(1 for _, _, box in layout["pins"] if box[0] < layout["keepout"][2] and box[1] < layout["keepout"][3])
    pins_inside += sum(1 for rail in RAILS for _, box in layout["supply"][rail]
                       if box[0] < layout["keepout"][2] and box[1] < layout["keepout"][3])
    rows = [
        ["outline", f"{number(x1 - x0, 2)} x {number(y1 - y0, 2)}", "die area"],
        ["core", f"{number(figures['core_width_um'], 2)} x {number(figures['core_height_um'], 2)} "
                 f"from ({number(c0, 2)}, {number(d0, 2)})", "standard-cell rows"],
        ["keep-out", f"({number(k0, 2)}, {number(l0, 2)}) to ({number(k1, 2)}, {number(l1, 2)})",
         "blocked on " + ", ".join(layers)],
        ["cells in the keep-out", str(layout["components_inside"]), "instances placed in it"],
        ["wires in the keep-out", str(layout["wire_points_inside"] + layout["special_points_inside"]),
         "signal and supply route points in it"],
        ["pins in the keep-out", str(pins_inside), "signal and supply pins"],
        ["placed instances", number(figures["placed_cells"], 0), "sign-off count"],
        ["cells and macros", f"{number(used, 0)} um2", "sign-off areas"],
        ["utilization", f"{utilization:.1f}%", "over the core less the keep-out"],
    ]
    return part("outline", "The outline and keep-out of the layout are listed below, in um.",
                table(["Item", "Value", "Note"], rows))


def pins_part(layout):
    unit = layout["unit"]
    groups = {}
    for name, layer, box in layout["pins"]:
        base = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(layout, box)
        if edge == "inside":
            raise Unusable(f"pin {name} lies on no edge of the die")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        width = (box[2] - box[0]) if edge in ("north", "south") else (box[3] - box[1])
        depth = (box[3] - box[1]) if edge in ("north", "south") else (box[2] - box[0])
        entry = groups.setdefault((base, edge, layer), {"count": 0, "low": along, "high": along,
                                                       "width": width, "depth": depth})
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    edge_order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (base, edge, layer), entry in sorted(groups.items(),
                                             key=lambda item: (edge_order[item[0][1]], item[1]["low"], item[0][0])):
        span = number(entry["low"] / unit, 2)
        if entry["count"] > 1:
            span += " to " + number(entry["high"] / unit, 2)
        rows.append([f"``{base}``", edge, layer, str(entry["count"]), span,
                     f"{entry['width'] / unit:.2f} x {entry['depth'] / unit:.2f}"])
    sentence = ("The signal pins are listed below by edge, with their centres along the edge "
                "(y on the west and east edges, x on the north and south edges) and their size "
                "along and across the edge.")
    return part("pins", sentence, table(["Port", "Edge", "Layer", "Pins", "Position (um)", "Size (um)"], rows))


def clocks_part(clock_logs, report, corners):
    rows = []
    for clock in CLOCK_PORTS:
        for corner in corners:
            log = clock_logs.get(corner)
            if clock not in log["clocks"]:
                raise Unusable(f"the func clock check at {corner} has no row for {clock}")
            entry = log["clocks"][clock]
            arrival = report["figures"].get(f"clock_arrival_{clock}_func_{corner}_ns")
            if arrival is None:
                raise Unusable(f"report.json has no clock_arrival_{clock}_func_{corner}_ns")
            skew_item = check_items(report, "clocks", "report.json").get(f"port_skew/func/{corner}/{clock}")
            if not skew_item:
                raise Unusable(f"report.json has no port_skew/func/{corner}/{clock} item")
            port_skew = float(skew_item["text"].split()[0])
            rows.append([f"``{clock}``", corner, str(entry["registers"]), f"{entry['min']:.3f}",
                         f"{entry['mean']:.3f}", f"{entry['max']:.3f}", f"{entry['skew']:.3f}",
                         f"{arrival:.3f}", f"{port_skew:.3f}"])
    sentence = ("The clock trees in the functional mode are listed below, from the clock pin to the "
                "register clock pins, with extracted wires, in ns. The port registers' mean arrival "
                "is the reference of the port budgets.")
    body = table(["Clock", "Corner", "Registers", "Min", "Mean", "Max", "Skew", "Port mean", "Port skew"], rows)
    lead_rows = [[corner, f"{min(clock_logs[corner]['leads']):.3f}", f"{max(clock_logs[corner]['leads']):.3f}"]
                 for corner in corners]
    lead = part("macro-lead", "The macro clocks run ahead of their slices' registers by the leads below.",
                table(["Corner", "Least lead (ns)", "Largest lead (ns)"], lead_rows))
    return part("clocks", sentence, body) + "\n" + lead


def clock_pin_part(timing, inputs, corners):
    rows = []
    for clock in CLOCK_PORTS:
        for corner in corners:
            found = inputs[corner].get(clock)
            if not found:
                raise Unusable(f"the func timing reports at {corner} show no path from the {clock} pin")
            period = timing[corner]["clocks"].get(clock)
            driver = timing[corner]["driver"].get(clock)
            setup = timing[corner]["uncertainty"].get((clock, "setup"))
            hold = timing[corner]["uncertainty"].get((clock, "hold"))
            if None in (period, driver, setup, hold):
                raise Unusable(f"the func constraints at {corner} lack period, driver or uncertainty of {clock}")
            rows.append([f"``{clock}``", corner, f"{period:.3f}", f"{setup:.2f} / {hold:.2f}", driver,
                         f"{found[0]:.1f}", f"{found[1] * 1000:.0f}"])
    sentence = ("Each clock pin is timed as below in the functional mode, with the uncertainty that "
                "covers the clock's jitter (setup / hold), the cell assumed to drive the pin, the load "
                "that the block puts on that driver and the slew that results at the pin.")
    return part("clock-pins", sentence,
                table(["Clock", "Corner", "Period (ns)", "Uncertainty (ns)", "Driver", "Load (fF)", "Slew (ps)"],
                      rows))


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def delay_text(values):
    if not values:
        return "--"
    low, high = min(values), max(values)
    return f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"


def ports_part(timing_by_mode, corners, layout):
    ports = defaultdict(list)
    for name, _, _ in layout["pins"]:
        interface = interface_of(name)
        if interface:
            ports[interface].append(name)
    rows = []
    for mode, timing in timing_by_mode.items():
        for interface, _ in INTERFACES:
            if not ports.get(interface):
                continue
            members = set(ports[interface])
            reference = timing[corners[0]]
            clocks = sorted({reference["input"][port][0] for port in members if port in reference["input"]} |
                            {reference["output"][port][0] for port in members if port in reference["output"]})
            inputs = [reference["input"][port][1] for port in members if port in reference["input"]]
            outputs = [reference["output"][port][1] for port in members if port in reference["output"]]
            bounds = sorted({bound for port, bound in reference["bounded"] if port in members})
            input_text = delay_text(inputs) if inputs else (f"bound {bounds[0]:.3f}" if bounds else "--")
            setups, holds = [], []
            for corner in corners:
                worst_setup = worst_hold = None
                for kind_group, kind, value, end, start in timing[corner]["slack"]:
                    port = start if "/" not in start else end if "/" not in end else None
                    if port not in members:
                        continue
                    if kind in SETUP_KINDS:
                        worst_setup = value if worst_setup is None else min(worst_setup, value)
                    elif kind in HOLD_KINDS:
                        worst_hold = value if worst_hold is None else min(worst_hold, value)
                setups.append("--" if worst_setup is None else f"{worst_setup:+.3f}")
                if worst_hold is None and members & timing[corner]["hold_cut"]:
                    holds.append("cut")
                else:
                    holds.append("--" if worst_hold is None else f"{worst_hold:+.3f}")
            rows.append([interface, mode, ", ".join(clocks) or "--", input_text, delay_text(outputs)]
                        + setups + holds)
    header = (["Interface", "Mode", "Clock", "In", "Out"]
              + [f"Setup, {corner.split('_')[0]}" for corner in corners]
              + [f"Hold, {corner.split('_')[0]}" for corner in corners])
    sentence = ("The largest external delay of each interface, against the port registers' mean clock "
                "arrival, and the worst slack left at its ports are listed below in ns. Setup includes "
                "recovery and hold includes removal. A hold marked cut has a false path, and a dash "
                "marks ports none of whose paths is the worst at its endpoint, so that the run lists "
                "no slack for them.")
    return part("ports", sentence, table(header, rows))


def taps_part(layout, ir, mbist_ir, taps_log):
    unit = layout["unit"]
    rows = []
    for rail in RAILS:
        order = sorted(range(len(layout["supply"][rail])),
                       key=lambda index: (edge_of(layout, layout["supply"][rail][index][1]) != "north",
                                          layout["supply"][rail][index][1][0]))
        for index in order:
            layer, box = layout["supply"][rail][index]
            x0, x1 = box[0] / unit, box[2] / unit
            found = taps_log["taps"].get((rail, round(x0, 2)))
            if not found:
                raise Unusable(f"the tap check has no row for the {rail} tap at x {x0:.2f}")
            flush = ir[rail]["taps"][index] * 1000
            mbist = mbist_ir[rail]["taps"][index] * 1000
            rows.append([rail, edge_of(layout, box), layer, f"{number(x0, 2)} to {number(x1, 2)}",
                         f"{found['width']:.2f}",
                         str(found["cuts"]), f"{flush:.2f}", f"{flush * 1.25:.2f}", f"{mbist:.2f}"])
        total = sum(ir[rail]["taps"]) * 1000
        rows.append([rail, "all", "", "", "", "", f"{total:.2f}", f"{total * 1.25:.2f}",
                     f"{sum(mbist_ir[rail]['taps']) * 1000:.2f}"])
    sentence = ("The supply taps are listed below with the current that each carries in the full flush, "
                "at 1.25 times that, and in the MBIST run. The currents are read from the static IR "
                "analysis, in which every tap is an ideal supply.")
    return part("taps", sentence, table(["Rail", "Edge", "Layer", "x (um)", "Width (um)", "TopVia2 cuts",
                                         "Flush (mA)", "x 1.25 (mA)", "MBIST (mA)"], rows))


def ir_part(report, mbist_report, ir, mbist_ir):
    rows = []
    for label, run, values in (("full flush", report, ir), ("MBIST run", mbist_report, mbist_ir)):
        items = check_items(run, "ir", "report.json")
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            if not item:
                raise Unusable(f"report.json of the {label} has no drop/{rail} item")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             item["text"])
            if not match:
                raise Unusable(f"cannot read the drop/{rail} item: {item['text']}")
            drop, limit = float(match.group(1)), float(match.group(2))
            rows.append([label, rail, f"{values[rail]['Total power'] * 1000:.1f}", f"{drop:.3f}",
                         match.group(3), f"{values[rail]['Average IR drop'] * 1000:.2f}", f"{limit:.1f}",
                         f"{100 * drop / limit:.0f}%",
                         f"{float(match.group(5)):.0f}, {float(match.group(6)):.0f}"])
    sentence = ("The static IR drop of each rail is listed below, from the block's taps, with the power "
                "of the run, the limit at the peak workload, the share of that limit taken and the place "
                "of the worst drop.")
    return part("ir", sentence, table(["Run", "Rail", "Power (mW)", "Worst (%)", "Worst (mV)", "Mean (mV)",
                                       "Limit (%)", "Share", "At x, y (um)"], rows))


def em_part(em, mbist_em):
    mbist_layers = {(entry["layer"], entry["kind"]): entry for entry in mbist_em["layers"]}
    rows = []
    for entry in em["layers"]:
        other = mbist_layers.get((entry["layer"], entry["kind"]))
        if not other:
            raise Unusable(f"the MBIST EM check has no {entry['layer']} row")
        rows.append([entry["layer"], entry["kind"], f"{entry['worst']:.1f}%", f"{other['worst']:.1f}%",
                     entry["figure"], f"{entry['rail']} at {entry['place']}"])
    rows.append(["margin", "", f"{100 - max(entry['worst'] for entry in em['layers']):.1f}%",
                 f"{100 - max(entry['worst'] for entry in mbist_em['layers']):.1f}%",
                 "below the derated limit", ""])
    sentence = ("The worst supply wire and via of each layer is listed below as a share of the derated "
                "limit, at 1.25 times the current of the full flush and of the MBIST run, with the "
                "flush's figure.")
    return part("em", sentence, table(["Layer", "Kind", "Flush", "MBIST", "Figure, flush", "Place, flush (um)"], rows))


def gatesim_part(report):
    items = check_items(report, "gatesim", "report.json")
    runs = {}
    for name, item in items.items():
        netlist, _, run = name.partition("/")
        runs.setdefault(run, {})[netlist] = item
    if not runs:
        raise Unusable("the gate-level check of report.json lists no run")
    rows = []
    for run in sorted(runs):
        both = runs[run]
        for netlist in ("synth", "final"):
            if netlist not in both:
                raise Unusable(f"the gate-level check did not run {run} on the {netlist} netlist")
        rows.append([f"``{run.replace('test=', '+test=')}``", both["synth"]["status"], both["final"]["status"],
                     both["final"]["text"]])
    sentence = ("The sign-off command ran every testbench run on the synthesized and on the final routed "
                "netlist, with the results below.")
    return part("gatesim", sentence, table(["Run", "Synthesized", "Routed", "Routed, as reported"], rows))


def liberty_views(folder):
    path = need(os.path.join(folder, "sta.tcl"))
    for line in open(path):
        if line.startswith("set ::so::libs [list "):
            views = [os.path.basename(name).replace(".lib", "") for name in re.findall(r'"([^"]+\.lib)"', line)]
            if views:
                return views
    raise Unusable(f"{path} names no Liberty files")


def models_part(runs, corners, report, mbist_report):
    rows = []
    for corner in corners:
        views = liberty_views(runs[("func", corner)])
        cells = [view for view in views if view.startswith("sg13g2_")]
        macros = [view for view in views if not view.startswith("sg13g2_")]
        if not cells or not macros:
            raise Unusable(f"the {corner} timing names no cell or no macro Liberty")
        macro_corners = sorted({re.sub(r"^RM_IHPSG13_\w+?_bist_", "", view) for view in macros})
        rows.append([f"timing, {corner}", ", ".join(cells), "macros " + ", ".join(macro_corners)])
    for label, run in (("power, full flush", report), ("power, MBIST run", mbist_report)):
        item = check_items(run, "power", "report.json").get("total")
        if not item:
            raise Unusable(f"the {label} report has no total power item")
        match = re.match(r"[\d.]+ mW on the run (\S+), mode (\w+), corner (\S+)", item["text"])
        if not match:
            raise Unusable(f"cannot read the power item: {item['text']}")
        rows.append([label, f"corner {match.group(3)}, mode {match.group(2)}",
                     f"activity of {match.group(1).replace('test=', '+test=')}"])
    sentence = "The runs used the views and corners below."
    return part("models", sentence, table(["Analysis", "Views or corner", "Note"], rows))


def checks_part(lines):
    rows = []
    for name, line in lines:
        verdict, _, text = line.partition(":")
        text = re.sub(r"^\S+ fws_\w+ with extracted wires, ", "", text.strip())
        rows.append([name, verdict.split()[-1], text])
    return part("checks", "The project's own checks of the layout gave the results below.",
                table(["Check", "Result", "Line"], rows))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the integration notes.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--mbist-signoff", required=True)
    parser.add_argument("--mbist-checks", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Layout and runs
    layout = read_layout(arguments.def_file)
    digest = layout_hash(arguments.def_file)
    report = read_report(arguments.signoff)
    mbist_report = read_report(arguments.mbist_signoff)
    same_layout(report, digest, arguments.signoff)
    same_layout(mbist_report, digest, arguments.mbist_signoff)

    # Timing
    runs, modes, corners = timing_runs(arguments.signoff)
    if "func" not in modes:
        raise Unusable(f"no func mode under {arguments.signoff}/timing")
    timing_by_mode = {mode: {corner: read_timing(runs[(mode, corner)]) for corner in corners} for mode in modes}
    inputs = {corner: clock_inputs(runs[("func", corner)]) for corner in corners}

    # Supply
    ir = read_ir(arguments.signoff, layout)
    mbist_ir = read_ir(arguments.mbist_signoff, layout)

    # Own checks
    clock_logs = {corner: read_clock_log(need(os.path.join(arguments.checks, f"check_clocks_{corner}_func.log")),
                                         arguments.def_file) for corner in corners}
    em = read_em_log(need(os.path.join(arguments.checks, "check_em.log")), arguments.def_file,
                     os.path.join(arguments.signoff, "ir"))
    mbist_em = read_em_log(need(os.path.join(arguments.mbist_checks, "check_em.log")), arguments.def_file,
                           os.path.join(arguments.mbist_signoff, "ir"))
    taps_log = read_taps_log(need(os.path.join(arguments.checks, "check_taps.log")), arguments.def_file)
    check_lines = [("supply EM, flush", em["result"]), ("supply EM, MBIST", mbist_em["result"]),
                   ("taps and keep-out", taps_log["result"])]
    for corner in corners:
        for mode in modes:
            path = need(os.path.join(arguments.checks, f"check_clocks_{corner}_{mode}.log"))
            check_lines.append((f"clock trees, {mode}, {corner.split('_')[0]}",
                                read_clock_log(path, arguments.def_file)["result"]))

    # Document
    header = (
        ".. Generated by scripts/integration_tables.py, do not edit.\n"
        f".. Layout {arguments.def_file}, sign-off run {arguments.signoff} "
        f"({report['verdict']}), MBIST sign-off run {arguments.mbist_signoff},\n"
        f".. own checks {arguments.checks} and {arguments.mbist_checks}.\n"
    )
    parts = [
        sources_part(arguments, digest, report, mbist_report),
        outline_part(layout, report),
        pins_part(layout),
        clocks_part(clock_logs, report, corners),
        clock_pin_part({corner: timing_by_mode["func"][corner] for corner in corners}, inputs, corners),
        ports_part(timing_by_mode, corners, layout),
        taps_part(layout, ir, mbist_ir, taps_log),
        ir_part(report, mbist_report, ir, mbist_ir),
        em_part(em, mbist_em),
        models_part(runs, corners, report, mbist_report),
        gatesim_part(report),
        checks_part(check_lines),
    ]
    temporary = arguments.output + ".new"
    with open(temporary, "w") as stream:
        stream.write(header + "\n" + "\n".join(parts))
    os.replace(temporary, arguments.output)
    print(f"integration_tables: wrote {arguments.output} from {arguments.signoff}")


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"integration_tables FAIL: {error}", file=sys.stderr)
        sys.exit(1)
