# ============================================================================
# check_em.py   Supply electromigration against the derated limit
# ============================================================================

import argparse
import bisect
import csv
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

import odb

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PEAK_MARGIN    = 1.25   # the reports hold the peak workload's current
DESIGN_SHARE   = 0.7    # of the LEF's DC limit
LIFETIME_SHARE = 0.5    # 125 C junction over 15 years
BUCKET_UM      = 10.0
TOLERANCE_UM   = 0.005

PLATFORM = os.environ.get("PLATFORM_DIR", "")
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", ""),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# Fill cells hold only their supply rails and no device, so they draw no
# current and the power report may leave them out
NO_CURRENT_MASTERS = ["sg13g2_fill_*"]

# The report prints currents to four digits, so a rail row continues a pin
# row when the two agree to this share
SAME_CURRENT = 0.002

# A pin row that crosses a rail takes the rail's width only where a row of
# that rail, within this distance of the crossing, carries its excess. The
# solver sends a rail's current through the terminals of the cells along
# it, so rail rows beside a crossing can carry almost nothing while the
# same current runs a few um away (release 1.2: 73 uA across a decap cell
# and the cell above it, 76 uA on the rail 3.5 um west, and no rail row
# over 5.2 uA along the 18 um of rail east of that).
RAIL_REACH = 20.0
NEGLIGIBLE_W = 1e-9

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
CURRENT_UNITS = {"a": 1.0e3, "ma": 1.0, "ua": 1.0e-3}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report_dir")
parser.add_argument("--lef", default=KIT_LEF)
parser.add_argument("--power", required=True, help="power per instance (instances.tsv)")
parser.add_argument("--supply-voltage", type=float, default=1.2)
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def give_up(text):
    print("FAIL: " + text)
    print("check_em FAIL: " + text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DC limits of the technology LEF
# ----------------------------------------------------------------------------

# A routing layer's value is in mA per um of width. The kit states its cut
# layers' values per cut, as its layout rules do, so they are read that way.
def read_lef_limits(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        give_up(f"cannot read the technology LEF: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not density:
            limits[name] = None
            continue
        value = density.group(1).split()
        if len(value) != 1 or not re.fullmatch(r"[0-9.eE+-]+", value[0]):
            limits[name] = "table"
            continue
        limits[name] = float(value[0])
    if not limits:
        give_up(f"no routing or cut layer found in {path}")
    return limits


dc_limits = read_lef_limits(arguments.lef)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [m + ".lef" for m in MACROS]
for lef in lefs:
    if not os.path.isfile(os.path.join(PLATFORM, "lef", lef)):
        give_up(f"no {lef} under PLATFORM_DIR ({PLATFORM or 'not set'})")
    odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
if not os.path.isfile(arguments.def_file):
    give_up(f"no layout {arguments.def_file}")
try:
    chip = odb.read_def(db.getTech(), arguments.def_file)
except RuntimeError as error:
    give_up(f"cannot read {arguments.def_file}: {error}")
if chip is None:
    give_up(f"cannot read {arguments.def_file}")
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
tech = db.getTech()

supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not supply_nets:
    give_up(f"{arguments.def_file} has no net of USE POWER or GROUND")


def cut_between(lower, upper):
    low, high = tech.findLayer(lower), tech.findLayer(upper)
    if low is None or high is None:
        return None
    if low.getRoutingLevel() > high.getRoutingLevel():
        low, high = high, low
    cut = low.getUpperLayer()
    if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != high.getName():
        return None
    return cut.getName()


# Rectangles in um, filed by layer and by square buckets of the die
class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(layer, i, j)].append((box, payload))

    def holding(self, layer, points):
        x, y = points[0]
        found = []
        for box, payload in self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            if all(box[0] - TOLERANCE_UM <= px <= box[2] + TOLERANCE_UM and
                   box[1] - TOLERANCE_UM <= py <= box[3] + TOLERANCE_UM for px, py in points):
                found.append((box, payload))
        return found


def um_box(rect):
    return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)


# The power report names instances without the DEF's escapes
def plain_name(inst):
    return inst.getName().replace("\\", "")


def box_gap(first, second):
    return max(first[0] - second[2], second[0] - first[2], first[1] - second[3], second[1] - first[3])


# Vias of one net on one cut layer closer than that layer's cut spacing form
# one array, because the solver joins them and reports the array's current
# over a few of its nodes, not cut by cut
def via_arrays(placed, spacing):
    parent = list(range(len(placed)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    index = ShapeIndex()
    for i, (box, _, _) in enumerate(placed):
        index.add("cut", box, i)
    for i, (box, _, _) in enumerate(placed):
        x0, y0, x1, y1 = box
        seen = set()
        for bi in range(int((x0 - spacing) // BUCKET_UM), int((x1 + spacing) // BUCKET_UM) + 1):
            for bj in range(int((y0 - spacing) // BUCKET_UM), int((y1 + spacing) // BUCKET_UM) + 1):
                for other_box, j in index.buckets.get(("cut", bi, bj), []):
                    if j > i and j not in seen and box_gap(box, other_box) < spacing:
                        seen.add(j)
                        parent[root(j)] = root(i)
    arrays = {}
    for i, (box, name, cuts) in enumerate(placed):
        array = arrays.setdefault(root(i), {"names": set(), "cuts": 0, "box": list(box),
                                            "current": 0.0, "rows": 0})
        array["names"].add(name)
        array["cuts"] += cuts
        array["box"] = [min(array["box"][0], box[0]), min(array["box"][1], box[1]),
                        max(array["box"][2], box[2]), max(array["box"][3], box[3])]
    return list(arrays.values())


# Grid wires and vias, and the supply pin shapes of cells and macros with
# the instance that owns them
wires = {}
vias = {}
macro_names = set()
for net in supply_nets:
    wire_index, via_index = ShapeIndex(), ShapeIndex()
    placed = defaultdict(list)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = um_box(sbox)
            if not sbox.isVia():
                wire_index.add(sbox.getTechLayer().getName(), box,
                               (min(box[2] - box[0], box[3] - box[1]), "grid", None))
                continue
            via = sbox.getBlockVia() or sbox.getTechVia()
            cuts = defaultdict(int)
            for shape in via.getBoxes():
                if shape.getTechLayer().getType() == "CUT":
                    cuts[shape.getTechLayer().getName()] += 1
            for cut_layer, count in cuts.items():
                placed[cut_layer].append((box, via.getName(), count))
    for cut_layer, cut_vias in placed.items():
        spacing = tech.findLayer(cut_layer).getSpacing() / unit
        for array in via_arrays(cut_vias, spacing):
            via_index.add(cut_layer, tuple(array["box"]), array)

    for iterm in net.getITerms():
        owner = plain_name(iterm.getInst())
        if iterm.getInst().isBlock():
            macro_names.add(owner)
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                box = um_box(rect)
                wire_index.add(layer.getName(), box, (min(box[2] - box[0], box[3] - box[1]), "pin", owner))
    wires[net.getName()] = wire_index
    vias[net.getName()] = via_index

# ----------------------------------------------------------------------------
# Power per instance
# ----------------------------------------------------------------------------

if arguments.supply_voltage <= 0:
    give_up(f"supply voltage {arguments.supply_voltage} V is not positive")
try:
    stream = open(arguments.power, newline="")
except OSError as error:
    give_up(f"cannot read the power report: {error}")
own_current = {}
with stream:
    reader = csv.reader(stream, delimiter="\t")
    header = [field.strip() for field in next(reader, [])]
    if "instance" not in header or "total_w" not in header:
        give_up(f"{arguments.power}: header has no instance and total_w columns")
    name_column, power_column = header.index("instance"), header.index("total_w")
    negative = []
    negligible = []
    for line, row in enumerate(reader, start=2):
        if not row:
            continue
        try:
            if len(row) != len(header):
                raise ValueError
            watts = float(row[power_column])
        except ValueError:
            fault(f"{arguments.power}:{line}: cannot read {' '.join(row)}")
            continue
        # The antenna diodes' internal power tables give a few pW below
        # zero, which draws no supply current; anything larger is a fault
        if watts < -NEGLIGIBLE_W:
            negative.append(row[name_column])
        elif watts < 0:
            negligible.append(row[name_column])
            watts = 0.0
        own_current[row[name_column]] = watts / arguments.supply_voltage * 1e3
    if negative:
        fault(f"{arguments.power} gives negative power for {len(negative)} instances, first {negative[0]}")
    if negligible:
        print(f"{len(negligible)} instances under 0 W by less than {NEGLIGIBLE_W:g} W, taken as 0, "
              f"first {negligible[0]}")
if not own_current:
    give_up(f"{arguments.power} names no instance")
print(f"Power of {len(own_current)} instances from {arguments.power}, at {arguments.supply_voltage} V")

missing = []
exempt = defaultdict(int)
layout_names = set()
for inst in block.getInsts():
    name = plain_name(inst)
    layout_names.add(name)
    if name in own_current:
        continue
    master = inst.getMaster().getName()
    if any(fnmatch.fnmatch(master, pattern) for pattern in NO_CURRENT_MASTERS):
        exempt[master] += 1
    else:
        missing.append(name)
if missing:
    fault(f"{len(missing)} instances are missing from the power report, first {missing[0]}")
strangers = [name for name in own_current if name not in layout_names]
if strangers:
    fault(f"{len(strangers)} instances of the power report are not in the layout, first {strangers[0]}")

# ----------------------------------------------------------------------------
# Current reports
# ----------------------------------------------------------------------------

def limit_of(layer):
    value = dc_limits.get(layer, "missing")
    if value == "missing":
        return None, f"layer {layer} is not in {arguments.lef}"
    if value is None:
        return None, f"layer {layer} has no DCCURRENTDENSITY in {arguments.lef}"
    if value == "table":
        return None, f"layer {layer} has a DCCURRENTDENSITY table, which this check does not read"
    return value * DESIGN_SHARE * LIFETIME_SHARE, None


def read_header(row, path):
    names = [field.strip() for field in row]
    unit_scale = None
    stripped = []
    for name in names:
        match = re.fullmatch(r"(.*?)\s*\((\w+)\)", name)
        if match and match.group(1) == "Current":
            if match.group(2).lower() not in CURRENT_UNITS:
                give_up(f"{path}: current unit {match.group(2)} is not known")
            unit_scale = CURRENT_UNITS[match.group(2).lower()]
            name = "Current"
        stripped.append(name)
    if stripped != COLUMNS:
        give_up(f"{path}: header is {','.join(names)}, not {','.join(COLUMNS)}")
    # The solver writes amperes and says so nowhere in the file
    return CURRENT_UNITS["a"] if unit_scale is None else unit_scale


# The solver's nodes lie on a coarse grid, so a via connection can end a
# little outside its array. It then goes to the nearest array, if that lies
# closer to its middle than the connection is long.
def nearest_array(index, cut_layer, points):
    (x0, y0), (x1, y1) = points
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    reach = max(abs(x1 - x0), abs(y1 - y0))
    best = []
    for bi in range(int((middle[0] - reach) // BUCKET_UM), int((middle[0] + reach) // BUCKET_UM) + 1):
        for bj in range(int((middle[1] - reach) // BUCKET_UM), int((middle[1] + reach) // BUCKET_UM) + 1):
            for box, record in index.buckets.get((cut_layer, bi, bj), []):
                gap = box_gap(box, (middle[0], middle[1], middle[0], middle[1]))
                if gap < reach and (not best or gap < best[0][0]):
                    best = [(gap, box, record)]
    return [(box, record) for _, box, record in best]


worst = {}
pin_worst = {}
pins_over = defaultdict(int)
pin_rows_seen = []
supply_names = {net.getName() for net in supply_nets}
for path in sorted(glob.glob(os.path.join(arguments.report_dir, "*.current.csv"))):
    if os.path.basename(path)[:-len(".current.csv")] not in supply_names:
        fault(f"{path} is for a net that the layout does not hold as a supply")


def judge(layer, kind, ratio, figure, where):
    table = pin_worst if kind == "pin" else worst
    if layer not in table or ratio > table[layer][1]:
        table[layer] = (kind, ratio, figure, where)


def on_grid(index, layer, point):
    return any(payload[1] == "grid" for _, payload in index.holding(layer, [point]))


for net in supply_nets:
    name = net.getName()
    path = os.path.join(arguments.report_dir, f"{name}.current.csv")
    try:
        stream = open(path, newline="")
    except OSError as error:
        fault(f"no current report for {name}: {error}")
        continue
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fault(f"{path} is empty")
            continue
        to_ma = read_header(header, path)
        segments = 0
        unplaced = []
        used_vias = []
        pin_rows = []
        grid_ends = defaultdict(list)
        nearby = 0
        side_by_side = defaultdict(list)
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(COLUMNS):
                fault(f"{path}:{line}: {len(row)} fields, not {len(COLUMNS)}")
                continue
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                points = [(float(row[1]), float(row[2])), (float(row[4]), float(row[5]))]
                current = abs(float(row[6])) * to_ma * PEAK_MARGIN
            except ValueError:
                fault(f"{path}:{line}: cannot read {','.join(row)}")
                continue
            segments += 1

            # Wire segment: the widest shape that holds both nodes sets the
            # width, and a segment across two shapes takes the narrower end
            if layer0 == layer1:
                limit, problem = limit_of(layer0)
                if problem:
                    fault(f"{path}:{line}: {problem}")
                    continue
                held = wires[name].holding(layer0, points)
                grid = [(payload[0], box) for box, payload in held if payload[1] == "grid"]
                pins = [payload[0] for _, payload in held if payload[1] == "pin"]
                if grid:
                    width, box = max(grid)
                    kind = "grid"
                    along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
                    start, end = sorted((points[0][along], points[1][along]))
                    if end > start:
                        side_by_side[(layer0, box)].append((start, end, current))
                elif pins:
                    width, kind = max(pins), "pin"
                else:
                    ends = [[payload for _, payload in wires[name].holding(layer0, [point])]
                            for point in points]
                    if not all(ends):
                        unplaced.append(line)
                        continue
                    width = min(max(payload[0] for payload in end) for end in ends)
                    kind = "grid" if any(payload[1] == "grid" for end in ends for payload in end) else "pin"
                if kind == "pin":
                    pin_rows.append((layer0, points, current, width))
                    continue
                for point in points:
                    grid_ends[(layer0, point)].append((current, width))
                density = current / width
                judge(layer0, kind, density / limit,
                      f"{density:.3f} mA/um over {width:.2f} um", f"{name} {points[0]} {points[1]}")
                continue

            # Via: the report splits an array into several connections, so
            # they are summed back into the array and shared over its cuts
            cut_layer = cut_between(layer0, layer1)
            if cut_layer is None:
                fault(f"{path}:{line}: {layer0} and {layer1} are not adjacent layers")
                continue
            # A node of the lower layer may lie off the array, on the rail
            # beside it, so an array that holds either node will do
            holders = vias[name].holding(cut_layer, points)
            if not holders:
                holders = (vias[name].holding(cut_layer, points[1:])
                           or vias[name].holding(cut_layer, points[:1]))
            if not holders:
                holders = nearest_array(vias[name], cut_layer, points)
                nearby += 1 if holders else 0
            if not holders:
                unplaced.append(line)
                continue
            _, record = min(holders, key=lambda item: (item[0][2] - item[0][0]) * (item[0][3] - item[0][1]))
            if record["rows"] == 0:
                used_vias.append((cut_layer, record))
            record["current"] += current
            record["rows"] += 1

        # The solver meshes a wide strap near vias with nodes side by side,
        # so rows that run in parallel share one cross-section: their
        # currents are added wherever they overlap along the strap
        for (layer, box), spans in side_by_side.items():
            if len(spans) < 2:
                continue
            width = min(box[2] - box[0], box[3] - box[1])
            limit, _ = limit_of(layer)
            events = sorted([(start, current, 1) for start, _, current in spans] +
                            [(end, -current, -1) for _, end, current in spans])
            total, rows = 0.0, 0
            for index, (place, change, count) in enumerate(events):
                total += change
                rows += count
                following = events[index + 1][0] if index + 1 < len(events) else place
                if rows > 1 and following > place:
                    density = total / width
                    judge(layer, "grid", density / limit,
                          f"{density:.3f} mA/um over {width:.2f} um, {rows} rows",
                          f"{name} strap ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f}) "
                          f"from {place:.2f} to {following:.2f}")

        # Pin rows. The solver joins all shapes of one instance's supply pin
        # through its terminal node at almost no resistance, so a rail's
        # current between two vias can run through pin stubs and their
        # terminals instead of along the rail. Such a row carries more than
        # its instances draw and goes on, directly or through more such
        # rows, along the rail with the same current. It is judged at the
        # rail's width, as is one that crosses a rail with more than its
        # instances draw. Every other pin row is judged at the width of the
        # pin shape that holds it.
        judged_pins = []
        for layer, points, current, width in pin_rows:
            off_grid = [point for point in points if not on_grid(wires[name], layer, point)]
            owners = sorted({payload[2] for point in (off_grid or points)
                             for _, payload in wires[name].holding(layer, [point]) if payload[1] == "pin"})
            own = max((own_current.get(owner, 0.0) for owner in owners), default=0.0) * PEAK_MARGIN
            judged_pins.append([layer, points, current, width, owners, own, None])
        # Rail rows by rail, sorted along it, for the crossing rule: spans
        # are short, so those that reach a point start within the longest
        # span and the reach before it
        rail_spans = {}

        def rail_current_near(layer, box, point):
            key = (layer, box)
            if key not in rail_spans:
                spans = sorted(side_by_side.get(key, []))
                longest = max((end - start for start, end, _ in spans), default=0.0)
                rail_spans[key] = ([start for start, _, _ in spans], spans, longest)
            starts, spans, longest = rail_spans[key]
            along = point[0] if box[2] - box[0] >= box[3] - box[1] else point[1]
            first = bisect.bisect_left(starts, along - RAIL_REACH - longest)
            last = bisect.bisect_right(starts, along + RAIL_REACH)
            return max((current for start, end, current in spans[first:last]
                        if start - RAIL_REACH <= along <= end + RAIL_REACH), default=0.0)

        changed = True
        not_rails = set()
        crossed = {}
        while changed:
            changed = False
            for row in judged_pins:
                layer, points, current, _, _, own, rail = row
                if rail is not None or current <= own:
                    continue
                for point in points:
                    for other, other_width in grid_ends.get((layer, point), []):
                        if abs(other - current) <= SAME_CURRENT * current:
                            rail = max(rail or 0.0, other_width)
                # A row whose ends lie off a rail on either side of it, and
                # that carries more than its instances draw, takes the rail's
                # current across it through the terminal. Where cells along
                # the rail add their own current no single rail row matches
                # it, and the row takes the width of the rail that it crosses.
                on_rail = [any(payload[1] == "grid" for _, payload in wires[name].holding(layer, [point]))
                           for point in points]
                # The excess must be the rail's: a rail row of that rail
                # within RAIL_REACH of the crossing carries at least the
                # row's current beyond its instances' own. A row whose
                # excess no rail row carries is judged at the pin's width.
                # The rails that a row crosses do not change from one pass
                # to the next, so each row is measured once
                if rail is None and current > own * (1.0 + SAME_CURRENT) and not any(on_rail):
                    if id(row) not in crossed:
                        crossed[id(row)] = None
                        middle = tuple((a + b) / 2.0 for a, b in zip(*points))
                        excess = current - own
                        for box, payload in wires[name].holding(layer, [middle]):
                            if payload[1] != "grid":
                                continue
                            carried = rail_current_near(layer, box, middle)
                            if carried >= excess * (1.0 - SAME_CURRENT):
                                crossed[id(row)] = max(crossed[id(row)] or 0.0, payload[0])
                            else:
                                not_rails.add(id(row))
                    if crossed[id(row)] is not None:
                        rail = max(rail or 0.0, crossed[id(row)])
                if rail is not None:
                    row[6] = rail
                    changed = True
                    for point in points:
                        grid_ends[(layer, point)].append((current, rail))

        through_rail = 0
        for layer, points, current, width, owners, own, rail in judged_pins:
            limit, _ = limit_of(layer)
            owner_text = owners[0] if owners else "no instance"
            if len(owners) > 1:
                owner_text += f" and {len(owners) - 1} more"
            where = f"{name} {points[0]} {points[1]} at {owner_text}"
            if rail is not None:
                through_rail += 1
                density = current / rail
                judge(layer, "grid", density / limit,
                      f"{density:.3f} mA/um over {rail:.2f} um, rail", where)
            else:
                density = current / width
                judge(layer, "pin", density / limit, f"{density:.3f} mA/um over {width:.2f} um", where)
                pins_over[layer] += 1 if density > limit else 0
            pin_rows_seen.append((current, name, owner_text, own, "rail" if rail is not None else "pin",
                                  rail if rail is not None else width, density / limit, layer, points,
                                  any(owner in macro_names for owner in owners)))

        if segments == 0:
            fault(f"{path} holds no segment")
        if unplaced:
            fault(f"{path}: {len(unplaced)} rows lie on no {name} shape of the layout, "
                  f"first at line {unplaced[0]}")
        for cut_layer, record in used_vias:
            limit, problem = limit_of(cut_layer)
            if problem:
                fault(f"{path}: {problem}")
                continue
            per_cut = record["current"] / record["cuts"]
            x0, y0, x1, y1 = record["box"]
            judge(cut_layer, "via", per_cut / limit,
                  f"{per_cut:.4f} mA a cut of {record['cuts']}",
                  f"{name} {'/'.join(sorted(record['names']))} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")
        print(f"{name}: {segments} rows from {path}, {len(used_vias)} via arrays, "
              f"{nearby} via rows placed by the nearest array, "
              f"{len(pin_rows)} rows on cell and macro pins, {through_rail} of them carrying a rail's current, "
              f"{sum(1 for row in judged_pins if id(row) in not_rails and row[6] is None)} crossings of a rail "
              f"whose rows do not carry the excess")

# ----------------------------------------------------------------------------
# Supply pins of cells and macros
# ----------------------------------------------------------------------------

# Each instance's own current is taken through the narrowest shape of each
# of its supply pins, which bounds the current in any part of the pin
narrowest = {}


def pin_widths(mterm):
    key = (mterm.getMaster().getName(), mterm.getName())
    if key not in narrowest:
        widths = {}
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if box.isVia() or layer is None or layer.getType() != "ROUTING":
                    continue
                width = min(box.getDX(), box.getDY()) / tech.getDbUnitsPerMicron()
                widths[layer.getName()] = min(width, widths.get(layer.getName(), width))
        narrowest[key] = widths
    return narrowest[key]


supply_pins = {}
for net in supply_nets:
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = plain_name(inst)
        current = own_current.get(name, 0.0) * PEAK_MARGIN
        widths = pin_widths(iterm.getMTerm())
        if not widths:
            fault(f"supply pin {iterm.getMTerm().getName()} of {inst.getMaster().getName()} has no routing shape")
            continue
        for layer, width in widths.items():
            limit, problem = limit_of(layer)
            if problem:
                fault(problem)
                continue
            ratio = current / width / limit
            if name not in supply_pins or ratio > supply_pins[name][5]:
                supply_pins[name] = (inst.getMaster().getName(), net.getName(), layer,
                                     current / PEAK_MARGIN, width, ratio, inst.isBlock())
for name, (master, net_name, layer, current, width, ratio, _) in supply_pins.items():
    if ratio > 1.0:
        fault(f"{name} ({master}) draws {current * 1e3:.2f} uA, {ratio:.1%} of the derated limit "
              f"over its {width:.3f} um {layer} {net_name} pin shape")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

print()
print(f"Current x {PEAK_MARGIN}, limit {DESIGN_SHARE * LIFETIME_SHARE:.0%} of the LEF's DC value")
print(f"{'layer':<10} {'kind':<5} {'worst':>8}  {'figure':<38} place")
for net_layer in tech.getLayers():
    layer = net_layer.getName()
    if layer in worst:
        kind, ratio, figure, where = worst[layer]
        print(f"{layer:<10} {kind:<5} {ratio:8.1%}  {figure:<38} {where}")
        if ratio > 1.0:
            fault(f"{layer} at {ratio:.1%} of its derated limit ({where})")

if pin_worst:
    print()
    print("Solver rows on cell and macro pins, at the width of the pin shape")
    for net_layer in tech.getLayers():
        layer = net_layer.getName()
        if layer in pin_worst:
            kind, ratio, figure, where = pin_worst[layer]
            print(f"{layer:<10} {kind:<5} {ratio:8.1%}  {figure:<38} {where}")
            if ratio > 1.0:
                fault(f"{pins_over[layer]} solver rows on {layer} pins over the derated limit, "
                      f"worst {ratio:.1%} ({where})")

row_header = (f"{'net':<5} {'row uA':>9} {'own uA':>9} {'judged':<6} {'width um':>9} {'ratio':>8}  "
              f"{'layer':<8} instance and place")
for title, on_macros in (("cell", False), ("macro", True)):
    rows = sorted((row for row in pin_rows_seen if row[9] == on_macros), reverse=True)[:10]
    if not rows:
        continue
    print()
    print(f"Largest solver rows on {title} pins (currents as reported, ratio at x {PEAK_MARGIN})")
    print(row_header)
    for current, net_name, owner, own, kind, width, ratio, layer, points, _ in rows:
        print(f"{net_name:<5} {current / PEAK_MARGIN * 1e3:9.2f} {own / PEAK_MARGIN * 1e3:9.2f} {kind:<6} "
              f"{width:9.3f} {ratio:8.1%}  {layer:<8} {owner} {points[0]} {points[1]}")

cells = [(values[3], name) + values for name, values in supply_pins.items() if not values[6]]
macros = [(values[5], name) + values for name, values in supply_pins.items() if values[6]]
pin_header = (f"{'instance':<48} {'master':<32} {'net':<5} {'layer':<8} {'own uA':>9} "
              f"{'width um':>9} {'ratio':>8}")
for title, table in ((f"Cell supply pins, ten largest own currents at {arguments.supply_voltage} V",
                      sorted(cells, reverse=True)[:10]),
                     ("Macro supply pins", sorted(macros, reverse=True))):
    if not table:
        continue
    print()
    print(title)
    print(pin_header)
    for _, name, master, net_name, layer, current, width, ratio, _ in table:
        print(f"{name:<48} {master:<32} {net_name:<5} {layer:<8} {current * 1e3:9.2f} {width:9.3f} {ratio:8.1%}")
print()
print(f"{len(supply_pins)} instances with supply pins judged, {len(missing)} missing from the power report"
      + "".join(f", {count} {master} without power by nature" for master, count in sorted(exempt.items())))

if not worst:
    fault("no segment was judged")
if not supply_pins:
    fault("no supply pin of a cell or macro was judged")
top_layer = max(worst, key=lambda layer: worst[layer][1]) if worst else None
figure = (f"worst {worst[top_layer][1]:.1%} of the derated limit, on {top_layer} at {worst[top_layer][3]}"
          if worst else "nothing judged")
if supply_pins:
    top_pin = max(supply_pins, key=lambda name: supply_pins[name][5])
    master, net_name, layer, _, _, ratio, _ = supply_pins[top_pin]
    figure += f"; supply pins worst {ratio:.1%}, {top_pin} ({master}) on {net_name} {layer}"
if faults:
    print(f"check_em FAIL: {len(faults)} faults, {figure}")
    sys.exit(1)
print(f"check_em PASS: {figure}")
