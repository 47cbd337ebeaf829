#!/usr/bin/env python3
"""Compares the outline and the pins of two abstract LEFs of the block."""
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if pin is None:
                match = re.match(r"SIZE (\S+) BY (\S+) ;$", line)
                if match:
                    size = (match.group(1), match.group(2))
                match = re.match(r"PIN (\S+)$", line)
                if match:
                    pin = match.group(1)
                    if pin in pins:
                        raise SystemExit(f"LEF PINS FAIL: {where}: pin {pin} twice")
                    pins[pin] = {"direction": None, "use": None, "shapes": []}
                continue
            if line == f"END {pin}":
                if not pins[pin]["shapes"]:
                    raise SystemExit(f"LEF PINS FAIL: {where}: pin {pin} has no shape")
                pin = None
                continue
            match = re.match(r"DIRECTION (\S+) ;$", line)
            if match:
                pins[pin]["direction"] = match.group(1)
                continue
            match = re.match(r"USE (\S+) ;$", line)
            if match:
                pins[pin]["use"] = match.group(1)
                continue
            if line in ("PORT", "SHAPE ABUTMENT ;"):
                in_port = line == "PORT"
                continue
            if line == "END":
                in_port = False
                continue
            match = re.match(r"LAYER (\S+) ;$", line)
            if match and in_port:
                layer = match.group(1)
                continue
            match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", line)
            if match and in_port and layer:
                pins[pin]["shapes"].append((layer, *[float(value) for value in match.groups()]))
                continue
            raise SystemExit(f"LEF PINS FAIL: {where}: line not understood inside pin {pin}: {line}")
    if size is None or not pins:
        raise SystemExit(f"LEF PINS FAIL: {path}: no SIZE or no pin")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_lef_pins.py REFERENCE_LEF NEW_LEF")
    reference_size, reference = read_lef(sys.argv[1])
    size, pins = read_lef(sys.argv[2])
    problems = []
    if size != reference_size:
        problems.append(f"outline {size} against {reference_size}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            problems.append(f"{name} missing")
        elif name not in reference:
            problems.append(f"{name} not in the reference")
        elif pins[name] != reference[name]:
            problems.append(f"{name}: {pins[name]} against {reference[name]}")
    for problem in problems[:20]:
        print(problem)
    if problems:
        raise SystemExit(f"LEF PINS FAIL: {len(problems)} differences")
    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    print(f"LEF PINS PASS: outline {size[0]} x {size[1]} um, {len(pins)} pins and {shapes} shapes equal")


main()
