# ============================================================================
# handoff_index.py   Index of the hand-off views and their sources
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--layout", required=True, help="DEF that every view must come from")
parser.add_argument("--revision", default="unknown")
parser.add_argument("--signoff", action="append", default=[], help="report.json of a sign-off run")
parser.add_argument("--em-log", action="append", default=[], help="LOG=IR_FOLDER of an EM check")
parser.add_argument("--result", action="append", default=[], help="result file of a check")
parser.add_argument("views", nargs="+", help="FILE=SOURCE, FILE relative to the hand-off folder")
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


layout_digest = digest(args.layout)

# ----------------------------------------------------------------------------
# Sources of the same layout
# ----------------------------------------------------------------------------

# A sign-off run records the digest of the DEF that it read, and the EM check
# names the DEF and the current reports in its log. A run of another layout
# fails the index, so that no view of an older layout is handed on.
runs = []
for report in args.signoff:
    with open(report) as stream:
        record = json.load(stream)
    inputs = record.get("inputs", {})
    layouts = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if not layouts:
        fault(f"{report} records no layout")
    # A run with a frozen check also reads the layout it is held to: a DEF
    # in a start folder, or a frame committed under signoff/, is that, and
    # is not the layout that the run judged
    judged = {path: value for path, value in layouts.items()
              if os.path.basename(os.path.dirname(path)) != "start"
              and not path.startswith("signoff/")}
    if layouts and not judged:
        fault(f"{report} records only start layouts: {' '.join(layouts)}")
    for path, value in judged.items():
        if value != layout_digest:
            fault(f"{report} was run on {path}, which is not {args.layout}")
    changed = []
    for path, value in inputs.items():
        if path.startswith("constraints/") and os.path.exists(path) and digest(path) != value:
            changed.append(path)
    runs.append((report, record.get("verdict", "none"), changed))

em_results = []
for pair in args.em_log:
    log, ir_folder = pair.split("=", 1)
    with open(log) as stream:
        text = stream.read()
    read = re.findall(r"Reading DEF file: (\S+)", text)
    if not read or not all(same_file(path, args.layout) for path in read):
        fault(f"{log} checked {' '.join(read) or 'no DEF'}, not {args.layout}")
    reports = re.findall(r"rows from (\S+)", text)
    if not reports or not all(same_file(os.path.dirname(path), ir_folder) for path in reports):
        fault(f"{log} read currents from {' '.join(reports) or 'nothing'}, not {ir_folder}")
    result = re.findall(r"^check_em (?:PASS|FAIL).*$", text, re.MULTILINE)
    em_results.append((log, result[-1] if result else "no result line"))

# ----------------------------------------------------------------------------
# Results of the checks
# ----------------------------------------------------------------------------

# The index is written also when a check has failed, and then says so
results = []
for path in args.result:
    if not os.path.isfile(path):
        results.append(f"{os.path.basename(path)}: FAIL, no result")
        continue
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    verdicts = [line for line in lines if re.match(r"^handoff_\w+ (PASS|FAIL)", line)]
    if not verdicts:
        results.append(f"{os.path.basename(path)}: FAIL, no result line")
    results.extend(verdicts)

# ----------------------------------------------------------------------------
# Index
# ----------------------------------------------------------------------------

rows = []
for view in args.views:
    name, source = view.split("=", 1)
    path = os.path.join(args.dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fault(f"view {name} is missing or empty")
        continue
    rows.append((name, os.path.getsize(path), digest(path), source))

listed = {row[0] for row in rows}
for folder, _, files in os.walk(args.dir):
    for file in files:
        name = os.path.relpath(os.path.join(folder, file), args.dir)
        if name != "index.txt" and name not in listed:
            fault(f"{name} is in the hand-off folder but not in the index")

if faults:
    print(f"handoff_index FAIL: {len(faults)} faults")
    sys.exit(1)

width = max(len(row[0]) for row in rows)
with open(os.path.join(args.dir, "index.txt"), "w") as stream:
    stream.write("fws_top hand-off views\n\n")
    stream.write(f"layout    {args.layout}\n")
    stream.write(f"sha256    {layout_digest}\n")
    stream.write(f"revision  {args.revision}\n\n")
    for report, verdict, changed in runs:
        stream.write(f"sign-off  {report}: {verdict}\n")
        for path in changed:
            stream.write(f"          {path} has changed since this run\n")
    for log, result in em_results:
        stream.write(f"EM check  {log}: {result}\n")
    stream.write("\n")
    for line in results:
        stream.write(f"check     {line}\n")
    stream.write("\n")
    stream.write(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  source\n")
    for name, size, value, source in rows:
        stream.write(f"{name:<{width}}  {size:>10}  {value}  {source}\n")

print(f"handoff_index PASS: {len(rows)} views of {args.layout} listed in {args.dir}/index.txt")
