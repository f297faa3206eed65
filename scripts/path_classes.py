# ============================================================================
# path_classes.py   Setup endpoints of a sign-off timing run by path class,
#                   with where each class starts and ends in the floorplan
# ============================================================================

# A record, not a check. Reads the endpoint table of one mode and corner
# (sta.tsv of a sign-off timing run) and the layout's DEF, sorts every
# setup and recovery endpoint into the classes below by its start and end,
# and prints for each class the count, the worst slack, the count within
# NEAR ns of the worst of all, and the worst path's start and end with their
# places in um.
#
#   python3 scripts/path_classes.py STA_TSV DEF [NEAR]

import re
import sys

if len(sys.argv) not in (3, 4):
    print("usage: path_classes.py STA_TSV DEF [NEAR_NS]")
    sys.exit(1)
table, def_file = sys.argv[1], sys.argv[2]
near = float(sys.argv[3]) if len(sys.argv) == 4 else 0.5

# (class, start pattern, end pattern), first match wins
CLASSES = [
    ("macro read to capture register", r"u_sram\.u_macro/A_DOUT", r"\.capture\["),
    ("MBIST collar compare or signature", r"", r"u_collar\."),
    ("write bus to the banks' A_DIN", r"", r"u_macro/A_DIN\["),
    ("bank port register to A_ADDR, A_MEN, A_WEN, A_REN", r"", r"u_macro/A_(ADDR|MEN|WEN|REN)"),
    ("bank read select to the crossbar", r"read_select", r"u_xbar\."),
    ("crossbar and read bus", r"", r"u_xbar\."),
    ("die pick (arbiter)", r"", r"u_die_arbiter\."),
    ("re-dirty compare and cancel (page table, status)", r"", r"u_page_table\.|u_status\."),
    ("port input (west and east budgets)", r"^(cache_|chan)", r""),
    ("port output (west and east budgets)", r"", r"^(cache_|chan)"),
    ("clock gate enables", r"", r"clockgate\$.*/GATE"),
    ("reset recovery", r"", r"/RESET_B$"),
    ("ingress", r"", r"u_ingress\."),
    ("channel engines", r"", r"g_chan\["),
    ("bank slices", r"", r"g_bank\["),
    ("register file, APB, TAP and MBIST", r"", r"u_csr\.|u_apb\.|u_tap\.|u_mbist\."),
    ("other", r"", r""),
]

rows = []
try:
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                if len(fields) < 7:
                    print(f"FAIL: short slack row in {table}: {line.strip()}")
                    sys.exit(1)
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
except OSError as error:
    print(f"FAIL: {error}")
    sys.exit(1)
if not rows:
    print(f"FAIL: no setup slack rows in {table}")
    sys.exit(1)

# Places of instances and pins from the DEF
places = {}
units = 1000.0
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
            section = None
        elif section and words[0] == "-":
            current = words[1].replace("\\", "")
        if section and ("PLACED" in words or "FIXED" in words):
            key = "PLACED" if "PLACED" in words else "FIXED"
            at = words.index(key)
            places[current] = (int(words[at + 2]) / units, int(words[at + 3]) / units)


def place(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\[\d+\]$", "", name) if name not in places and "/" not in pin else name
    where = places.get(name) or places.get(pin)
    return f"({where[0]:.0f}, {where[1]:.0f})" if where else "(?)"


worst_all = min(slack for slack, _, _, _ in rows)
members = {name: [] for name, _, _ in CLASSES}
for row in rows:
    slack, check, end, start = row
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            members[name].append(row)
            break

print(f"{table}: {len(rows)} setup and recovery endpoints, worst {worst_all:.3f} ns")
print(f"{'class':52s} {'ends':>6s} {'worst':>7s} {'near':>5s}  worst path (start -> end, places in um)")
for name, _, _ in CLASSES:
    found = sorted(members[name])
    if not found:
        print(f"{name:52s} {0:6d}       -     -")
        continue
    slack, check, end, start = found[0]
    close = sum(1 for row in found if row[0] <= worst_all + near)
    print(f"{name:52s} {len(found):6d} {slack:7.3f} {close:5d}  {start} {place(start)} -> {end} {place(end)} [{check}]")
