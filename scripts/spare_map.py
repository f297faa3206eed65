#!/usr/bin/env python3
# ============================================================================
# spare_map.py   Places of spare cells and their ties as CSV
# ============================================================================

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import Unreadable, read_def, spare_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file, nets_wanted=False)
    except (OSError, Unreadable) as error:
        sys.exit(f"spare_map: {error}")
    unit = layout["unit"]

    rows = []
    for name in layout["order"]:
        owner = spare_of(name)
        if owner is None:
            continue
        master, status, x, y, orient = layout["components"][name]
        rows.append([name, master, owner[0], f"{x / unit:.3f}", f"{y / unit:.3f}", orient])
    if not rows:
        sys.exit(f"spare_map: no spare cells in {arguments.def_file}")
    rows.sort(key=lambda row: (row[2], row[0]))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w", newline="") as out:
        out.write(f"# spare map written by scripts/spare_map.py from {arguments.def_file}\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["instance", "cell", "group", "x_um", "y_um", "orientation"])
        table.writerows(rows)
    groups = len({row[2] for row in rows})
    print(f"spare_map: {len(rows)} cells in {groups} groups written to {arguments.out}")


if __name__ == "__main__":
    main()
