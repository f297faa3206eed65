#!/usr/bin/env python3
# ============================================================================
# eqcheck_ports.py   Netlist copy without the named output ports
# ============================================================================
"""Copy a flat netlist and turn the named output ports of its top into
wires, so that the equivalence check leaves them out."""

import re
import sys


def strip_ports(text, top, ports):
    header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"eqcheck_ports: module {top} not found")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_ports: {top} has no port {' '.join(missing)}")

    kept = ", ".join(name for name in names if name not in ports)
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"eqcheck_ports: no single output declaration of {port}")

    return text[:match.start()] + match.group(1) + kept + match.group(3) + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eqcheck_ports.py NETLIST OUT TOP PORT...")
    netlist, out, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(strip_ports(text, top, ports))


if __name__ == "__main__":
    main()
