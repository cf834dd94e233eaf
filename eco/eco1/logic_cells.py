#!/usr/bin/env python3
import json
import sys

module = json.load(open(sys.argv[1]))["modules"]["eco1_stall_counters"]

names = {}
for port, entry in module["ports"].items():
    bits = entry["bits"]
    for index, bit in enumerate(bits):
        names[bit] = f"port:{port}" if len(bits) == 1 else f"port:{port}[{index}]"


def net(bit):
    if isinstance(bit, str):
        sys.exit(f"logic_cells: constant {bit} on a cell pin")
    return names.get(bit, f"bit:{bit}")


lines = []
for number, (name, cell) in enumerate(sorted(module["cells"].items())):
    pins = []
    for pin, bits in sorted(cell["connections"].items()):
        if len(bits) != 1:
            sys.exit(f"logic_cells: {name}.{pin} has {len(bits)} bits")
        pins += [pin, net(bits[0])]
    register = cell["type"].startswith("DFF")
    label = name if register else f"eco1_logic_{number}"
    lines.append("  {" + " ".join(["{" + label + "}", cell["type"], "{" + " ".join(pins) + "}"]) + "}")

print("# Written by eco/eco1/logic_cells.py from the mapped stall counters.")
print("set eco_cells {")
print("\n".join(lines))
print("}")
