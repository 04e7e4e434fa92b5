#!/usr/bin/env python3
"""Lists every net whose extracted resistor network falls into more than one part.

The routing check and LVS can find such a net whole, while the timer leaves the loads
cut off from the driver without their wire. Exits 1 if any net is in parts, and 2 if
the file cannot be read in full.
"""

import argparse
import re
import sys

NET = re.compile(r"^\*D_NET (\S+) (\S+)$")
CONN = re.compile(r"^\*([IP]) (\S+) ([IOB])\b")
RES = re.compile(r"^\d+ (\S+) (\S+) \S+\s*$")
SECTIONS = ("*CONN", "*CAP", "*RES", "*CC")


class Unreadable(Exception):
    pass


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def parts_of(pins, resistors):
    parent = {}
    for first, second in resistors:
        parent[find(parent, first)] = find(parent, second)
    groups = {}
    for pin in pins:
        groups.setdefault(find(parent, pin), []).append(pin)
    return list(groups.values())


def read(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.rstrip("\n")
            if net is None:
                if line.startswith("*D_NET"):
                    match = NET.match(line)
                    if not match:
                        raise Unreadable(f"line {number}: {line}")
                    net = {"name": match.group(1), "pins": [], "resistors": []}
                    section = None
                elif section == "*NAME_MAP" and line.startswith("*") and " " in line:
                    key, name = line.split(" ", 1)
                    names[key] = name
                elif line.startswith("*NAME_MAP"):
                    section = "*NAME_MAP"
                elif line.startswith("*PORTS"):
                    section = "*PORTS"
                continue
            if line == "*END":
                nets.append(net)
                net = None
                continue
            if line in SECTIONS:
                section = line
                continue
            if not line.strip():
                continue
            if section == "*CONN":
                match = CONN.match(line)
                if not match:
                    raise Unreadable(f"line {number}: {line}")
                net["pins"].append(match.group(2))
            elif section == "*RES":
                match = RES.match(line)
                if not match:
                    raise Unreadable(f"line {number}: {line}")
                net["resistors"].append((match.group(1), match.group(2)))
            elif section not in ("*CAP", "*CC"):
                raise Unreadable(f"line {number}, outside a section: {line}")
    if net is not None:
        raise Unreadable(f"net {net['name']} has no *END")
    if not nets:
        raise Unreadable("no *D_NET in the file")
    return names, nets


def plain(names, node):
    pieces = node.split(":")
    pieces[0] = names.get(pieces[0], pieces[0])
    return ":".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--nets", help="file to list the split nets in, one a line")
    args = parser.parse_args()
    try:
        names, nets = read(args.spef)
    except (OSError, Unreadable) as error:
        print(f"spef_parts: {args.spef}: {error}", file=sys.stderr)
        return 2

    split = []
    for net in nets:
        parts = parts_of(net["pins"], net["resistors"])
        if len(parts) < 2:
            continue
        split.append(plain(names, net["name"]))
        print(f"{split[-1]}: {len(parts)} parts")
        for part in sorted(parts, key=len):
            print("  " + " ".join(plain(names, pin) for pin in part))
    if args.nets:
        with open(args.nets, "w") as listing:
            listing.writelines(name + "\n" for name in split)
    print(f"{len(split)} of {len(nets)} nets extracted in more than one part ({args.spef})")
    return 1 if split else 0


if __name__ == "__main__":
    sys.exit(main())
