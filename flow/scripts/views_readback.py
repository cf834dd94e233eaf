import fnmatch
import os
import re
import sys
import tomllib

VIEWS = os.environ["VIEWS"]
READBACK = os.environ["READBACK"]
DESIGN_ROOT = os.environ["DESIGN_ROOT"]
GDS = os.environ["GDS"]
CORNERS = ["SS", "TT", "FF"]

lines = []
failures = []


def say(text=""):
    lines.append(text)


def fail(text):
    failures.append(text)
    say("FAIL " + text)


def read_facts(name):
    facts = {}
    pins = []
    with open(os.path.join(READBACK, name)) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "pin":
                pins.append(words[1:])
            else:
                facts[words[0]] = words[1:]
    return facts, pins


def number(facts, key):
    return int(facts[key][0])


# INTERFACES AND EDGES
# Edges of the plan's port table; the supply pins are M9 straps over the whole block.
INTERFACES = [
    ("descriptor", "west", ["pu_*"]),
    ("progress", "west", ["prog_*"]),
    ("interpolator", "east", ["ip_*"]),
    ("AXI read", "north", ["axi_*"]),
    ("APB", "south", ["apb_*", "pclk", "presetn"]),
    ("clock, reset, test", "south", ["clk", "rst_n", "scan_*", "test_mode"]),
]


def interface_of(port):
    for name, edge, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, edge
    return None, None


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= 0.0005:
        return "west"
    if x1 >= width - 0.0005:
        return "east"
    if y0 <= 0.0005:
        return "south"
    if y1 >= height - 0.0005:
        return "north"
    return "inside"


def bus_key(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


# DATABASE
database, database_pins = read_facts("database.txt")
die_width, die_height = (float(value) for value in database["die"])
say(f"Database: {number(database, 'instances')} instances ({number(database, 'physical_only')} fill and taps), "
    f"{number(database, 'signal_nets')} signal nets ({number(database, 'routed_nets')} routed), "
    f"{number(database, 'ports')} ports, die {die_width:.3f} x {die_height:.3f} um")
say()

# ABSTRACT
say("ABSTRACT (rfs.lef, read alone on the technology LEF)")
abstract, abstract_pins = read_facts("lef.txt")
obstructions = {}
with open(os.path.join(READBACK, "lef.txt")) as file:
    for line in file:
        words = line.split()
        if words and words[0] == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
width, height = (float(value) for value in abstract["size"])
if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
    fail(f"abstract size {width} x {height} um differs from the die")
if abstract["class"] != ["BLOCK"]:
    fail(f"abstract class {abstract['class']}, expected BLOCK")

shapes = {}
for name, direction, use, layer, *box in abstract_pins:
    shapes.setdefault(name, []).append((direction, use, layer, tuple(float(value) for value in box)))
database_shapes = {}
for name, layer, *box in database_pins:
    database_shapes.setdefault(name, []).append((layer, tuple(float(value) for value in box)))
if set(shapes) != set(database_shapes):
    fail(f"pins differ from the database's ports: {sorted(set(shapes) ^ set(database_shapes))[:10]}")
moved = [name for name in shapes if name in database_shapes and
         sorted((layer, box) for _, _, layer, box in shapes[name]) != sorted(database_shapes[name])]
if moved:
    fail(f"{len(moved)} pins differ in layer or place from the database, first {moved[0]}")
say(f"size {width:.3f} x {height:.3f} um, class BLOCK, {len(shapes)} pins, "
    f"{len(shapes) - len(moved)} of them at the database's layer and place")

say("pins by interface: edge, layers, count, span along the edge, closest pitch, first and last bit")
for interface, edge, patterns in INTERFACES:
    members = sorted(name for name in shapes if interface_of(name)[0] == interface)
    if not members:
        fail(f"no pins of the {interface} interface")
        continue
    layers = {}
    places = []
    wrong = []
    for name in members:
        for _, _, layer, box in shapes[name]:
            layers[layer] = layers.get(layer, 0) + 1
            side = edge_of(box, width, height)
            if side != edge:
                wrong.append(f"{name} on {side}")
            along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
            places.append((along, name))
    if wrong:
        fail(f"{interface}: {len(wrong)} pins off the {edge} edge, first {wrong[0]}")
    places.sort()
    pitch = min((b[0] - a[0] for a, b in zip(places, places[1:])), default=0.0)
    buses = {}
    for along, name in places:
        base, bit = bus_key(name)
        if bit is not None:
            buses.setdefault(base, []).append((bit, along))
    order = []
    for base, bits in sorted(buses.items()):
        bits.sort()
        order.append(f"{base}[{bits[0][0]}] {bits[0][1]:.3f}, [{bits[-1][0]}] {bits[-1][1]:.3f}")
    layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    say(f"  {interface}: {edge}, {layer_text}, {len(members)} pins, {places[0][0]:.3f} to {places[-1][0]:.3f} um, "
        f"pitch {pitch:.3f} um")
    for text in order:
        say(f"    {text}")

others = sorted(name for name in shapes if interface_of(name)[0] is None and name not in ("VDD", "VSS"))
if others:
    fail(f"pins of no interface: {others[:10]}")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    straps = shapes.get(supply, [])
    layers = sorted({layer for _, _, layer, _ in straps})
    uses = sorted({kind for _, kind, _, _ in straps})
    if layers != ["M9"] or uses != [use]:
        fail(f"{supply}: layers {layers}, use {uses}; expected M9 and {use}")
    centres = sorted((box[0] + box[2]) / 2 for _, _, _, box in straps)
    say(f"  {supply}: {len(straps)} M9 straps {straps[0][3][2] - straps[0][3][0]:.3f} um wide, "
        f"x {centres[0]:.3f} to {centres[-1]:.3f} um, y {straps[0][3][1]:.3f} to {straps[0][3][3]:.3f} um")

for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M8"):
    if (0.0, 0.0, width, height) not in obstructions.get(layer, []):
        fail(f"{layer} is not obstructed over the whole block")
if "M9" in obstructions:
    fail(f"M9 carries {len(obstructions['M9'])} obstructions; it should hold the supply pins only")
say("obstructions: M1 to M6 and M8 over the whole block; M9 none")

# Open intervals of M7 across the block: every M7 obstruction must be full height.
pieces = sorted(obstructions.get("M7", []))
if any(y0 > 0.0005 or y1 < height - 0.0005 for _, y0, _, y1 in pieces):
    fail("an M7 obstruction is not full height")
openings = []
reach = 0.0
for x0, _, x1, _ in pieces:
    if x0 > reach + 0.0005:
        openings.append((reach, x0))
    reach = max(reach, x1)
if reach < width - 0.0005:
    openings.append((reach, width))
layer = dict(zip(abstract["layer"][1::2], (float(value) for value in abstract["layer"][2::2])))
track_start, track_step, track_count = float(database["m7_tracks"][0]), float(database["m7_tracks"][1]), int(database["m7_tracks"][2])
half = layer["width"] / 2
say(f"M7 openings (tracks of the block's M7 grid, {track_step * 1000:.0f} nm pitch from x = {track_start:.3f} um; "
    f"'inside' fit the wire, 'clear' also keep the M7 spacing from the obstruction)")
if len(openings) != 8:
    fail(f"{len(openings)} M7 openings, expected the eight reserved bands")
inside_total = clear_total = 0
for k, (left, right) in enumerate(openings):
    centre = (k + 0.5) * width / 8
    if abs((left + right) / 2 - centre) > 0.002 or abs(right - left - width / 32) > 0.002:
        fail(f"M7 opening {left:.3f} to {right:.3f} um is not the band of W / 32 centred at {centre:.3f} um")
    tracks = [track_start + i * track_step for i in range(track_count)]
    inside = sum(1 for x in tracks if x - half >= left - 1e-6 and x + half <= right + 1e-6)
    clear = sum(1 for x in tracks if x - half - layer["spacing"] >= left - 1e-6 and x + half + layer["spacing"] <= right + 1e-6)
    inside_total += inside
    clear_total += clear
    say(f"  band {k}: {left:.3f} to {right:.3f} um, full height, {inside} tracks inside, {clear} clear")
    if inside == 0:
        fail(f"band {k} leaves no M7 track free")
say(f"  all bands: {inside_total} of {track_count} M7 tracks inside ({100.0 * inside_total / track_count:.1f}%), "
    f"{clear_total} clear")
say()

# TIMING MODELS
say("TIMING MODELS (rfs_SS.lib, rfs_TT.lib, rfs_FF.lib, functional mode)")


def parse_liberty(path):
    # Groups as (kind, argument, attributes, children); attributes keep their last value.
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, argument):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, argument, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, ",".join(arguments)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = ",".join(arguments)
            else:
                raise ValueError(f"{path}: unparsed token {token!r} after {name!r}")
        raise ValueError(f"{path}: group {kind}({argument}) not closed")

    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise ValueError(f"{path}: no library group")
    position = 5
    return group("library", tokens[2].strip('"'))


def values(group, name):
    for child in group[3]:
        if child[0] == name:
            table = child[2].get("values", "")
            return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table)], \
                [float(value) for value in re.findall(r"-?[0-9.]+", child[2].get("index_1", ""))]
    return [], []


def at_load(numbers, index, load):
    if len(numbers) == 1 or not index:
        return numbers[0]
    for (a, va), (b, vb) in zip(zip(index, numbers), zip(index[1:], numbers[1:])):
        if a <= load <= b:
            return va + (vb - va) * (load - a) / (b - a)
    return numbers[0] if load < index[0] else numbers[-1]


limits = tomllib.load(open(os.path.join(DESIGN_ROOT, "signoff", "rfs.limits.toml"), "rb"))
config = tomllib.load(open(os.path.join(DESIGN_ROOT, "signoff", "rfs.toml"), "rb"))
periods = {}
for clock in limits["timing"]["clock"]:
    if "func" in clock["modes"]:
        periods[clock["name"]] = (clock["period_ns"] * 1000, clock["uncertainty_ns"][0] * 1000, clock["uncertainty_ns"][1] * 1000)
load = next(port["load_ff"] for port in limits["timing"]["port"] if "load_ff" in port)

# Ports that carry no arc in the functional mode: the specification's constant outputs and
# unread inputs, and the test ports that the mode holds by case analysis.
quiet = {}
for allow in config.get("allow", []):
    for name in allow["names"]:
        quiet[name] = allow["what"].replace("_", " ")
for name in ("scan_en", "test_mode", "scan_in", "scan_out"):
    quiet[name] = "held by the functional mode"

liberty_read = {}
with open(os.path.join(READBACK, "liberty.txt")) as file:
    for line in file:
        words = line.split()
        liberty_read[words[1]] = words[2:]

ports = sorted(name for name in shapes if name not in ("VDD", "VSS"))
insertion = {}
for corner in CORNERS:
    path = os.path.join(VIEWS, f"rfs_{corner}.lib")
    if corner not in liberty_read:
        fail(f"rfs_{corner}.lib was not read by the timing tool")
        continue
    try:
        library = parse_liberty(path)
    except (ValueError, IndexError) as error:
        fail(f"rfs_{corner}.lib: {error}")
        continue
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != "rfs":
        fail(f"rfs_{corner}.lib holds cells {[cell[1] for cell in cells]}, expected rfs")
        continue
    pins = {}
    for child in cells[0][3]:
        if child[0] == "pin":
            pins[child[1]] = child
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    pins[member[1]] = member
    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"rfs_{corner}.lib lacks {len(missing)} ports, first {missing[0]}")
    related = set()
    arcs = {}
    for name, pin in pins.items():
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related.add(timing[2].get("related_pin", ""))
            arcs.setdefault(name, []).append((kind, timing))
    silent = [name for name in ports if name not in arcs and name not in related]
    unexplained = [name for name in silent if name not in quiet and bus_key(name)[0] not in quiet]
    if unexplained:
        fail(f"rfs_{corner}.lib: {len(unexplained)} ports with neither arc nor constraint, first {unexplained[0]}")
    reasons = {}
    for name in silent:
        reason = quiet.get(name, quiet.get(bus_key(name)[0]))
        if reason:
            reasons[reason] = reasons.get(reason, 0) + 1
    tree = {}
    for clock in ("clk", "pclk"):
        for kind, timing in arcs.get(clock, []):
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[(clock, kind[:3])] = values(timing, "cell_rise")[0][0]
    insertion[corner] = tree
    say(f"{corner}: read by the timing tool ({liberty_read[corner][0]}, {liberty_read[corner][2]} pins); "
        f"{len(ports) - len(silent)} of {len(ports)} ports with an arc or constraint; without: "
        + (", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) or "none"))
    if ("clk", "min") not in tree or ("clk", "max") not in tree:
        fail(f"rfs_{corner}.lib gives no clock-tree insertion on clk")
        continue
    say(f"  clock tree at the pin, rising: clk {tree[('clk', 'min')]:.1f} to {tree[('clk', 'max')]:.1f} ps, "
        f"pclk {tree.get(('pclk', 'min'), float('nan')):.1f} to {tree.get(('pclk', 'max'), float('nan')):.1f} ps")
    if corner != "SS":
        continue

    # Budgets are held against the model at SS, where setup is judged. The SDC counts port
    # delays from the clock at one register, which the model does not carry; the model session
    # reports that register's early and late arrival, and their middle stands in for it.
    reference = {}
    with open(os.path.join(VIEWS, "clock_latency_SS.rpt")) as file:
        for line in file:
            match = re.match(r"^port delays of (\w+) count from (\S+), arrival (-?[0-9.]+) to (-?[0-9.]+) ps$", line)
            if match:
                reference[match.group(1)] = (float(match.group(3)) + float(match.group(4))) / 2
    if sorted(reference) != ["clk", "pclk"]:
        fail(f"clock_latency_SS.rpt names the port delays' reference register for {sorted(reference)}, expected clk and pclk")
        continue
    say("  port budgets at SS, margins in ps (inputs: setup and hold; outputs: clock-to-output at "
        f"{load:g} fF, then setup and hold), with the clock at the reference register: "
        f"clk {reference['clk']:.1f} ps, pclk {reference['pclk']:.1f} ps")
    for budget in limits["timing"]["port"]:
        if "func" not in budget.get("modes", []):
            continue
        members = [name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in budget["name"])]
        worst = {}
        for name in members:
            for kind, timing in arcs.get(name, []):
                clock = timing[2].get("related_pin")
                if clock not in periods:
                    continue
                period, hold_uncertainty, setup_uncertainty = periods[clock]
                middle = reference[clock]
                if kind == "setup_rising" and "input_ns" in budget:
                    constraint = max(values(timing, "rise_constraint")[0] + values(timing, "fall_constraint")[0])
                    margin = period - setup_uncertainty + middle - budget["input_ns"][1] * 1000 - constraint
                    worst["input setup"] = min(worst.get("input setup", (1e9, ""))[0], margin), name
                elif kind == "hold_rising" and "input_ns" in budget:
                    constraint = max(values(timing, "rise_constraint")[0] + values(timing, "fall_constraint")[0])
                    margin = budget["input_ns"][0] * 1000 + middle - constraint - hold_uncertainty
                    worst["input hold"] = min(worst.get("input hold", (1e9, ""))[0], margin), name
                elif kind == "rising_edge" and "output_ns" in budget:
                    delays = [at_load(*values(timing, table), load) for table in ("cell_rise", "cell_fall")
                              if values(timing, table)[0]]
                    late = period - setup_uncertainty + middle - max(delays) - budget["output_ns"][1] * 1000
                    early = min(delays) + budget["output_ns"][0] * 1000 - middle - hold_uncertainty
                    worst["output setup"] = min(worst.get("output setup", (1e9, ""))[0], late), name
                    worst["output hold"] = min(worst.get("output hold", (1e9, ""))[0], early), name
        text = ", ".join(f"{kind} {margin:+.1f} ({name})" for kind, (margin, name) in sorted(worst.items()))
        say(f"    {' '.join(budget['name'])}: {text or 'no timed port'}")
say()

# NETLISTS
say("NETLISTS (each linked alone on the libraries)")
netlist, _ = read_facts("netlist.txt")
physical, _ = read_facts("netlist_physical.txt")
expected = number(database, "instances") - number(database, "physical_only")
checks = [
    ("rfs.v instances", number(netlist, "instances"), expected),
    ("rfs.v fill and taps", number(netlist, "physical_only"), 0),
    ("rfs.v nets", number(netlist, "signal_nets"), number(database, "signal_nets")),
    ("rfs.v ports", number(netlist, "ports"), number(database, "ports") - 2),
    ("rfs_physical.v instances", number(physical, "instances"), number(database, "instances")),
    ("rfs_physical.v fill and taps", number(physical, "physical_only"), number(database, "physical_only")),
    ("rfs_physical.v nets with VDD and VSS", number(physical, "signal_nets") + number(physical, "supply_nets"),
     number(database, "signal_nets") + number(database, "supply_nets")),
    ("rfs_physical.v ports", number(physical, "ports"), number(database, "ports")),
]
for label, found, wanted in checks:
    if found != wanted:
        fail(f"{label}: {found}, database {wanted}")
    say(f"  {label}: {found} (database {wanted})")
say()

# CONSTRAINTS
say("CONSTRAINTS (each mode's SDC read on rfs.v with rfs.spef at SS)")
for mode in ("func", "shift"):
    facts, _ = read_facts(f"netlist_{mode}.txt")
    if number(facts, "clocks") != 2 or number(facts, "propagated") != 2:
        fail(f"rfs_{mode}.sdc: {facts['clocks'][0]} clocks, {facts['propagated'][0]} propagated; expected 2 and 2")
    say(f"  rfs_{mode}.sdc: {facts['clocks'][0]} clocks, {facts['propagated'][0]} propagated, "
        f"worst setup slack {facts['setup_wns'][0]} ps, worst hold slack {facts['hold_wns'][0]} ps")
    if mode == "func":
        report = open(os.path.join(READBACK, "netlist_func.txt.annotation")).read().split("\n")
        counted = [re.match(r"^Found (\d+) (partially )?unannotated drivers\.$", line.strip()) for line in report]
        heads = [index for index, match in enumerate(counted) if match]
        if len(heads) != 2:
            fail("unparsed parasitic annotation report")
        else:
            drivers = [line.strip() for line in report[heads[0] + 1:heads[1]] if line.strip()]
            partial = int(counted[heads[1]].group(1))
            if int(counted[heads[0]].group(1)) != len(drivers) or partial:
                fail(f"parasitic annotation: {len(drivers)} drivers listed, {partial} partially annotated")
            loads = sum(1 for name in drivers if name.startswith("clkload"))
            unread = sum(1 for name in drivers if "/" not in name)
            say(f"  drivers without parasitics on the netlist: {len(drivers)} ({loads} clock-tree dummy loads, "
                f"{unread} unread input ports, {len(drivers) - loads - unread} other cell outputs), "
                f"{partial} partly annotated")
say()

# PARASITICS
say("PARASITICS (rfs.spef, one RC corner: the kit's extraction rules have one)")
routed = set()
with open(os.path.join(READBACK, "routed_nets.txt")) as file:
    for line in file:
        if line.strip():
            routed.add(line.strip().replace("\\", ""))
names = {}
described = set()
header = {}
with open(os.path.join(VIEWS, "rfs.spef")) as file:
    section = ""
    for line in file:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            key = line.split()[1]
            described.add(names.get(key, key).replace("\\", ""))
            continue
        if section == "map" and line.startswith("*") and " " in line:
            key, name = line.split(None, 1)
            names[key] = name.strip()
            continue
        if section == "map" and line.strip() and not line.startswith("*"):
            section = ""
        words = line.split(None, 1)
        if words and words[0] in ("*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            header[words[0]] = words[1].strip().strip('"')
lost = sorted(routed - described)
if lost:
    fail(f"rfs.spef: {len(lost)} routed nets without a D_NET, first {lost[0]}")
if header.get("*DESIGN") != "rfs":
    fail(f"rfs.spef: design {header.get('*DESIGN')}, expected rfs")
say(f"  design {header.get('*DESIGN')}, units {header.get('*T_UNIT')}, {header.get('*C_UNIT')}, {header.get('*R_UNIT')}")
say(f"  {len(described)} D_NETs; {len(routed) - len(lost)} of {len(routed)} routed nets have one")
say()

# LAYOUT
say("LAYOUT (rfs.gds, read with KLayout)")
try:
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(GDS)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rfs"]:
        fail(f"rfs.gds top cells {tops}, expected rfs")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        counts = {}
        for instance in top.each_inst():
            master = layout.cell(instance.cell_index).name
            kind = "fill" if master.startswith("FILLER") else "tap" if master.startswith("TAPCELL") else \
                "SRAM" if master.startswith("fakeram") else "via" if master.startswith("VIA") else "logic"
            counts[kind] = counts.get(kind, 0) + instance.size()
        say(f"  top cell rfs, extent {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
            f"{layout.layers()} layers")
        say("  instances: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
        if box.width() > die_width + 0.5 or box.height() > die_height + 0.5:
            fail("rfs.gds extends beyond the die")
        if counts.get("fill", 0) + counts.get("tap", 0) != number(database, "physical_only"):
            fail(f"rfs.gds holds {counts.get('fill', 0)} fill and {counts.get('tap', 0)} tap cells, "
                 f"the database {number(database, 'physical_only')}")
        if counts.get("logic", 0) + counts.get("SRAM", 0) != number(database, "instances") - number(database, "physical_only"):
            fail(f"rfs.gds holds {counts.get('logic', 0) + counts.get('SRAM', 0)} logic and SRAM instances, the database "
                 f"{number(database, 'instances') - number(database, 'physical_only')}")
except Exception as error:
    fail(f"rfs.gds: {error}")
say()

# RULE AUDIT
say("RULE AUDIT (rule_audit.rpt)")
results = []
with open(os.path.join(VIEWS, "rule_audit.rpt")) as file:
    results = [line.strip() for line in file if re.match(r"^(PASS|FAIL) ", line)]
checked = sorted(line.split()[1].rstrip(":") for line in results)
if checked != ["padding", "reserved_bands", "trunk_layers"]:
    fail(f"rule_audit.rpt holds the results {checked}, expected padding, reserved_bands and trunk_layers")
for line in results:
    say(f"  {line}")
say()

say(f"readback: {len(failures)} failed")
with open(os.path.join(VIEWS, "readback.rpt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
