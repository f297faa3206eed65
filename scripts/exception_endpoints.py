# ============================================================================
# exception_endpoints.py   Endpoints under the bounds between clocks, by
#                          clock pair and pin, in two sign-off timing runs
# ============================================================================

# Reads the after-pair rows of each run's audit table (the endpoints of each
# pair of clocks once the exceptions are applied) and prints, for each pair,
# the count in each run and the endpoints that one run has and the other
# lacks, by the register pin that ends them (D, SCD for scan data, SCE).

import sys
from collections import defaultdict

if len(sys.argv) != 3:
    print("usage: exception_endpoints.py AUDIT_A AUDIT_B")
    sys.exit(1)


def pairs(path):
    found = defaultdict(set)
    rows = 0
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "after-pair":
                    if len(fields) < 4:
                        print(f"FAIL: short after-pair row in {path}")
                        sys.exit(1)
                    found[(fields[1], fields[2])].update(fields[3:])
                    rows += 1
    except OSError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    if rows == 0:
        print(f"FAIL: no after-pair rows in {path}")
        sys.exit(1)
    return found


def pin(endpoint):
    return endpoint.rsplit("/", 1)[-1] if "/" in endpoint else "port"


first, second = pairs(sys.argv[1]), pairs(sys.argv[2])
total = [0, 0]
for key in sorted(set(first) | set(second)):
    a, b = first.get(key, set()), second.get(key, set())
    total[0] += len(a)
    total[1] += len(b)
    gained = defaultdict(int)
    lost = defaultdict(int)
    for endpoint in b - a:
        gained[pin(endpoint)] += 1
    for endpoint in a - b:
        lost[pin(endpoint)] += 1
    print(f"{key[0]} to {key[1]}: {len(a)} then {len(b)}; "
          f"new {dict(sorted(gained.items()))}, gone {dict(sorted(lost.items()))}")
print(f"all pairs: {total[0]} then {total[1]}")
