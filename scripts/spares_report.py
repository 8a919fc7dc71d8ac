#!/usr/bin/env python3
"""Spare cells of a layout: reach from the registers, and what is left free.

usage: spares_report.py DEF [LABEL]

A spare is free while every one of its inputs is on a spare tie net. The
reach of a register is the distance from its origin to the centroid of the
nearest spare group.
"""
import math
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(.+)_([a-z0-9]+)_(\d+)$")
INPUTS = {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "SE", "SI", "CLK"}
REGISTER = re.compile(r"^(SDFH|DFFHQN)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    cells = {}
    pins = defaultdict(dict)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[unescape(name)] = (master, int(x), int(y))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                if net is not None:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        if inst != "PIN":
                            pins[unescape(inst)][pin] = net
                if stripped.endswith(";"):
                    net = None
    if units is None or not cells:
        sys.exit(f"spares: {path} has no units or no components")
    return units, cells, pins


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) > 2 else path
    units, cells, pins = read_def(path)

    groups = defaultdict(list)
    spares = {}
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        groups[match.group(1)].append((x, y))
        spares[name] = master
    if not spares:
        sys.exit(f"spares: {path} holds no spare cells")
    centres = {label_: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for label_, places in groups.items()}

    worst = (0.0, None, None)
    by_unit = {}
    registers = 0
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_") or not REGISTER.match(master):
            continue
        registers += 1
        group, distance = min(((g, math.hypot(x - cx, y - cy) / units) for g, (cx, cy) in centres.items()),
                              key=lambda item: item[1])
        unit = name.split(".")[0]
        unit = re.sub(r"\[\d+\]", "[*]", unit)
        if distance > by_unit.get(unit, (0.0, None))[0]:
            by_unit[unit] = (distance, name)
        if distance > worst[0]:
            worst = (distance, name, group)

    free = Counter()
    used = Counter()
    for name, master in spares.items():
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        inputs = [net for pin, net in pins.get(name, {}).items() if pin in INPUTS and pin not in ("CLK", "SE", "SI")]
        if not inputs:
            sys.exit(f"spares: {name} has no input on any net")
        if all(net.startswith("spare_") and "_tied_" in net for net in inputs):
            free[kind] += 1
        else:
            used[kind] += 1

    print(f"spares: {label}: {len(spares)} spare cells in {len(groups)} groups, {registers} registers")
    print(f"spares: {label}: greatest distance from a register to the nearest group {worst[0]:.1f} um "
          f"({worst[1]} to group {worst[2]})")
    for unit in sorted(by_unit):
        distance, name = by_unit[unit]
        print(f"spares: {label}:   {unit:<22} {distance:6.1f} um ({name})")
    print(f"spares: {label}: type      free  used")
    for kind in sorted(set(free) | set(used)):
        print(f"spares: {label}:   {kind:<8} {free[kind]:5d} {used[kind]:5d}")
    print(f"spares: {label}: used {sum(used.values())}, free {sum(free.values())}")


if __name__ == "__main__":
    main()
