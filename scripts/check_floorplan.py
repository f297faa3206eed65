# ============================================================================
# check_floorplan.py   Floorplan and scan targets on a layout
# ============================================================================

import os
import re
import sys
import tomllib

import odb

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PLATFORM = os.environ["PLATFORM_DIR"]
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
SIGNAL_STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

die_setting = [float(v) for v in os.environ["DIE_AREA"].split()]
core_setting = [float(v) for v in os.environ["CORE_AREA"].split()]
keepout = [float(v) for v in os.environ["FUSE_KEEPOUT"].split()]
fuse_halo = float(os.environ["FUSE_HALO"])
signal_layers = os.environ["SIGNAL_LAYERS"].split("-")
top_signal = os.environ["TOP_SIGNAL_LAYER"]
supply_layers = os.environ["SUPPLY_LAYERS"].split()
chain_count = int(os.environ["SCAN_CHAINS"])
sync_first = os.environ["SYNC_FIRST_STAGE"]
utilization_target = float(os.environ["UTILIZATION_TARGET"])
utilization_tolerance = float(os.environ["UTILIZATION_TOLERANCE"])
utilization_offset = float(os.environ.get("UTILIZATION_OFFSET", "0"))

with open("signoff/fws.limits.toml", "rb") as stream:
    locked = tomllib.load(stream)["routing"]

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def note(text):
    print("  ok: " + text)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
for lef in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [m + ".lef" for m in MACROS]:
    odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
if odb.read_def(db.getTech(), sys.argv[1]) is None:
    print("FAIL: cannot read " + sys.argv[1])
    sys.exit(1)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def box_um(box):
    return [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

die = box_um(block.getDieArea())
if any(abs(a - b) > 0.001 for a, b in zip(die, die_setting)):
    fault(f"die {die} differs from the setting {die_setting}")
width = die[2] - die[0]
height = die[3] - die[1]
if abs(width / height - 1.5) > 0.005:
    fault(f"die {width} x {height} um is not 3:2 east-west")
else:
    note(f"die {width:g} x {height:g} um, 3:2 east-west")

# The fuse bank is a square of a fifth of the width, kept with its halo
fuse_side = width / 5.0 + fuse_halo
expected_keepout = [die[0], die[1], die[0] + fuse_side, die[1] + fuse_side]
if any(abs(a - b) > 0.01 for a, b in zip(keepout, expected_keepout)):
    fault(f"keep-out {keepout} is not a fifth of the width plus the halo, {expected_keepout}")
else:
    note(f"keep-out {fuse_side:g} um square, a fifth of the width plus {fuse_halo:g} um")

rows = [box_um(row.getBBox()) for row in block.getRows()]
for row in rows:
    if row[0] < core_setting[0] or row[1] < core_setting[1] \
            or row[2] > core_setting[2] + 0.001 or row[3] > core_setting[3] + 0.001:
        fault(f"row {row} lies outside the core")
        break

core_area = (core_setting[2] - core_setting[0]) * (core_setting[3] - core_setting[1])
cut = [max(core_setting[0], keepout[0]), max(core_setting[1], keepout[1]),
       min(core_setting[2], keepout[2]), min(core_setting[3], keepout[3])]
core_area -= max(0.0, cut[2] - cut[0]) * max(0.0, cut[3] - cut[1])

cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if re.match(r"sg13g2_(fill|decap)", master.getName()):
        continue
    cell_area += um(master.getWidth()) * um(master.getHeight())
placed = 100.0 * cell_area / core_area
utilization = placed + utilization_offset
if abs(utilization - utilization_target) > utilization_tolerance:
    fault(f"utilization {utilization:.1f}% ({placed:.1f}% placed) is outside "
          f"{utilization_target} +- {utilization_tolerance}%")
else:
    note(f"utilization {utilization:.1f}% ({placed:.1f}% placed, target "
         f"{utilization_target} +- {utilization_tolerance}%)")

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

inside = 0
for inst in block.getInsts():
    if inst.isPlaced() and overlaps(box_um(inst.getBBox()), keepout):
        inside += 1
        fault(f"instance {inst.getName()} lies in the keep-out")
for row in rows:
    if overlaps(row, keepout):
        inside += 1
        fault(f"row {row} lies in the keep-out")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(box_um(box), keepout):
                inside += 1
                fault(f"pin {bterm.getName()} lies in the keep-out")
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if overlaps(box_um(sbox), keepout):
                inside += 1
                fault(f"supply wire of {net.getName()} at {box_um(sbox)} lies in the keep-out")
                break
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if overlaps(box_um(shape.shape), keepout):
                inside += 1
                fault(f"wire of {net.getName()} lies in the keep-out")
                break

layers_blocked = set()
for obstruction in block.getObstructions():
    if box_um(obstruction.getBBox()) == keepout:
        layers_blocked.add(obstruction.getBBox().getTechLayer().getName())
missing = [layer for layer in SIGNAL_STACK if layer not in layers_blocked]
if missing:
    fault(f"keep-out has no routing obstruction on {missing}")
if not any(box_um(blockage.getBBox()) == keepout for blockage in block.getBlockages()):
    fault("keep-out has no placement blockage")
if inside == 0 and not missing:
    note("keep-out empty and obstructed on every layer")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

macro_count = 0
turned = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    macro_count += 1
    if inst.getOrient() not in ("R0", "MX"):
        turned += 1
        fault(f"macro {inst.getName()} is {inst.getOrient()}, not R0 or MX")
if macro_count != 14:
    fault(f"{macro_count} macros, expected 14")
elif turned == 0:
    note("14 macros, all R0 or MX")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

desc_east = max(um(inst.getBBox().xMax()) for inst in block.getInsts()
                if inst.getMaster().getName() == MACROS[1])
pin_rules = [
    (r"cache_", "west", "Metal3", lambda b: b[1] >= keepout[3]),
    (r"chan\d_", "east", "Metal3", lambda b: True),
    (r"(pclk|tck)$", "north", "Metal4", lambda b: b[0] >= die[2] * 2.0 / 3.0),
    (r"(p|irq$|trst_n$|tms$|tdi$|tdo$)", "north", "Metal2",
     lambda b: b[0] >= die[2] * 2.0 / 3.0),
    (r"clk$", "south", "Metal4", lambda b: b[0] >= desc_east),
    (r"(rst_n|test_mode|scan_en|scan_in|scan_out)", "south", None,
     lambda b: b[0] >= desc_east),
]


def edge_of(box):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


supply_taps = {}
misplaced = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    for bpin in bterm.getBPins():
        box = bpin.getBoxes()[0]
        where = box_um(box)
        layer = box.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_taps.setdefault(name, []).append((edge_of(where), layer, where))
            continue
        for pattern, edge, rule_layer, stretch in pin_rules:
            if re.match(pattern, name):
                if edge_of(where) != edge or not stretch(where) \
                        or (rule_layer and layer != rule_layer):
                    misplaced += 1
                    fault(f"pin {name} on {edge_of(where)} edge, {layer}, at {where[:2]}")
                break
        else:
            misplaced += 1
            fault(f"pin {name} belongs to no interface")
if misplaced == 0:
    note("every signal pin on its edge and layer")

for net in ("VDD", "VSS"):
    taps = supply_taps.get(net, [])
    north = [t for t in taps if t[0] == "north" and t[1] == "TopMetal2"]
    south = [t for t in taps if t[0] == "south" and t[1] == "TopMetal2" and t[2][0] >= keepout[2]]
    narrow = [t for t in taps if t[2][2] - t[2][0] < 10.0]
    if len(north) != 3 or len(south) != 2 or len(taps) != 5 or narrow:
        fault(f"{net} taps: {len(north)} north, {len(south)} south, {len(narrow)} under 10 um")
    else:
        note(f"{net}: three north and two south taps on TopMetal2, 10 um or wider")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if locked["top_layer"] != top_signal or signal_layers[-1] != top_signal:
    fault(f"signal layers {signal_layers} against the locked top layer {locked['top_layer']}")
allowed = SIGNAL_STACK[:SIGNAL_STACK.index(top_signal) + 1]
if signal_layers[0] not in allowed:
    fault(f"signal layers {signal_layers} leave Metal1 to {top_signal}")
if supply_layers[-1] != locked["top_supply_layer"]:
    fault(f"supply layers {supply_layers} against the locked {locked['top_supply_layer']}")

high = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getWireShapeType() == "DRCFILL":
                    continue
                if sbox.getTechLayer().getName() not in supply_layers:
                    high += 1
                    fault(f"supply wire of {net.getName()} on {sbox.getTechLayer().getName()}")
                    break
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            layer = shape.shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" \
                    and layer.getName() not in allowed:
                high += 1
                fault(f"signal net {net.getName()} on {layer.getName()}")
                break
if high == 0:
    note(f"signal wires on Metal1 to {top_signal}, supply on {' '.join(supply_layers)}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf)")
# The scan outputs leave through an AND with scan_en
GATE_CELLS = re.compile(r"sg13g2_and2_")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def falling_edge(flop):
    inversions = 0
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        driver = driver_of(net)
        if driver is None or not PASS_CELLS.match(driver.getInst().getMaster().getName()):
            break
        if "inv" in driver.getInst().getMaster().getName():
            inversions += 1
        net = driver.getInst().findITerm("A").getNet()
    return inversions % 2 == 1


def reaches_port(net, port):
    # True where the net comes from the port through buffers alone
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not PASS_CELLS.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def next_in_chain(net):
    # Scan inputs and the scan output reached from a net through buffers
    found = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif PASS_CELLS.match(inst.getMaster().getName()) or (
                    GATE_CELLS.match(inst.getMaster().getName())
                    and any(reaches_port(other.getNet(), "scan_en")
                            for other in inst.getITerms()
                            if other.isInputSignal() and other.getNet() is not None
                            and other.getId() != iterm.getId())):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        todo.append(output.getNet())
    return found


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
if plain:
    fault(f"{len(plain)} flip-flops have no scan twin, such as {plain[0].getName()}")

lengths = []
chained = set()
for chain in range(chain_count):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    members = []
    end = None
    while net is not None:
        found = next_in_chain(net)
        if len(found) != 1:
            fault(f"chain {chain} forks or stops after {len(members)} flip-flops")
            break
        if isinstance(found[0], str):
            end = found[0]
            break
        flop = found[0]
        if flop.getId() in chained:
            fault(f"chain {chain} meets {flop.getName()} a second time")
            break
        chained.add(flop.getId())
        members.append(flop)
        net = flop.findITerm("Q").getNet()
    if end != f"scan_out[{chain}]":
        fault(f"chain {chain} ends on {end}, not scan_out[{chain}]")
    lengths.append(len(members))
    for index, flop in enumerate(members):
        if falling_edge(flop) and any(not falling_edge(f) for f in members[index + 1:]):
            fault(f"falling-edge {flop.getName()} is not at the end of chain {chain}")
    if members and sync_first in members[-1].getName():
        fault(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")

unchained = len(flops) - len(chained)
if unchained:
    fault(f"{unchained} scan flip-flops lie on no chain")
if lengths and max(lengths) - min(lengths) > 1:
    fault(f"chain lengths {lengths} differ by more than one")
if lengths and not unchained and max(lengths) - min(lengths) <= 1:
    note(f"{chain_count} chains of {min(lengths)} to {max(lengths)} flip-flops hold all {len(flops)}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"{len(faults)} faults")
sys.exit(1 if faults else 0)
