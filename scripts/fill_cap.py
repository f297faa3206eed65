# ============================================================================
# fill_cap.py   Estimated fill coupling on a report's worst path
# ============================================================================

import os
import re
import sys

import klayout.db as db

if len(sys.argv) < 4:
    print("usage: fill_cap.py DEF FILLED_GDS TIMING_REPORT...")
    sys.exit(1)
def_file, gds_file, reports = sys.argv[1], sys.argv[2], sys.argv[3:]

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
rules_file = os.path.join(platform, "IHP_rcx_patterns.rules")
tech_lef = os.path.join(platform, "lef", "sg13g2_tech.lef")


def fail(text):
    print("fill_cap FAIL: " + text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Per-um figures from the kit
# ----------------------------------------------------------------------------

# Added capacitance of one side faced by fill: the extraction rules' total
# (coupling plus fringe) of a wire whose neighbour is at a distance, less
# that of the same wire with its neighbour far away, in the rules' distance
# steps from 0.42 um, the closest that fill comes. Fill whose nearest edge
# lies between two steps takes the nearer step's figure. The layer context
# with the largest figure at 0.42 um is used, and fill is taken as
# grounded, so the figure is an upper bound.
NEAREST_FILL = 0.42
figure = {}
with open(rules_file) as stream:
    text = stream.read()
for number, context, rows in re.findall(
        r"^Metal (\d) ((?:OVER|UNDER)[ \d]*(?:UNDER \d+)?)\nDIST count \d+ width [\d.]+\n(.*?)END DIST",
        text, re.S | re.M):
    table = [tuple(float(value) for value in row.split()) for row in rows.strip().splitlines()]
    totals = {row[0]: row[1] + row[2] for row in table if row[0] >= NEAREST_FILL}
    if NEAREST_FILL not in totals:
        continue
    far = min(totals.values())
    added = (totals[NEAREST_FILL] - far) * 1000.0
    name = f"Metal{number}"
    if added > figure.get(name, (0.0, ""))[0]:
        bands = [(distance, (total - far) * 1000.0) for distance, total in sorted(totals.items())]
        figure[name] = (added, f"Metal {number} {context.strip()}", bands)
if not figure:
    fail(f"no coupling tables read from {rules_file}")

widths = {}
with open(tech_lef) as stream:
    layer = None
    for line in stream:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer in LAYERS and layer not in widths:
            widths[layer] = float(words[1])

# ----------------------------------------------------------------------------
# Worst path of each report
# ----------------------------------------------------------------------------

# A stage's delay is scaled with its load, which bounds a cell's added
# delay. A macro's clock to output is mostly its own access time (6.4 ns of
# 6.6 ns at slow), so for a macro stage the bound is the steepest slope of
# its output delay tables against load, in ns/pF (ps/fF), times the added
# load.
MACRO_LIBS = {cell: os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib",
                                 f"{cell}_slow_1p08V_125C.lib")
              for cell in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")}
macro_slope = {}
for cell, path in MACRO_LIBS.items():
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no Liberty of {cell}: {error}")
    steepest = 0.0
    for loads, values in re.findall(
            r"cell_(?:rise|fall)\(\w+\) \{\s*index_1\(\"[^\"]*\"\);\s*index_2\(\"([^\"]*)\"\);\s*values \(([^;]*)\);",
            text):
        load = [float(value) for value in loads.split(",")]
        for row in re.findall(r"\"([^\"]*)\"", values):
            delay = [float(value) for value in row.split(",")]
            if len(delay) != len(load):
                fail(f"a delay table of {cell} has {len(delay)} values for {len(load)} loads")
            steepest = max(steepest, max((delay[i + 1] - delay[i]) / (load[i + 1] - load[i])
                                         for i in range(len(load) - 1)))
    if steepest <= 0.0:
        fail(f"no output delay table read from {path}")
    macro_slope[cell] = steepest

STAGE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
WIRE = re.compile(r"^\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+\S+ \(\S+\)\s*$")
paths = []
for report in reports:
    with open(report) as stream:
        blocks = stream.read().split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no path in {report}")
    scored = []
    for block in blocks:
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        kind = re.search(r"Path Type: (max|min)", block)
        if not slack or not kind:
            fail(f"a path in {report} has no slack or type")
        scored.append((float(slack.group(1)), kind.group(1), block))
    # Every path of the report is estimated; the table is printed for the
    # worst one
    for order, (slack, kind, block) in enumerate(sorted(scored, key=lambda entry: entry[0])):
        start = block.split()[0]
        section = "launch clock"
        stages = []
        for line in block.splitlines():
            if "data arrival time" in line:
                section = "capture clock"
            if "data required time" in line:
                break
            match = STAGE.match(line)
            if match:
                fanout, cap, delay, pin, cell = match.groups()
                instance, _, pin_name = pin.rpartition("/")
                key = ("PIN", pin) if cell == "in" else (instance, pin_name)
                stages.append([section, key, float(cap), float(delay), cell or ""])
            # The wire delay to the next pin grows with the net's load as well
            wire = WIRE.match(line)
            if wire and stages and not match:
                stages[-1][3] += float(wire.group(1))
            if section == "launch clock" and re.search(r"\s" + re.escape(start) + r"/\S+ \(", line):
                section = "data"
        paths.append((report, kind, slack, start, stages, order == 0))

# ----------------------------------------------------------------------------
# Routed wires of those nets
# ----------------------------------------------------------------------------

wanted = {stage[1] for path in paths for stage in path[4]}
nets = {}
rule_widths = {}
units = 1000.0
with open(def_file) as stream:
    section = None
    statement = []
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NONDEFAULTRULES"):
            section = "rules"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section:
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement).replace("\\", "")
                statement = []
                if section == "rules":
                    for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", text):
                        rule_widths.setdefault(text.split()[1], {})[layer] = float(width) / units
                    continue
                head = text.split("+", 1)[0]
                pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                found = pins & wanted
                if found:
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                    nets[text.split()[1]] = (found, rule.group(1) if rule else None,
                                             re.sub(r"\+ [A-Z]+.*$", "", routed))

net_of = {pin: name for name, (found, rule, routed) in nets.items() for pin in found}
missing = wanted - set(net_of)
if missing:
    fail(f"no routed net in {def_file} for {sorted(missing)[:3]}")

# ----------------------------------------------------------------------------
# Fill beside each wire
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = units * layout.dbu


def faced_length(layer, box, horizontal):
    index = layout.find_layer(LAYERS[layer], 22)
    if index is None:
        return 0.0
    found = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
    spans = sorted((polygon.bbox().left, polygon.bbox().right) if horizontal else
                   (polygon.bbox().bottom, polygon.bbox().top) for polygon in found.each())
    length, end = 0, None
    for low, high in spans:
        low = max(low, end) if end is not None else low
        if high > low:
            length += high - low
        end = high if end is None else max(end, high)
    return length * layout.dbu


measured = {}
for name, (found, rule, routed) in nets.items():
    lengths = {}
    for piece in routed.split("NEW"):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        piece = re.sub(r"RECT \([^)]*\)", "", piece)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        width = rule_widths.get(rule, {}).get(layer, widths.get(layer, 0.2))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if (x0, y0) == (x1, y1):
                continue
            if layer not in figure:
                fail(f"net {name} has wire on {layer}, which has no coupling figure")
            x0, x1 = sorted((x0 / units, x1 / units))
            y0, y1 = sorted((y0 / units, y1 / units))
            half = width / 2
            bands = figure[layer][2]
            covered = []
            for distance, _ in bands:
                reach = half + distance
                if y0 == y1:
                    sides = [db.DBox(x0, y0 + half, x1, y0 + reach), db.DBox(x0, y0 - reach, x1, y0 - half)]
                else:
                    sides = [db.DBox(x0 + half, y0, x0 + reach, y1), db.DBox(x0 - reach, y0, x0 - half, y1)]
                covered.append(sum(faced_length(layer, side.to_itype(layout.dbu), y0 == y1) for side in sides))
            # Length whose nearest fill lies in each step, taken at the
            # step's nearer distance
            added = 0.0
            for index in range(len(bands) - 1):
                added += (covered[index + 1] - covered[index]) * bands[index][1]
            if covered[0] > 0:
                fail(f"net {name} has fill closer than {bands[0][0]} um on {layer}")
            total, beside, extra = lengths.get(layer, (0.0, 0.0, 0.0))
            lengths[layer] = (total + (x1 - x0) + (y1 - y0), beside + covered[-1], extra + added)
    measured[name] = lengths

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

print("Per-um figures (added capacitance of one side faced by fill, upper bound):")
for layer in sorted(figure):
    steps = ", ".join(f"{distance:g} um {value * 1000:.1f}" for distance, value in figure[layer][2])
    print(f"  {layer:7s} aF/um at {steps}   rules table '{figure[layer][1]}'")

summary = {}
for report, kind, slack, start, stages, worst in paths:
    text = []

    def show(line=""):
        text.append(line)
    show(f"\n{'setup' if kind == 'max' else 'hold'} path from {start}, slack {slack:+.4f} ns ({report})")
    show(f"  {'section':14s} {'net':34s} {'wire um':>9s} {'faced um':>9s} {'added fF':>9s} "
          f"{'net fF':>8s} {'delay ns':>9s} {'bound ps':>9s}  faced/wire um by layer")
    totals = {}
    bounds = []
    for section, key, cap, delay, cell in stages:
        name = net_of[key]
        lengths = measured[name]
        wire = sum(total for total, beside, extra in lengths.values())
        faced = sum(beside for total, beside, extra in lengths.values())
        added = sum(extra for total, beside, extra in lengths.values())
        if cell in macro_slope:
            bound = macro_slope[cell] * added
        else:
            bound = delay * added / cap * 1000.0 if cap > 0 else 0.0
        bounds.append(bound)
        totals.setdefault(section, [0.0, 0.0])
        totals[section][0] += added
        totals[section][1] += bound
        by_layer = " ".join(f"{layer.replace('Metal', 'M')} {beside:.1f}/{total:.1f}"
                            for layer, (total, beside, extra) in sorted(lengths.items()))
        show(f"  {section:14s} {name[:34]:34s} {wire:9.1f} {faced:9.1f} {added:9.3f} "
              f"{cap:8.2f} {delay:9.4f} {bound:9.2f}  {by_layer}")
    for section, (added, bound) in totals.items():
        show(f"  {section}: +{added:.3f} fF, stage delay at most +{bound:.2f} ps")
    # Setup loses at most what the launch clock and data gain, hold at most
    # what the capture clock gains. Nets on both clock paths are left out,
    # since pessimism removal cancels what they add to either.
    common = ({stage[1] for stage in stages if stage[0] == "launch clock"} &
              {stage[1] for stage in stages if stage[0] == "capture clock"})
    losing = ("launch clock", "data") if kind == "max" else ("capture clock",)
    loss = sum(bounds[index] for index, stage in enumerate(stages)
               if stage[0] in losing and stage[1] not in common)
    show(f"  {len(common)} nets shared by both clock paths left out")
    show(f"  estimate: slack {slack:+.4f} ns loses at most {loss:.2f} ps to fill coupling")
    summary.setdefault(report, []).append((slack - loss / 1000.0, slack, loss, start, worst, text))

# The table of the worst path, and of the path with the least slack at the
# bound where that is another
for report, rows in summary.items():
    least = min(rows, key=lambda row: row[0])
    for row in rows:
        if row[4] or row is least:
            print("\n".join(row[5]))

print()
for report, rows in summary.items():
    left, slack, loss, start = min(rows, key=lambda row: row[0])[:4]
    short = sum(1 for row in rows if row[0] < 0)
    print(f"{report}: {len(rows)} paths; least slack left at the bound {left:+.4f} ns "
          f"(from {start}, {slack:+.4f} ns less at most {loss:.2f} ps); {short} paths under 0 at the bound")
