#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a gate-level netlist in Icarus and
checks that each scan_out repeats its chain's input after exactly the traced length."""

import argparse
import pathlib
import random
import re
import shutil
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_netlist as netlist  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW = ROOT / "build" / "flow"
PARTITION = "vfb_subaperture"
TOP = "vfb_top"
CHAIN_LIMIT = 400
PARTITION_CHAINS = 16
SHIFT_PERIOD_NS = 40.0
RESET_CYCLES = 4
COMPARED_BITS = 128
CLOCK_PORTS = ("core_clk", "capture_clk", "ring_clk", "tck")

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


def results(level):
    """The level's final results: those of its last ECO round where it has one."""
    base = FLOW / level / "results" / "ihp-sg13g2" / level
    return next((base / name for name in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco") if (base / name / "6_final.v").exists()),
                base / "base")


def reports(level):
    """The reports folder that holds the level's chain table as it now stands: the stitcher's at
    placement, or that of the last ECO round that moved chain ends."""
    base = FLOW / level / "reports" / "ihp-sg13g2" / level
    return next((base / name for name in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco")
                 if (base / name / "scan_chains.txt").is_file()), base / "base")


class ChainError(Exception):
    pass


# netlist tracing

def clock_of(design, flop, cache):
    net = design.net(flop, "CLK")
    path = []
    inverted = False
    gate = None
    while True:
        root = design.find(net)
        if root in cache:
            port, edge_flip, gate_seen = cache[root]
            inverted ^= edge_flip
            gate = gate or gate_seen
            break
        path.append((root, inverted, gate))
        driver = design.driver(net)
        if driver is None:
            raise ChainError("clock net %s of %s has no driver" % (root, flop))
        name, pin = driver
        if name == "port":
            port = pin
            break
        if name == "constant":
            raise ChainError("clock of %s is tied to %s" % (flop, pin))
        cell = design.cell(name)
        if BUFFER.match(cell):
            net = design.net(name, "A")
        elif INVERTER.match(cell):
            net = design.net(name, "A")
            inverted = not inverted
        elif CLOCK_GATE.match(cell):
            gate = gate or name
            net = design.net(name, "CLK")
        else:
            raise ChainError("clock of %s passes %s (%s)" % (flop, name, cell))
        if len(path) > 10000:
            raise ChainError("clock of %s loops" % flop)
    for root, flip_before, gate_before in path:
        cache[root] = (port, inverted ^ flip_before, gate if gate_before is None else gate_before)
    return port, "fall" if inverted else "rise", gate


def trace_chain(design, out_port):
    flops = []
    inverted = False
    net = out_port
    seen = set()
    while True:
        driver = design.driver(net)
        if driver is None:
            raise ChainError("net %s has no driver" % design.find(net))
        name, pin = driver
        if name == "port":
            return pin, list(reversed(flops)), inverted
        if name == "constant":
            raise ChainError("link tied to %s after %d flops" % (pin, len(flops)))
        if name in seen:
            raise ChainError("the chain loops at %s" % name)
        seen.add(name)
        cell = design.cell(name)
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = design.net(name, "SCD")
        elif BUFFER.match(cell):
            net = design.net(name, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = design.net(name, "A")
        else:
            raise ChainError("link %s is driven by %s (%s) after %d flops"
                             % (design.find(net), name, cell, len(flops)))


def port_index(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.clocks = set()
        self.edges = set()
        self.gates = {}
        self.inverted = False
        self.problems = []
        self.report = "-"
        self.shift = "not run"
        self.shift_ok = False

    @property
    def length(self):
        return len(self.flops)

    @property
    def clock(self):
        return ",".join(sorted(self.clocks)) or "?"

    @property
    def passed(self):
        return not self.problems and self.shift_ok


def trace(design):
    outputs = sorted((port_index(bit), bit) for bit in design.top.port_bits("output")
                     if bit.startswith("scan_out["))
    if not outputs:
        raise netlist.NetlistError("%s has no scan_out port" % design.top.name)
    inputs = {bit for bit in design.top.port_bits("input") if bit.startswith("scan_in[")}
    chains = []
    cache = {}
    for index, bit in outputs:
        chain = Chain(index)
        chains.append(chain)
        try:
            start, chain.flops, chain.inverted = trace_chain(design, bit)
        except ChainError as error:
            chain.problems.append(str(error))
            continue
        if start not in inputs:
            chain.problems.append("starts at port %s" % start)
        elif port_index(start) != index:
            chain.problems.append("starts at %s, not scan_in[%d]" % (start, index))
        unclocked = []
        for flop in chain.flops:
            try:
                clock, edge, gate = clock_of(design, flop, cache)
            except ChainError as error:
                unclocked.append(str(error))
                continue
            chain.clocks.add(clock)
            chain.edges.add(edge)
            if gate is not None:
                chain.gates.setdefault(flop, gate)
        if unclocked:
            chain.problems.append("%s (%d flops)" % (unclocked[0], len(unclocked)))
        for clock in sorted(chain.clocks - set(CLOCK_PORTS)):
            chain.problems.append("clocked from port %s, which the bench does not drive" % clock)
        if len(chain.clocks) > 1:
            chain.problems.append("mixes clocks %s" % chain.clock)
        if chain.length > CHAIN_LIMIT:
            chain.problems.append("%d flops, more than %d" % (chain.length, CHAIN_LIMIT))
        if chain.length == 0:
            chain.problems.append("holds no flop")
    on_chains = {flop for chain in chains for flop in chain.flops}
    loose = sorted(name for name, placed in design.instances.items()
                   if SCAN_FLOP.match(placed.cell) and name not in on_chains)
    return chains, loose


# flow report

def read_chain_report(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise netlist.NetlistError("missing chain report %s" % path)
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].split()[:4] == ["chain", "clock", "edges", "flops"]:
        raise netlist.NetlistError("%s does not start with the chain table header" % path)
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)\s*", line)
        if not match:
            raise netlist.NetlistError("%s: unreadable line '%s'" % (path, line))
        unescape = lambda name: name.replace("\\[", "[").replace("\\]", "]")  # noqa: E731
        rows[int(match.group(1))] = dict(
            clock=match.group(2), edges=set(match.group(3).split(",")), flops=int(match.group(4)),
            first=unescape(match.group(5)), last=unescape(match.group(6)))
    return rows


def compare_report(chain, row, prefix):
    if row is None:
        chain.report = "missing"
        chain.problems.append("not in the flow's chain report")
        return
    differences = []
    if row["flops"] != chain.length:
        differences.append("%d flops in the report" % row["flops"])
    if row["clock"] != chain.clock:
        differences.append("clock %s in the report" % row["clock"])
    if row["edges"] != chain.edges:
        differences.append("edges %s in the report" % ",".join(sorted(row["edges"])))
    if chain.flops and (prefix + row["first"] != chain.flops[0] or prefix + row["last"] != chain.flops[-1]):
        differences.append("ends %s / %s in the report" % (row["first"], row["last"]))
    chain.report = "differs" if differences else "match"
    chain.problems += differences


# simulation

def write_bench(path, design, cycles):
    width = len(design.top.bits("scan_out"))
    if len(design.top.bits("scan_in")) != width:
        raise netlist.NetlistError("scan_in and scan_out of %s differ in width" % design.top.name)
    lines = ["// generated by verify/scan_shift.py", "`timescale 1ns/10ps", "module scan_bench;",
             "  reg clock = 1'b0;", "  reg reset_n = 1'b0;",
             "  reg [%d:0] scan_in_bits = '0;" % (width - 1),
             "  wire [%d:0] scan_out_bits;" % (width - 1),
             "  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
             "  integer out_file;", ""]
    connections = []
    for port in design.top.ports:
        direction = design.top.directions[port]
        if port == "scan_in":
            value = "scan_in_bits"
        elif port == "scan_out":
            value = "scan_out_bits"
        elif direction == "output":
            value = ""
        elif port in CLOCK_PORTS:
            value = "clock"
        elif port.endswith("rst_n"):
            value = "reset_n"
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (port, value))
    lines += ["  %s dut (" % design.top.name, ",\n".join(connections), "  );", ""]
    half = SHIFT_PERIOD_NS / 2
    quarter = SHIFT_PERIOD_NS / 4
    cycle = "#%g clock = 1'b1; #%g clock = 1'b0; #%g;" % (quarter, half, quarter)
    lines += [
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        "    out_file = $fopen(\"scan_out.txt\", \"w\");",
        "    repeat (%d) begin %s end" % (RESET_CYCLES, cycle),
        "    reset_n = 1'b1;",
        "    repeat (2) begin %s end" % cycle,
        "    for (int index = 0; index < %d; index++) begin" % cycles,
        "      $fdisplay(out_file, \"%b\", scan_out_bits);",
        "      scan_in_bits = pattern[index];",
        "      %s" % cycle,
        "    end",
        "    $fdisplay(out_file, \"%b\", scan_out_bits);",
        "    $fclose(out_file);",
        "    $display(\"scan bench finished\");",
        "    $finish;",
        "  end",
        "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return width


def simulate(design, paths, chains, work, seed, timeout):
    cycles = max([chain.length for chain in chains] + [0]) + COMPARED_BITS
    bench = work / "scan_bench.sv"
    width = write_bench(bench, design, cycles)
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.txt").write_text(
        "".join("".join(str(row[bit]) for bit in reversed(range(width))) + "\n" for row in pattern))
    models = netlist.delayed_cell_models(work / "cells_delayed.v")
    sources = [bench] + list(paths) + [models, netlist.CELL_PRIMITIVES]
    sources += netlist.sram_model_files(design.cells_used)
    output = netlist.icarus(sources, "scan_bench", work, work / "simulation.log", timeout,
                            defines=["FUNCTIONAL"])
    if "scan bench finished" not in output:
        raise netlist.NetlistError("the bench did not finish, see %s" % (work / "simulation.log"))
    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != cycles + 1 or any(len(sample) != width for sample in samples):
        raise netlist.NetlistError("scan_out.txt has %d samples, %d expected" % (len(samples), cycles + 1))
    for chain in chains:
        if chain.problems and chain.length == 0:
            continue
        observed = [sample[width - 1 - chain.index] for sample in samples]
        expected = [str(row[chain.index] ^ chain.inverted) for row in pattern]
        unknown = mismatches = 0
        first = None
        for cycle in range(chain.length, cycles + 1):
            bit = observed[cycle]
            want = expected[cycle - chain.length]
            if bit not in "01":
                unknown += 1
            elif bit != want:
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle
        compared = cycles + 1 - chain.length
        if unknown or mismatches:
            lag = measured_lag(observed, expected, cycles)
            chain.shift = "%d of %d bits wrong, %d unknown, first at cycle %d%s" % (
                mismatches, compared, unknown, first,
                "" if lag is None else ", seen after %d cycles" % lag)
        else:
            chain.shift = "%d bits" % compared
            chain.shift_ok = True


def measured_lag(observed, expected, cycles):
    for lag in range(0, cycles + 1 - 32):
        if all(observed[cycle] == expected[cycle - lag] for cycle in range(lag, cycles + 1)):
            return lag
    return None


# one run

def check(level, paths, chain_reports, work, seed, timeout, out):
    """chain_reports gives each level's scan_chains.txt, or None where none is compared."""
    start = time.time()
    work.mkdir(parents=True, exist_ok=True)
    design = netlist.Design(paths, top=level)
    chains, loose = trace(design)
    rows = {name: read_chain_report(path) for name, path in chain_reports.items() if path}
    for chain in chains:
        if level == TOP and chain.index >= PARTITION_CHAINS:
            block, inner = divmod(chain.index - PARTITION_CHAINS, PARTITION_CHAINS)
            owner, prefix = PARTITION, "u_subaperture%d/" % block
        else:
            owner, prefix, inner = level, "", chain.index
        if owner in rows:
            compare_report(chain, rows[owner].get(inner), prefix)
    simulate(design, paths, chains, work, seed, timeout)

    lines = ["%-6s %-12s %-10s %6s  %-8s %-6s  %s" % ("chain", "clock", "edges", "flops", "report",
                                                      "result", "detail")]
    for chain in chains:
        detail = "; ".join(chain.problems + ([chain.shift] if not chain.shift_ok else []))
        lines.append("%-6d %-12s %-10s %6d  %-8s %-6s  %s" % (
            chain.index, chain.clock, ",".join(sorted(chain.edges)) or "?", chain.length,
            chain.report, "pass" if chain.passed else "FAIL", detail or chain.shift))
    failed = [chain.index for chain in chains if not chain.passed]
    lines.append("%d chains, %d flops on chains, %d scan flops on no chain%s" % (
        len(chains), sum(chain.length for chain in chains), len(loose),
        "" if not loose else " (%s%s)" % (", ".join(loose[:5]), ", ..." if len(loose) > 5 else "")))
    if len(chains) != (80 if level == TOP else PARTITION_CHAINS):
        lines.append("expected %d chains" % (80 if level == TOP else PARTITION_CHAINS))
        failed.append("count")
    if loose:
        failed.append("loose")
    ok = not failed
    lines.append("scan shift %s: %s, %d chains, %.0f s" % (
        "PASS" if ok else "FAIL", level, len(chains), time.time() - start))
    text = "\n".join(lines) + "\n"
    (work / "scan_report.txt").write_text(text)
    out.write(text)
    out.flush()
    return ok, chains, design


# bad copies for the self-test

def mutate(design, edits, work, name):
    """Writes copies of the netlist files with {instance: {pin: bit}} applied."""
    by_file = {}
    for instance, pins in edits.items():
        placed = design.instances[instance]
        module = placed.module
        values = {pin: netlist.verilog_name(module, bit) for pin, bit in pins.items()}
        by_file.setdefault(module.path, {})[placed.source.span] = values
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for path, text in design.texts.items():
        if path in by_file:
            copy = folder / pathlib.Path(path).name
            copy.write_text(netlist.edit_instances(text, by_file[path]))
            paths.append(copy)
        else:
            paths.append(pathlib.Path(path))
    return paths


def local_bit(design, instance, pin):
    return design.instances[instance].source.connections[pin][0]


def self_test(level, paths, chain_reports, work, seed, timeout, out):
    out.write("control run on the netlist as given\n")
    ok, chains, design = check(level, paths, chain_reports, work / "control", seed, timeout, out)
    if not ok:
        out.write("scan self-test FAIL: the control run fails, so the bad copies prove nothing\n")
        return False
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain.clock, []).append(chain)
    first, second = next(group for group in by_clock.values() if len(group) > 1)[:2]
    target = first.flops[first.length // 2]
    other = second.flops[second.length // 2]
    gated = next((chain for chain in chains if chain.gates), None)
    cases = [
        ("swapped", "scan data of %s and %s exchanged (chains %d and %d)"
         % (target, other, first.index, second.index),
         {target: {"SCD": local_bit(design, other, "SCD")},
          other: {"SCD": local_bit(design, target, "SCD")}}, {first.index, second.index}),
        ("cut", "scan data of %s tied low (chain %d)" % (target, first.index),
         {target: {"SCD": "#0"}}, {first.index}),
        ("scan_enable", "scan enable of %s tied low (chain %d)" % (target, first.index),
         {target: {"SCE": "#0"}}, {first.index}),
    ]
    if gated is not None:
        flop, gate = next(iter(gated.gates.items()))
        cases.append(("test_enable", "test enable of clock gate %s tied low (chain %d)" % (gate, gated.index),
                      {gate: {"SCE": "#0"}}, {gated.index}))
    passed = True
    for name, description, edits, expected in cases:
        out.write("\nbad copy '%s': %s\n" % (name, description))
        bad_paths = mutate(design, edits, work, name)
        try:
            bad_ok, bad_chains, _ = check(level, bad_paths, chain_reports, work / name, seed, timeout, out)
        except netlist.NetlistError as error:
            out.write("error: %s\n" % error)
            bad_ok, bad_chains = True, []
        failed = {chain.index for chain in bad_chains if not chain.passed}
        caught = not bad_ok and expected <= failed
        out.write("bad copy '%s': %s\n" % (name, "caught" if caught else "NOT CAUGHT"))
        passed &= caught
    out.write("\nscan self-test %s\n" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--partition-netlist", help="partition netlist for the top's four instances")
    parser.add_argument("--chains", help="the level's scan_chains.txt, or 'none'")
    parser.add_argument("--partition-chains", help="the partition's scan_chains.txt at the top, or 'none'")
    parser.add_argument("--build", default=str(ROOT / "build" / "verify" / "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--self-test", action="store_true",
                        help="also run bad copies of the netlist, each of which must fail")
    args = parser.parse_args()

    level = TOP if args.level == "top" else PARTITION
    work = pathlib.Path(args.build) / args.level
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    def optional(value, default):
        if value == "none":
            return None
        return pathlib.Path(value) if value else default

    try:
        source = pathlib.Path(args.netlist) if args.netlist else results(level) / "6_final.v"
        if source.suffix == ".odb":
            source = netlist.export_odb(source, work / (level + ".v"), work / "write_verilog.log")
        paths = [source]
        chain_reports = {level: optional(args.chains, reports(level) / "scan_chains.txt")}
        if level == TOP:
            paths.append(pathlib.Path(args.partition_netlist) if args.partition_netlist
                         else results(PARTITION) / "6_final.v")
            chain_reports[PARTITION] = optional(args.partition_chains, reports(PARTITION) / "scan_chains.txt")
        for path in paths:
            if not path.is_file():
                raise netlist.NetlistError("missing netlist %s" % path)
        for path in chain_reports.values():
            if path is not None and not path.is_file():
                raise netlist.NetlistError("missing chain report %s" % path)
        sys.stdout.write("netlists: %s\nSRAM macros: the kit's Verilog models (FUNCTIONAL)\n"
                         % ", ".join(map(str, paths)))
        if args.self_test:
            ok = self_test(level, paths, chain_reports, work, args.seed, args.timeout, sys.stdout)
        else:
            ok, _, _ = check(level, paths, chain_reports, work, args.seed, args.timeout, sys.stdout)
    except (netlist.NetlistError, OSError) as error:
        sys.stdout.write("scan shift ERROR: %s\n" % error)
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
