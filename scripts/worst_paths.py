# ============================================================================
# worst_paths.py   Worst endpoints of a sign-off timing run
# ============================================================================

import sys

if len(sys.argv) != 4 or sys.argv[2] not in ("max", "min"):
    print("usage: worst_paths.py TIMING_TABLE max|min COUNT")
    sys.exit(1)

table, kind, count = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

# Rows: slack, max or min, check, clock edge flag, slack in ns, endpoint,
# startpoint
rows = []
worst = None
try:
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind:
                if len(fields) < 7:
                    print(f"FAIL: short slack row in {table}: {line.strip()}")
                    sys.exit(1)
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
            elif fields[0] == "worst" and fields[1] == kind:
                worst = float(fields[2])
except OSError as error:
    print(f"FAIL: {error}")
    sys.exit(1)

if not rows or worst is None:
    print(f"FAIL: no {kind} slack rows or worst line in {table}")
    sys.exit(1)

rows.sort()
if abs(rows[0][0] - worst) > 0.0005:
    print(f"FAIL: the worst row, {rows[0][0]:.3f} ns, is not the table's worst {worst:.3f} ns")
    sys.exit(1)

print(f"{'slack_ns':>8}  {'check':<10} {'endpoint':<58} startpoint")
for slack, check, endpoint, start in rows[:count]:
    print(f"{slack:8.3f}  {check:<10} {endpoint:<58} {start}")
