import re
import sys
from pathlib import Path


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# ABSTRACT
# Only the statements that an abstract of this block holds are accepted, so that anything else
# stops the check instead of being skipped.
def read_lef(path):
    units = None
    size = None
    macro = False
    pins = {}
    obstructions = {}
    owner = None
    layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line or re.fullmatch(r"(VERSION|BUSBITCHARS|DIVIDERCHAR) \S+ ;|UNITS|END UNITS|END LIBRARY"
                                    r"|CLASS BLOCK ;|FOREIGN ifg 0 0 ;|ORIGIN 0 0 ;|PORT|SHAPE ABUTMENT ;", line):
            continue
        if match := re.fullmatch(r"DATABASE MICRONS (\d+) ;", line):
            units = int(match[1])
        elif line == "MACRO ifg":
            macro = True
        elif match := re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line):
            size = (float(match[1]), float(match[2]))
        elif match := re.fullmatch(r"PIN (\S+)", line):
            owner = pins.setdefault(match[1], {"direction": None, "use": "SIGNAL", "rects": set()})
        elif match := re.fullmatch(r"(DIRECTION|USE) (\w+) ;", line):
            if owner is None or owner is obstructions:
                fail(f"{path} line {number}: {match[1]} outside a pin")
            owner[match[1].lower()] = match[2]
        elif line == "OBS":
            owner = obstructions
        elif match := re.fullmatch(r"LAYER (\S+) ;", line):
            layer = match[1]
        elif match := re.fullmatch(r"RECT +([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
            if owner is None or layer is None or units is None:
                fail(f"{path} line {number}: RECT outside a layer of a pin or OBS")
            rect = (layer, *(round(float(value) * units) for value in match.groups()))
            if owner is obstructions:
                obstructions.setdefault(layer, set()).add(rect[1:])
            else:
                owner["rects"].add(rect)
        elif match := re.fullmatch(r"END( \S+)?", line):
            layer = None
        else:
            fail(f"{path} line {number}: unparsed line: {line}")
    if not macro or units is None or size is None or not pins:
        fail(f"{path}: no MACRO ifg, units, SIZE or PIN section")
    return units, (round(size[0] * units), round(size[1] * units)), pins, obstructions


# LAYOUT
# Pins and die from the final DEF, in its database units, and the layers that its wires use.
def read_def(path, units):
    text = read(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (match and die and section):
        fail(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    if int(match[1]) != units:
        fail(f"{path}: {match[1]} units a micron against the LEF's {units}")
    x0, y0, x1, y1 = map(int, die.groups())
    pins = {}
    for statement in section[1].split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"{path}: unparsed pin statement: {' '.join(tokens[:8])}")
        pin = pins.setdefault(tokens[1], {"direction": None, "use": "SIGNAL", "rects": set()})
        shapes = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("+", "SPECIAL", "PORT"):
                index += 1
            elif word in ("NET", "DIRECTION", "USE"):
                pin[word.lower()] = tokens[index + 1]
                index += 2
            elif word == "LAYER":
                shapes.append((tokens[index + 1], *map(int, tokens[index + 2:index + 6])))
                index += 6
            elif word in ("FIXED", "PLACED") and tokens[index + 3] == "N":
                x, y = int(tokens[index + 1]) - x0, int(tokens[index + 2]) - y0
                pin["rects"] |= {(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in shapes}
                shapes = []
                index += 4
            else:
                fail(f"{path}: unparsed word '{word}' in pin {tokens[1]}")
        if shapes:
            fail(f"{path}: pin {tokens[1]} has shapes without a placement")
    routing = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (routing and nets):
        fail(f"{path}: no SPECIALNETS or NETS section")
    occupied = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)\b", routing[1] + nets[1]))
    return (x1 - x0, y1 - y0), pins, occupied


# PIN ORDER
# Edges as in the floorplan: southwest pins lead the south edge.
def read_pin_order(path):
    order = {}
    for line in read(path).splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        edge = {"southwest": "south"}.get(words[0], words[0])
        if edge not in ("west", "east", "north", "south"):
            fail(f"{path}: unparsed line: {line}")
        names = []
        for name in words[1:]:
            if match := re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name):
                first, last = int(match[2]), int(match[3])
                step = 1 if last >= first else -1
                names += [f"{match[1]}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(name)
        order[edge] = names + order.get(edge, []) if words[0] == "southwest" else order.get(edge, []) + names
    return order


if len(sys.argv) != 4:
    fail("usage: views_lef.py LEF DEF PINS")
lef_path, def_path, order_path = sys.argv[1:]
units, size, lef_pins, obstructions = read_lef(lef_path)
die, def_pins, occupied = read_def(def_path, units)
order = read_pin_order(order_path)
failed = False


def verdict(passed, message):
    global failed
    failed |= not passed
    print(f"LEF {'PASS' if passed else 'FAIL'}: {message}")


# OUTLINE
verdict(size == die, f"SIZE {size[0] / units} by {size[1] / units} um, die {die[0] / units} by {die[1] / units} um")

# SIGNAL PINS
signals = {name for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
layout_signals = {name for name, pin in def_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
listed = {name for names in order.values() for name in names}
for label, names in (("DEF", layout_signals), ("pin order file", listed)):
    missing, extra = sorted(names - signals), sorted(signals - names)
    verdict(not missing and not extra, f"{len(signals)} signal pins against {len(names)} in the {label}"
            + (f", missing {' '.join(missing[:4])}" if missing else "") + (f", extra {' '.join(extra[:4])}" if extra else ""))

different = [name for name in sorted(signals & layout_signals)
             if lef_pins[name]["rects"] != def_pins[name]["rects"] or lef_pins[name]["direction"] != def_pins[name]["direction"]]
layers = {}
for name in signals:
    for rect in lef_pins[name]["rects"]:
        layers[rect[0]] = layers.get(rect[0], 0) + 1
message = f"{len(different)} signal pins differ from the DEF in direction, layer or shape, layers " + \
    ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
if different:
    name = different[0]
    message += f" ({name}: {sorted(lef_pins[name]['rects'])} against {sorted(def_pins[name]['rects'])} in the DEF)"
verdict(not different and set(layers) <= {f"M{level}" for level in range(1, 8)}, message)


# EDGES AND ORDER
# A pin's edge is the die side that its shape touches, and its place along the edge is its centre.
def edge_of(rects):
    edges = set()
    for _, a, b, c, d in rects:
        edges |= {edge for edge, touches in (("west", a == 0), ("east", c == die[0]), ("south", b == 0), ("north", d == die[1])) if touches}
    return edges


for edge, expected in order.items():
    wrong = [name for name in expected if name in signals and edge_of(lef_pins[name]["rects"]) != {edge}]
    on_edge = [name for name in signals if edge_of(lef_pins[name]["rects"]) == {edge}]
    axis = 1 if edge in ("west", "east") else 0
    found = sorted(on_edge, key=lambda name: min(rect[1 + axis] + rect[3 + axis] for rect in lef_pins[name]["rects"]))
    first = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]), None)
    layers = sorted({rect[0] for name in found for rect in lef_pins[name]["rects"]})
    message = f"{edge} edge, {len(found)} pins on {' '.join(layers) or 'no layer'} against {len(expected)} in the pin order file"
    if wrong:
        message += f", {len(wrong)} off this edge ({' '.join(wrong[:4])})"
    if first is not None:
        message += f", order differs at place {first + 1} ({found[first]} where {expected[first]} is listed)"
    verdict(not wrong and first is None and len(found) == len(expected), message)

# SUPPLY PINS
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef_rects = lef_pins.get(name, {}).get("rects", set())
    layers = sorted({rect[0] for rect in lef_rects})
    same = name in def_pins and lef_rects == def_pins[name]["rects"]
    verdict(lef_pins.get(name, {}).get("use") == use and layers == ["M9"] and same,
            f"{name} {lef_pins.get(name, {}).get('use')} with {len(lef_rects)} shapes on {' '.join(layers) or 'no layer'}, "
            + ("the DEF's pin shapes" if same else "not the DEF's pin shapes"))

# OBSTRUCTIONS
# The abstract is written with every occupied layer obstructed over the whole die.
whole = (0, 0, die[0], die[1])
open_layers = sorted(layer for layer in occupied
                     if not any(r[0] <= 0 and r[1] <= 0 and r[2] >= whole[2] and r[3] >= whole[3] for r in obstructions.get(layer, ())))
verdict(bool(occupied) and not open_layers, f"obstructions over the die on {len(occupied) - len(open_layers)} of the "
        f"{len(occupied)} layers that the DEF's wires use" + (f", open: {' '.join(open_layers)}" if open_layers else ""))

print(f"abstract {lef_path}, layout {def_path}, pin order {order_path}")
sys.exit(1 if failed else 0)
