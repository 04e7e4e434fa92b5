#!/usr/bin/env python3
"""One SPEF for vfb_top and its four partitions, joined at the partition pins.

Each net that crosses a partition edge is written as one network: the top's wires and
the partition's own run into one internal node where the partition pin was. Coupling
capacitance is written to ground at the node of the net that holds it, as sta does on
reading, so that no node of another net is named. Antenna diodes that the final
netlists leave out become internal nodes with their Liberty pin capacitance, so that
the wires through them stay whole.
"""

import argparse
import json
import re
import sys
from pathlib import Path

PARTITION_CELL = "vfb_subaperture"
PARTITIONS = tuple(f"u_subaperture{index}" for index in range(4))
DIODE_CELL = "sg13g2_antennanp"

# node ids in a joined net: the top's own below DIODE_ID, each joined partition net in
# a block of its own, and the pin node at the end of the block
BLOCK = 1_000_000
DIODE_ID = 900_000
PIN_ID = BLOCK - 1

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}
UNESCAPE = re.compile(r"\\(.)")


class SpefError(Exception):
    pass


def raw(name):
    return UNESCAPE.sub(r"\1", name)


def netlist_instances(path, module):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if inside:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names.add(match.group(2).lstrip("\\"))
    if len(names) < 1000:
        raise SpefError(f"{path}: only {len(names)} instances in module {module}")
    return names


def diode_capacitance(liberty):
    text = Path(liberty).read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        raise SpefError(f"{liberty}: capacitance unit is not 1 pF")
    cell = text.find(f"cell ({DIODE_CELL})")
    if cell < 0:
        cell = text.find(f'cell ("{DIODE_CELL}")')
    match = re.compile(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)").search(text, cell)
    if cell < 0 or not match:
        raise SpefError(f"{liberty}: no pin capacitance for {DIODE_CELL}")
    return float(match.group(1))


class Spef:
    """header, name map and ports of one level's SPEF, and its nets one at a time"""

    def __init__(self, path):
        self.path = Path(path)
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        with open(self.path) as handle:
            section = "header"
            for number, line in enumerate(handle, 1):
                if line.startswith("*D_NET"):
                    self.first_net = number
                    break
                if line.startswith("*R_NET"):
                    raise SpefError(f"{self.path}:{number}: reduced nets are not read")
                stripped = line.strip()
                if stripped == "*NAME_MAP":
                    section = "names"
                elif stripped == "*PORTS":
                    section = "ports"
                elif not stripped:
                    continue
                elif section == "header":
                    key, _, value = stripped.partition(" ")
                    self.settings[key] = value
                    self.header.append(line)
                elif section == "names":
                    index, name = stripped.split(maxsplit=1)
                    self.names[int(index[1:])] = name
                elif section == "ports":
                    self.ports.append(stripped)
                else:
                    raise SpefError(f"{self.path}:{number}: unexpected {stripped[:40]}")
            else:
                raise SpefError(f"{self.path}: no nets")
        self.divider = self.settings.get("*DIVIDER")
        if self.settings.get("*DELIMITER") != ":" or self.settings.get("*BUS_DELIMITER") != "[]":
            raise SpefError(f"{self.path}: delimiter or bus brackets other than ':' and '[]'")
        if not self.divider or len(self.divider) != 1:
            raise SpefError(f"{self.path}: no divider")

    def local(self, name):
        """the name written with a '/' divider; a level's names are flat, so a divider
        inside one is part of the name and is escaped"""
        out = []
        index = 0
        while index < len(name):
            char = name[index]
            if char == "\\":
                out.append(name[index:index + 2])
                index += 2
                continue
            if char == "/":
                out.append("\\/")
            elif char == self.divider:
                raise SpefError(f"{self.path}: hierarchical name {name}")
            else:
                out.append(char)
            index += 1
        return "".join(out)

    def nets(self):
        with open(self.path) as handle:
            net = None
            section = None
            for number, line in enumerate(handle, 1):
                if number < self.first_net:
                    continue
                tokens = line.split()
                if not tokens:
                    continue
                head = tokens[0]
                if head == "*D_NET":
                    net = dict(name=tokens[1], total=float(tokens[2]), conns=[], caps=[], ress=[],
                               line=number)
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    if net is None:
                        raise SpefError(f"{self.path}:{number}: *END outside a net")
                    yield net
                    net = None
                elif net is None:
                    raise SpefError(f"{self.path}:{number}: {line.strip()[:60]} outside a net")
                elif section == "*CONN" and head in ("*P", "*I"):
                    net["conns"].append(tokens)
                elif section == "*CAP" and len(tokens) in (3, 4):
                    net["caps"].append(tokens[1:])
                elif section == "*RES" and len(tokens) == 4:
                    net["ress"].append(tokens[1:])
                else:
                    raise SpefError(f"{self.path}:{number}: unparsed line {line.strip()[:60]}")
            if net is not None:
                raise SpefError(f"{self.path}: net {net['name']} has no *END")


class Part:
    """one level's piece of an output net, with its node names translated"""

    def __init__(self, net, label, base, offset, prefix, spef):
        self.net = net
        self.own = net["name"]
        self.label = label
        self.base = base
        self.offset = offset
        self.prefix = prefix
        self.spef = spef
        self.members = set()
        self.special = {}
        self.diodes = []
        self.joins = []
        self.conns = []

    def node_id(self, text):
        number = int(text)
        if number >= DIODE_ID:
            raise SpefError(f"{self.spef.path}: node {self.own}:{text} out of range")
        return self.base + number

    def rename(self, node):
        if node in self.special:
            return self.special[node]
        head, colon, tail = node.rpartition(":")
        if not colon:
            if self.prefix:
                raise SpefError(f"{self.spef.path}: port node {node} outside its net {self.own}")
            return node
        if head == self.own:
            return f"{self.label}:{self.node_id(tail)}"
        if head.startswith("*"):
            return f"*{int(head[1:]) + self.offset}:{tail}"
        return f"{self.prefix}{self.spef.local(head)}:{tail}"

    def belongs(self, node):
        return node in self.members or node.rpartition(":")[0] == self.own


def build_part(net, label, base, offset, prefix, spef, instances, partition_pins):
    """sort the net's connections: kept, diodes folded into nodes, partition pins joined"""
    part = Part(net, label, base, offset, prefix, spef)
    for tokens in net["conns"]:
        kind, pin = tokens[0], tokens[1]
        part.members.add(pin)
        if kind == "*P":
            if prefix:
                part.special[pin] = f"{label}:{base + PIN_ID}"
            else:
                part.conns.append(" ".join(tokens))
            continue
        head, _, port = pin.rpartition(":")
        index = int(head[1:]) if head.startswith("*") else None
        cell = tokens[tokens.index("*D") + 1] if "*D" in tokens else None
        if index is not None and index in partition_pins:
            part.joins.append((partition_pins[index], port, pin))
            continue
        name = spef.names.get(index) if index is not None else head
        if cell == DIODE_CELL and name is not None and raw(name) not in instances:
            part.special[pin] = f"{label}:{base + DIODE_ID + len(part.diodes)}"
            part.diodes.append(pin)
            continue
        renamed = tokens[:]
        renamed[1] = part.rename(pin)
        part.conns.append(" ".join(renamed))
    return part


class Writer:
    def __init__(self, handle, diode_cap):
        self.handle = handle
        self.diode_cap = diode_cap
        self.stats = dict(nets=0, joined_nets=0, joined_pins=0, diodes_top=0, diodes_partition=0,
                          coupling_grounded=0, coupling_elsewhere=0, lone_partition_pins=0,
                          lone_port_nets=0, omitted_nets=[], joins=[])

    def write(self, label, parts):
        caps = []
        ress = []
        total = 0.0
        for part in parts:
            total += part.net["total"]
            for fields in part.net["caps"]:
                if len(fields) == 2:
                    caps.append((part.rename(fields[0]), fields[1]))
                    continue
                first, second, value = fields
                if float(value) <= 0:
                    continue
                found = False
                for node in (first, second):
                    if part.belongs(node):
                        caps.append((part.rename(node), value))
                        found = True
                if found:
                    self.stats["coupling_grounded"] += 1
                else:
                    self.stats["coupling_elsewhere"] += 1
            for pin in part.diodes:
                caps.append((part.special[pin], f"{self.diode_cap:g}"))
                total += self.diode_cap
            for first, second, value in part.net["ress"]:
                ress.append((part.rename(first), part.rename(second), value))
            key = "diodes_partition" if part.prefix else "diodes_top"
            self.stats[key] += len(part.diodes)
        lines = [f"*D_NET {label} {total:g}", "*CONN"]
        for part in parts:
            lines.extend(part.conns)
        lines.append("*CAP")
        lines.extend(f"{number} {node} {value}" for number, (node, value) in enumerate(caps, 1))
        lines.append("*RES")
        lines.extend(f"{number} {first} {second} {value}"
                     for number, (first, second, value) in enumerate(ress, 1))
        lines.append("*END")
        self.handle.write("\n".join(lines) + "\n\n")
        self.stats["nets"] += 1


def join(args):
    top_instances = netlist_instances(args.top_netlist, "vfb_top")
    partition_instances = netlist_instances(args.partition_netlist, PARTITION_CELL)
    diode_cap = diode_capacitance(args.liberty)

    top = Spef(args.top_spef)
    partition = Spef(args.partition_spef)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top.settings.get(key) != partition.settings.get(key):
            raise SpefError(f"{key} differs: {top.settings.get(key)} and {partition.settings.get(key)}")

    partition_pins = {}
    for index, name in top.names.items():
        if name in PARTITIONS:
            partition_pins[index] = name
    if sorted(partition_pins.values()) != list(PARTITIONS):
        raise SpefError(f"{top.path}: partition instances {sorted(partition_pins.values())}")
    missing = [name for name in PARTITIONS if name not in top_instances]
    if missing:
        raise SpefError(f"{args.top_netlist}: no instance {missing[0]}")

    # the partition's nets on its ports, by port name
    port_nets = {}
    for net in partition.nets():
        ports = [tokens[1] for tokens in net["conns"] if tokens[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{partition.path}:{net['line']}: net on ports {ports}, a feedthrough")
        if ports:
            port_nets[ports[0]] = net

    top_count = max(top.names)
    partition_count = max(partition.names)
    offsets = {name: top_count + number * partition_count for number, name in enumerate(PARTITIONS)}
    omit = set(args.omit or [])

    with open(args.out, "w") as handle:
        writer = Writer(handle, diode_cap)
        for line in top.header:
            key = line.split()[0]
            if key == "*DIVIDER":
                handle.write("*DIVIDER /\n")
            elif key == "*DESIGN":
                handle.write('*DESIGN "vfb_top"\n')
            elif key == "*PROGRAM":
                handle.write('*PROGRAM "verify/flat_spef.py"\n')
            else:
                handle.write(line)
        handle.write("\n*NAME_MAP\n")
        for index, name in sorted(top.names.items()):
            handle.write(f"*{index} {top.local(name)}\n")
        for instance in PARTITIONS:
            for index, name in sorted(partition.names.items()):
                handle.write(f"*{index + offsets[instance]} {instance}/{partition.local(name)}\n")
        handle.write("\n*PORTS\n")
        for port in top.ports:
            handle.write(port + "\n")
        handle.write("\n")

        joined = set()
        for net in top.nets():
            head = net["name"]
            name = top.names.get(int(head[1:])) if head.startswith("*") else head
            part = build_part(net, head, 0, 0, "", top, top_instances, partition_pins)
            parts = [part]
            for block, (instance, port, pin) in enumerate(part.joins, 1):
                pin_node = f"{head}:{block * BLOCK + PIN_ID}"
                part.special[pin] = pin_node
                joined.add((instance, port))
                writer.stats["joins"].append([raw(name) if name else head, instance, port])
                inner = port_nets.get(port)
                if inner is None:
                    writer.stats["lone_partition_pins"] += 1
                    continue
                inner_part = build_part(inner, head, block * BLOCK, offsets[instance], f"{instance}/",
                                        partition, partition_instances, {})
                inner_part.special[port] = pin_node
                parts.append(inner_part)
                writer.stats["joined_pins"] += 1
            if name is not None and raw(name) in omit:
                writer.stats["omitted_nets"].append(raw(name))
                continue
            if len(parts) > 1:
                writer.stats["joined_nets"] += 1
            writer.write(head, parts)

        for instance in PARTITIONS:
            offset = offsets[instance]
            for net in partition.nets():
                ports = [tokens[1] for tokens in net["conns"] if tokens[0] == "*P"]
                if ports and (instance, ports[0]) in joined:
                    continue
                if ports:
                    writer.stats["lone_port_nets"] += 1
                label = f"*{int(net['name'][1:]) + offset}"
                part = build_part(net, label, 0, offset, f"{instance}/", partition,
                                  partition_instances, {})
                writer.write(label, [part])

    missed = omit - set(writer.stats["omitted_nets"])
    if missed:
        raise SpefError(f"nets to leave out not found: {sorted(missed)}")
    return writer.stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True,
                        help="standard-cell Liberty of the corner, for the diodes' pin capacitance")
    parser.add_argument("--omit", action="append", metavar="NET",
                        help="leave the top net NET and the partition nets joined to it out")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        stats = join(args)
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        args.out.unlink(missing_ok=True)
        return 1
    stats.update(top_spef=str(args.top_spef), partition_spef=str(args.partition_spef),
                 liberty=str(args.liberty))
    args.out.with_suffix(".json").write_text(json.dumps(stats, indent=1) + "\n")
    print(json.dumps({key: value for key, value in stats.items() if key != "joins"}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
