"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGETS = {
    "partition": {
        "config": "flow/vfb_subaperture/config.mk",
        "utilization": (0.49, 0.60),
        "halo_um": 20.0,
        "macros": {"RM_IHPSG13_2P_1024x32_c2_bm_bist": {"R0"}},
        "supply_layer": "TopMetal1",
        "supply_pins": None,
        "chains": 16,
    },
    "top": {
        "config": "flow/vfb_top/config.mk",
        "utilization": (0.47, 0.58),
        "halo_um": 20.0,
        "macros": {"vfb_subaperture": {"R0"}, "RM_IHPSG13_1P_1024x64_c2_bm_bist": {"R0", "MX"}},
        "supply_layer": "TopMetal2",
        "supply_pins": 6,
        "chains": 16,
        "partition_channel_um": 30.0,
        "state_gap_um": 20.0,
    },
}
STATE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MIN_LAYER = "Metal2"
MAX_LAYER = "Metal5"
CHAIN_LIMIT = 400
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


class Findings:
    def __init__(self):
        self.items = []

    def fail(self, message):
        self.items.append(message)

    def check(self, condition, message):
        if not condition:
            self.fail(message)


def read_settings(path, settings=None):
    """Collects `export NAME = value` lines, following includes, as make would."""
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0].strip()
            include = re.match(r"-?include\s+(.*)", line)
            if include:
                target = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
                if "$" not in target and os.path.exists(target):
                    read_settings(target, settings)
                continue
            assignment = re.match(r"(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line)
            if assignment:
                settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


def check_settings(settings, findings):
    findings.check(settings.get("MIN_ROUTING_LAYER") == MIN_LAYER,
                   f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not {MIN_LAYER}")
    findings.check(settings.get("MAX_ROUTING_LAYER") == MAX_LAYER,
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {MAX_LAYER}")
    findings.check(settings.get("SCAN_CHAIN_MAX_FLOPS") == str(CHAIN_LIMIT),
                   f"SCAN_CHAIN_MAX_FLOPS is {settings.get('SCAN_CHAIN_MAX_FLOPS')}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def check_placement(block, target, findings):
    core = block.getCoreArea()
    cells = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and \
                not master.getName().startswith("sg13g2_fill") and \
                not master.getName().startswith("sg13g2_decap"):
            cells += master.getWidth() * master.getHeight()
            if not inst.isPlaced():
                findings.fail(f"{inst.getName()} is not placed")
                return
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilization = (cells + macro_area) / area(core)
    low, high = target["utilization"]
    findings.check(low <= utilization <= high,
                   f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")
    print(f"utilization {100 * utilization:.1f}%, core {um(block, core.dx()):.1f} x "
          f"{um(block, core.dy()):.1f} um")

    halo = int(target["halo_um"] * block.getDbUnitsPerMicron())
    keep_outs = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getMaster().getName()
        findings.check(name in target["macros"], f"unexpected macro {inst.getName()} ({name})")
        allowed = target["macros"].get(name, set())
        findings.check(inst.getOrient() in allowed,
                       f"{inst.getName()} is {inst.getOrient()}, not {' or '.join(sorted(allowed))}")
        findings.check(inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                       f"{inst.getName()} is not fixed")
        findings.check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                       and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
                       f"{inst.getName()} lies outside the core")
        keep_outs.append((inst, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                if intruders < 5:
                    findings.fail(f"{inst.getName()} sits inside the halo of {macro.getName()}")
                intruders += 1
    findings.check(intruders == 0, f"{intruders} cells sit inside macro halos")

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax())
            findings.check(gap >= 0, f"{first.getName()} overlaps {second.getName()}")
            findings.check(gap == 0 or gap >= halo,
                           f"{first.getName()} and {second.getName()} are {um(block, gap):.1f} um apart")
    return macros


def check_state_gaps(block, target, findings):
    """Every pair of state macros must stand at least the planned gap apart."""
    if "state_gap_um" not in target:
        return 0
    gap_needed = int(round(target["state_gap_um"] * block.getDbUnitsPerMicron()))
    states = [inst for inst in block.getInsts() if inst.getMaster().getName() == STATE]
    findings.check(len(states) == 8, f"{len(states)} state macros, not 8")
    pairs = 0
    for index, first in enumerate(states):
        for second in states[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax())
            pairs += 1
            findings.check(gap >= gap_needed,
                           f"state macros {first.getName()} and {second.getName()} are "
                           f"{um(block, gap):.2f} um apart, under {target['state_gap_um']:.0f} um")
    return pairs


def pin_place(block, bterm):
    die = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.yMin() == die.yMin():
        edge = "south"
    elif box.yMax() == die.yMax():
        edge = "north"
    elif box.xMin() == die.xMin():
        edge = "west"
    elif box.xMax() == die.xMax():
        edge = "east"
    else:
        edge = "inside"
    return edge, (x - die.xMin()) / die.dx(), box.getTechLayer().getName()


def check_pins(block, level, target, findings):
    places = {}
    supply = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            supply[bterm.getName()] = (layers, len(bterm.getBPins()))
            continue
        edge, along, layer = pin_place(block, bterm)
        places[bterm.getName()] = (edge, along)
        findings.check(edge is not None, f"port {bterm.getName()} is not placed")
        findings.check(layer in SIGNAL_LAYERS, f"port {bterm.getName()} is on {layer}")

    for net in ("VDD", "VSS"):
        findings.check(net in supply, f"no {net} supply pins")
        if net in supply:
            layers, count = supply[net]
            findings.check(layers == {target["supply_layer"]},
                           f"{net} pins are on {sorted(layers)}, not {target['supply_layer']}")
            if target["supply_pins"]:
                findings.check(count == target["supply_pins"],
                               f"{net} has {count} pins, not {target['supply_pins']}")

    def third(name):
        if re.fullmatch(r"capture_wdata\[(\d+)\]", name):
            return 0 if int(name[14:-1]) < 32 else 2
        return 1

    if level == "partition":
        for name, (edge, along) in places.items():
            findings.check(edge == "south", f"partition port {name} is on the {edge} edge")
            if along is not None:
                findings.check(int(along * 3) == third(name),
                               f"partition port {name} is in the wrong third of the south edge")
    else:
        order = []
        for name, (edge, along) in places.items():
            if name.startswith("capture_data["):
                findings.check(edge == "south", f"{name} is on the {edge} edge")
                order.append((along, int(name[13:-1])))
            elif re.match(r"(result_|core_clk|capture_clk|core_rst_n)", name):
                findings.check(edge == "south" and abs(along - 0.5) < 0.1,
                               f"{name} is not at the south centre")
            elif name in ("capture_valid", "capture_rst_n"):
                findings.check(edge == "south", f"{name} is on the {edge} edge")
            else:
                findings.check(edge == "west", f"{name} is on the {edge} edge, not the west")
        bits = [bit for _, bit in sorted(order)]
        expected = [32 * (pin % 8) + pin // 8 for pin in range(256)]
        findings.check(bits == expected, "capture_data pins are not in the front end's order")


def clock_of(iterm, findings):
    edge = "rise"
    while True:
        net = iterm.getNet()
        if net is None:
            findings.fail(f"{iterm.getInst().getName()} has an open clock pin")
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName(), edge
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            findings.fail(f"clock net {net.getName()} has no driver")
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_slgcp_1":
            iterm = inst.findITerm("CLK")
        elif master.startswith(("sg13g2_buf_", "sg13g2_clkbuf")):
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_inv_"):
            iterm = inst.findITerm("A")
            edge = "fall" if edge == "rise" else "rise"
        else:
            findings.fail(f"clock net {net.getName()} is driven by {master}")
            return None


def next_in_chain(net):
    """The scan data pin or scan port that `net` reaches, through buffers and delay cells."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                return bterm
        for iterm in net.getITerms():
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == "SCD":
                return iterm
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and name == "A":
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
    return None


def check_chains(block, target, findings):
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf")}
    found = set()
    lengths = []
    for chain in range(target["chains"]):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            findings.fail(f"scan_in[{chain}] drives nothing")
            continue
        step = next_in_chain(port.getNet())
        members = []
        clocks = set()
        while step is not None and isinstance(step, odb.dbITerm):
            inst = step.getInst()
            if inst.getName() in found:
                findings.fail(f"chain {chain} meets {inst.getName()} a second time")
                break
            found.add(inst.getName())
            members.append(inst)
            clock = clock_of(inst.findITerm("CLK"), findings)
            if clock:
                clocks.add(clock[0])
            output = inst.findITerm("Q").getNet()
            step = next_in_chain(output) if output is not None else None
        if step is None:
            findings.fail(f"chain {chain} does not reach scan_out")
        elif step.getName() != f"scan_out[{chain}]":
            findings.fail(f"chain {chain} ends at {step.getName()}")
        findings.check(0 < len(members) <= CHAIN_LIMIT, f"chain {chain} holds {len(members)} flops")
        findings.check(len(clocks) == 1, f"chain {chain} mixes clocks {sorted(clocks)}")
        if members:
            findings.check("stage1_q" not in members[-1].getName(),
                           f"chain {chain} ends on synchronizer stage {members[-1].getName()}")
        lengths.append((chain, len(members), ",".join(sorted(clocks))))
    missing = flops - found
    findings.check(not missing, f"{len(missing)} scan flops are on no chain")
    for chain, length, clocks in lengths:
        print(f"chain {chain:2d}: {length:4d} flops on {clocks}")


def run(level, odb_path, config_path):
    target = TARGETS[level]
    findings = Findings()
    check_settings(read_settings(config_path), findings)
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    check_placement(block, target, findings)
    check_state_gaps(block, target, findings)
    check_pins(block, level, target, findings)
    check_chains(block, target, findings)
    for item in findings.items:
        print(f"FAIL {item}")
    print(f"{level}: {'PASS' if not findings.items else 'FAIL'} ({len(findings.items)} findings)")
    return not findings.items


def state_block(lef_dir, gap_um):
    """A block holding the 8 state macros in two rows of four, pairs `gap_um` apart."""
    database = odb.dbDatabase.create()
    tech_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    odb.read_lef(database, tech_lef)
    library = odb.read_lef(database, os.path.join(lef_dir, STATE + ".lef"))
    master = library.findMaster(STATE)
    block = odb.dbBlock_create(odb.dbChip_create(database, database.getTech()), "state_block")
    dbu = block.getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    gap = int(round(gap_um * dbu))
    channel = 300 * dbu
    for row in range(2):
        for column in range(4):
            inst = odb.dbInst_create(block, master, f"g_row[{row}].g_column[{column}].u_macro")
            x = column * width + (column % 2) * gap + (channel + gap if column >= 2 else 0)
            inst.setLocation(x, row * (height + 320 * dbu))
            inst.setPlacementStatus("FIRM")
    return block


def self_test(odb_path):
    """A settings file with the routing layers and chain limit wrong must fail, and so
    must a state block whose pairs abut, while one with the planned gap passes."""
    lef_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    target = TARGETS["top"]
    for gap, must_pass in ((0.0, False), (target["state_gap_um"], True)):
        findings = Findings()
        pairs = check_state_gaps(state_block(lef_dir, gap), target, findings)
        for item in findings.items:
            print(f"FAIL {item}")
        if pairs != 28 or (not findings.items) != must_pass:
            print(f"self-test: a state block with {gap:.0f} um gaps gave {len(findings.items)} findings")
            return False
        print(f"self-test: a state block with {gap:.0f} um gaps gave {len(findings.items)} findings, as it must")

    folder = os.path.join(ROOT, "build", "flow", "check_floorplan")
    os.makedirs(folder, exist_ok=True)
    bad = os.path.join(folder, "config.mk")
    with open(bad, "w") as config:
        config.write("# generated by flow/check_floorplan.py --self-test\n")
        config.write("export MIN_ROUTING_LAYER = Metal1\n")
        config.write("export MAX_ROUTING_LAYER = TopMetal1\n")
        config.write("export SCAN_CHAIN_MAX_FLOPS = 1000\n")
    passed = run("partition", odb_path, bad)
    if passed:
        print("self-test: the bad settings passed")
        return False
    print("self-test: the bad settings failed as they must")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=sorted(TARGETS))
    parser.add_argument("odb", nargs="?")
    parser.add_argument("--config", help="settings file (default: the level's config.mk)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        odb_path = args.odb or os.path.join(ROOT, "build", "flow", "vfb_subaperture", "placed.odb")
        if not os.path.exists(odb_path):
            sys.exit(f"check_floorplan: {odb_path} is missing")
        sys.exit(0 if self_test(odb_path) else 1)
    if not args.level or not args.odb:
        parser.error("give a level and a placed database")
    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: {args.odb} is missing")
    config = args.config or os.path.join(ROOT, TARGETS[args.level]["config"])
    sys.exit(0 if run(args.level, args.odb, config) else 1)


if __name__ == "__main__":
    main()
