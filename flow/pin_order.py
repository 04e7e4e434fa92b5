"""Writes the pin order of both levels as built, from their final databases, and holds
it to the specification's edges and capture order."""

import argparse
import os
import re
import subprocess
import sys
import textwrap

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "build", "flow")
LEVELS = ("vfb_top", "vfb_subaperture")
EDGES = ("south", "west", "north", "east")
SUPPLY_TYPES = ("POWER", "GROUND")

TOP_SOUTH = re.compile(r"(capture_|result_|core_clk$|core_rst_n$)")
TOP_WEST = re.compile(r"(ring_|trigger$|tck$|trst_n$|tms$|tdi$|tdo$|scan_|test_mode$)")
TOP_CENTRE = re.compile(r"(result_|core_clk$|capture_clk$)")
TOP_TAPS = {"north": 2, "west": 2, "east": 2}


def final_database(level):
    """the level's final database, from the last ECO round's flow variant where it has run"""
    results = os.path.join(FLOW, level, "results", "ihp-sg13g2", level)
    for variant in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco", "base"):
        path = os.path.join(results, variant, "6_final.odb")
        if os.path.isfile(path):
            return path, variant
    raise SystemExit(f"pin_order: no final database of {level} under {results}")


def capture_bit(pin):
    return 32 * (pin % 8) + pin // 8


class Pin:
    def __init__(self, name, supply, layer, edge, along, inset, size=None):
        self.name = name
        self.size = size
        self.supply = supply
        self.layer = layer
        self.edge = edge
        self.along = along
        self.inset = inset


def read_pins(block):
    """Every pin shape of the block with the edge it stands on and its place along it (um).
    A pin that touches no edge is given the nearest one and its distance from it."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in SUPPLY_TYPES
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            pins.append(Pin(bterm.getName(), supply, None, None, None, None))
            continue
        for box in boxes:
            gaps = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                    "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
            edge = min(EDGES, key=lambda name: gaps[name])
            if edge in ("south", "north"):
                along = (box.xMin() + box.xMax()) / 2 - die.xMin()
            else:
                along = (box.yMin() + box.yMax()) / 2 - die.yMin()
            pins.append(Pin(bterm.getName(), supply, box.getTechLayer().getName(), edge,
                            along / scale, gaps[edge] / scale, (box.getDX() / scale, box.getDY() / scale)))
    return pins


def check_top(pins, width):
    problems = []
    taps = {}
    capture = []
    for pin in pins:
        if pin.edge is None:
            problems.append(f"vfb_top: {pin.name} is not placed")
            continue
        if pin.supply:
            taps.setdefault((pin.name, pin.edge), []).append(pin)
            if pin.layer != "TopMetal2":
                problems.append(f"vfb_top: supply pin {pin.name} is on {pin.layer}, not TopMetal2")
            continue
        if pin.inset != 0:
            problems.append(f"vfb_top: {pin.name} stands {pin.inset:.2f} um inside the {pin.edge} edge")
        expected = "south" if TOP_SOUTH.match(pin.name) else "west" if TOP_WEST.match(pin.name) else None
        if expected is None:
            problems.append(f"vfb_top: {pin.name} has no edge in the specification")
        elif pin.edge != expected:
            problems.append(f"vfb_top: {pin.name} is on the {pin.edge} edge, not the {expected}")
        if TOP_CENTRE.match(pin.name) and abs(pin.along / width - 0.5) > 0.1:
            problems.append(f"vfb_top: {pin.name} is not at the centre of the south edge")
        if pin.name.startswith("capture_data[") and pin.edge == "south":
            capture.append((pin.along, int(pin.name[13:-1])))

    for rail in ("VDD", "VSS"):
        for edge in EDGES:
            count = len(taps.get((rail, edge), []))
            if count != TOP_TAPS.get(edge, 0):
                problems.append(f"vfb_top: {rail} has {count} taps on the {edge} edge, "
                                f"not {TOP_TAPS.get(edge, 0)}")

    bits = [bit for _, bit in sorted(capture)]
    if len(bits) != 256:
        problems.append(f"vfb_top: {len(bits)} capture_data pins on the south edge, not 256")
    for pin, bit in enumerate(bits):
        if bit != capture_bit(pin):
            problems.append(f"vfb_top: south capture pin {pin} carries capture_data[{bit}], "
                            f"not capture_data[{capture_bit(pin)}]")
            break
    return problems


def check_partition(pins, width):
    problems = []
    for pin in pins:
        if pin.edge is None:
            problems.append(f"vfb_subaperture: {pin.name} is not placed")
            continue
        if pin.supply:
            if pin.layer != "TopMetal1":
                problems.append(f"vfb_subaperture: supply pin {pin.name} is on {pin.layer}, not TopMetal1")
            continue
        if pin.edge != "south" or pin.inset != 0:
            problems.append(f"vfb_subaperture: {pin.name} has left the south edge ({pin.edge}, "
                            f"{pin.inset:.2f} um in)")
            continue
        bank = re.fullmatch(r"capture_wdata\[(\d+)\]", pin.name)
        third = (0 if int(bank.group(1)) < 32 else 2) if bank else 1
        if int(3 * pin.along / width) != third:
            problems.append(f"vfb_subaperture: {pin.name} is not in the "
                            f"{('west', 'middle', 'east')[third]} third of the south edge")
    return problems


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def describe(level, source, block, pins):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    title = f"``{level}``"
    lines = [title, "-" * len(title), "",
             *textwrap.wrap(f"Die {die.dx() / scale:.2f} x {die.dy() / scale:.2f} um, read from "
                            f"``{source}``. Positions are pin centres in um, from the west end of the "
                            f"south and north edges and from the south end of the west and east edges. "
                            f"A supply shape that touches no edge is given the nearest one and its "
                            f"distance from it (inset).", width=88), ""]
    signals = [pin for pin in pins if not pin.supply]
    for edge in EDGES:
        on_edge = sorted((pin for pin in signals if pin.edge == edge), key=lambda pin: pin.along)
        if not on_edge:
            continue
        heading = f"{edge.capitalize()} edge, {len(on_edge)} pins"
        lines += [heading, "~" * len(heading), ""]
        rows = [(index, f"``{pin.name}``", pin.layer, f"{pin.along:.2f}") for index, pin in enumerate(on_edge)]
        lines += table(("Order", "Pin", "Layer", "Position"), rows) + [""]
    supplies = sorted((pin for pin in pins if pin.supply), key=lambda pin: (pin.name, pin.edge, pin.along))
    if supplies:
        heading = f"Supply pins, {len(supplies)} shapes"
        lines += [heading, "~" * len(heading), ""]
        rows = [(f"``{pin.name}``", pin.edge, pin.layer, f"{pin.along:.2f}", f"{pin.inset:.2f}",
                 f"{pin.size[0]:.2f} x {pin.size[1]:.2f}") for pin in supplies]
        lines += table(("Pin", "Nearest edge", "Layer", "Position", "Inset", "Size"), rows) + [""]
    return lines


def read_level(level, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None or block.getName() != level:
        raise SystemExit(f"pin_order: {path} holds no block {level}")
    return database, block


def check_level(level, block):
    pins = read_pins(block)
    width = block.getDieArea().dx() / block.getDbUnitsPerMicron()
    if level == "vfb_top":
        return pins, check_top(pins, width)
    return pins, check_partition(pins, width)


def write(out, sections):
    title = "Vercelli-VFB pin order as built"
    lines = [".. generated by flow/pin_order.py from the final databases; run it again rather than edit",
             "", title, "=" * len(title), ""]
    lines += textwrap.wrap(
             "This page is generated by ``flow/pin_order.py`` from the final database of each "
             f"level (checkout {commit()}) and must not be edited by hand. It lists every pin in "
             "order along its edge. The script fails when a capture pin on the top's south edge "
             "leaves the front end's order (pin ``p`` carries ``capture_data[32 (p mod 8) + (p div 8)]``, "
             "counted from the west), when a top pin stands on another edge than the specification "
             "gives or a result or clock pin leaves the centre of the south edge, and when a "
             "partition pin leaves the partition's south edge.", width=88) + [""]
    for section in sections:
        lines += section
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def move(bterm, edge, along, block):
    """Moves every shape of a pin to a new place on the given edge, keeping its size."""
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        boxes = [(box.getTechLayer(), box.getDX(), box.getDY()) for box in bpin.getBoxes()]
        for box in list(bpin.getBoxes()):
            odb.dbBox.destroy(box)
        for layer, dx, dy in boxes:
            if edge == "south":
                x, y = die.xMin() + along - dx // 2, die.yMin()
            elif edge == "north":
                x, y = die.xMin() + along - dx // 2, die.yMax() - dy
            elif edge == "west":
                x, y = die.xMin(), die.yMin() + along - dy // 2
            else:
                x, y = die.xMax() - dx, die.yMin() + along - dy // 2
            odb.dbBox_create(bpin, layer, x, y, x + dx, y + dy)


def centre(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def self_test(paths):
    """Bad copies, each of which must fail: two capture pins swapped, a TAP pin moved to the
    east edge, and a partition pin moved to the north edge. The databases are changed in
    memory only."""
    caught = True
    _database, top = read_level("vfb_top", paths["vfb_top"])
    first, second = top.findBTerm("capture_data[0]"), top.findBTerm("capture_data[1]")
    (x_first, _), (x_second, _) = centre(first), centre(second)
    move(first, "south", x_second - top.getDieArea().xMin(), top)
    move(second, "south", x_first - top.getDieArea().xMin(), top)
    _pins, problems = check_level("vfb_top", top)
    found = any("front end" in problem or "carries capture_data" in problem for problem in problems)
    print(f"capture_data[0] and [1] swapped: {'caught' if found else 'NOT caught'}")
    caught &= found

    _database, top = read_level("vfb_top", paths["vfb_top"])
    tdo = top.findBTerm("tdo")
    move(tdo, "east", centre(tdo)[1] - top.getDieArea().yMin(), top)
    _pins, problems = check_level("vfb_top", top)
    found = any("tdo is on the east edge" in problem for problem in problems)
    print(f"tdo moved to the east edge: {'caught' if found else 'NOT caught'}")
    caught &= found

    _database, partition = read_level("vfb_subaperture", paths["vfb_subaperture"])
    psum = partition.findBTerm("psum_valid")
    move(psum, "north", centre(psum)[0] - partition.getDieArea().xMin(), partition)
    _pins, problems = check_level("vfb_subaperture", partition)
    found = any("psum_valid has left the south edge" in problem for problem in problems)
    print(f"partition psum_valid moved to the north edge: {'caught' if found else 'NOT caught'}")
    caught &= found
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="top database (default: its final database)")
    parser.add_argument("--partition", help="partition database (default: its final database)")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "pin_order.rst"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    paths = {}
    sources = {}
    for level, given in (("vfb_top", args.top), ("vfb_subaperture", args.partition)):
        if given:
            paths[level], sources[level] = given, os.path.basename(given)
        else:
            paths[level], variant = final_database(level)
            sources[level] = f"{variant}/6_final.odb"
        if not os.path.isfile(paths[level]):
            raise SystemExit(f"pin_order: {paths[level]} is missing")

    if args.self_test:
        passed = self_test(paths)
        print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
        return 0 if passed else 1

    sections = []
    problems = []
    for level in LEVELS:
        _database, block = read_level(level, paths[level])
        pins, found = check_level(level, block)
        problems += found
        sections.append(describe(level, sources[level], block, pins))
        signals = sum(1 for pin in pins if not pin.supply)
        print(f"{level}: {signals} signal pins, {len(pins) - signals} supply shapes, from {paths[level]}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("PIN ORDER FAIL")
        return 1
    write(args.out, sections)
    print(f"wrote {args.out}")
    print("PIN ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
