#!/usr/bin/env python3
"""Flat timing of vfb_top with its four partitions, one sta session per mode and corner."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "build" / "flow"
SCRIPT = ROOT / "verify" / "flat_timing.tcl"
JOIN = ROOT / "verify" / "flat_spef.py"
MODES = ("func", "shift", "mbist")
PARTITIONS = tuple(f"u_subaperture{index}" for index in range(4))
CORNERS = ("slow", "fast")
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def variant(level):
    """the last ECO round's flow variant where it has run"""
    results = FLOW / level / "results" / "ihp-sg13g2" / level
    name = next((name for name in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco") if (results / name / "6_final.odb").is_file()),
                "base")
    return results / name


def final(level, suffix):
    return variant(level) / f"6_final.{suffix}"


def corner_spef(level, corner):
    """the variant's own extraction of the corner where one was written, else its 6_final.spef"""
    folder = variant(level)
    found = sorted(path for path in folder.glob("*.spef")
                   if corner in path.name and not path.name.startswith("6_0_"))
    if len(found) > 1:
        raise SystemExit(f"more than one {corner} SPEF in {folder}: {[path.name for path in found]}")
    return found[0] if found else folder / "6_final.spef"


NOT_SEEN = """\
Not seen by this run:
- crosstalk, because coupling capacitance is taken to ground, so there is no delta delay or noise
- coupling between the top's wires and the partitions', since each level is extracted on its own
  and the two extractions meet only at the partition pins
- differences between the four partitions' surroundings, as all four take the same extraction
- supply drop on delay, as each corner is timed at its nominal supply
- paths inside the SRAM macros, which are timed by their Liberty models alone
"""


def parse_summary(path):
    values = {}
    failures = []
    if not path.exists():
        return values, failures
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "failure":
            failures.append(value)
        else:
            values[key] = value
    return values, failures


def spef(args, level, corner):
    return getattr(args, f"{level}_spef_{corner}") or corner_spef(
        "vfb_top" if level == "top" else "vfb_subaperture", corner)


def own_process():
    with open("/proc/self/oom_score_adj", "w") as handle:
        handle.write("1000")


def join_spef(args, corner, out, omit=()):
    """one SPEF of both levels for the corner, joined at the partition pins"""
    out.parent.mkdir(parents=True, exist_ok=True)
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib" / \
        f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib"
    command = [sys.executable, str(JOIN),
               "--top-netlist", str(args.top_netlist), "--top-spef", str(spef(args, "top", corner)),
               "--partition-netlist", str(args.partition_netlist),
               "--partition-spef", str(spef(args, "partition", corner)),
               "--liberty", str(liberty), "--out", str(out)]
    for net in omit:
        command += ["--omit", net]
    with open(out.with_suffix(".log"), "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              preexec_fn=own_process).returncode
    if code != 0 or not out.is_file():
        raise SystemExit(f"joining the {corner} SPEF failed, see {out.with_suffix('.log')}")
    return json.loads(out.with_suffix(".json").read_text())


def run_session(mode, corner, args, sdc, out, joined):
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    if summary.exists():
        summary.unlink()
    env = dict(os.environ)
    env.update(
        FLAT_ROOT=str(ROOT),
        FLAT_MODE=mode,
        FLAT_CORNER=corner,
        FLAT_SDC=str(sdc),
        FLAT_TOP_NETLIST=str(args.top_netlist),
        FLAT_PARTITION_NETLIST=str(args.partition_netlist),
        FLAT_SPEF=str(joined),
        FLAT_OUT=str(out),
        FLAT_SKEW_LIMIT_NS=str(args.skew_limit),
    )
    start = time.time()
    log = out / "sta.log"
    with open(log, "w") as handle:
        try:
            process = subprocess.run(
                ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                timeout=args.timeout, preexec_fn=own_process)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    values, failures = parse_summary(summary)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if code != 0 and code != 1:
        failures.append(f"sta ended with {code}")
    failures += errors
    if values.get("verdict") not in ("PASS", "FAIL"):
        failures.append("no verdict in the session's summary")
    if code == 0 and values.get("verdict") != "PASS":
        failures.append("sta ended normally without a pass")
    return dict(mode=mode, corner=corner, values=values, failures=failures,
                seconds=time.time() - start, log=log)


def report(results, args, joins, path):
    lines = []
    lines.append(f"{'top netlist':22} {args.top_netlist}")
    lines.append(f"{'partition netlist':22} {args.partition_netlist}")
    for corner in args.corners:
        lines.append(f"{'top SPEF, ' + corner:22} {spef(args, 'top', corner)}")
        lines.append(f"{'partition SPEF, ' + corner:22} {spef(args, 'partition', corner)}")
    lines.append("")
    lines.append("Joined SPEF per corner: nets written, top nets joined to partition nets, pins "
                 "joined, diodes folded (top, partitions), coupling capacitors grounded:")
    for corner, stats in joins.items():
        lines.append(f"{corner:6} {stats['nets']} {stats['joined_nets']} {stats['joined_pins']} "
                     f"{stats['diodes_top']} {stats['diodes_partition']} {stats['coupling_grounded']}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'WNS ns':>8} {'TNS ns':>10} {'hold ns':>8} "
                 f"{'hold TNS':>10} {'skew ns':>8}  verdict")
    for result in results:
        values = result["values"]
        skews = [float(value) for key, value in values.items()
                 if key.startswith("boundary_skew_core_clk_")]
        skew = f"{max(skews, key=abs):.3f}" if skews else "-"
        verdict = "PASS" if not result["failures"] else "FAIL"
        lines.append(
            f"{result['mode']:6} {result['corner']:6} {values.get('setup_wns_ns', '-'):>8} "
            f"{values.get('setup_tns_ns', '-'):>10} {values.get('hold_wns_ns', '-'):>8} "
            f"{values.get('hold_tns_ns', '-'):>10} {skew:>8}  {verdict} "
            f"({result['seconds']:.0f} s)")
    lines.append("")
    lines.append("Worst register-to-register paths across the partition boundary, over the four "
                 "instances (slack and clock arrivals in ns; all in crossing.rpt and summary.txt):")
    for result in results:
        for check in ("setup", "hold"):
            for direction in ("in", "out"):
                found = []
                for instance in PARTITIONS:
                    value = result["values"].get(f"crossing_{check}_{instance}_{direction}")
                    if value:
                        found.append((float(value.split()[0]), instance, value))
                if found:
                    slack, instance, value = min(found)
                    lines.append(f"{result['mode']:6} {result['corner']:6} {check:5} {direction:3} "
                                 f"{instance:15} {value}")
    lines.append("")
    lines.append(f"Boundary skew, each partition's mean clock arrival less the top's, in ns "
                 f"(limit {args.skew_limit} ns on core_clk):")
    lines.append(f"{'mode':6} {'corner':6} {'clock':12} " + " ".join(f"{name:>15}" for name in PARTITIONS)
                 + f" {'port shift':>10}")
    for result in results:
        values = result["values"]
        for clock in ("core_clk", "capture_clk", "ring_clk"):
            skews = [values.get(f"boundary_skew_{clock}_{name}_ns", "-") for name in PARTITIONS]
            shift = values.get(f"port_reference_shift_{clock}_ns", "-")
            lines.append(f"{result['mode']:6} {result['corner']:6} {clock:12} "
                         + " ".join(f"{skew:>15}" for skew in skews) + f" {shift:>10}")
    lines.append("The port shift is how far the mean over both levels' registers, which the top's "
                 "SDC takes as its port reference here, lies from the mean over the top's own.")
    lines.append("")
    lines.append("Annotation: drivers unannotated (top, partition, boundary), partially annotated "
                 "(top, partition, boundary), unannotated loads, unannotated drivers without loads:")
    for result in results:
        values = result["values"]
        counts = [values.get(f"unannotated_{kind}_drivers", "-") for kind in ("top", "partition", "boundary")]
        counts += [values.get(f"partially_annotated_{kind}_drivers", "-")
                   for kind in ("top", "partition", "boundary")]
        counts += [values.get("unannotated_loads", "-"), values.get("loadless_unannotated_drivers", "-")]
        lines.append(f"{result['mode']:6} {result['corner']:6} " + " ".join(f"{count:>5}" for count in counts)
                     + f"   SPEF warnings {values.get('spef_other_warnings', '-')}, "
                     f"diodes {values.get('spef_antenna_warnings', '-')}")
    lines.append("")
    for result in results:
        for failure in result["failures"]:
            lines.append(f"FAIL {result['mode']} {result['corner']}: {failure}")
    lines.append("")
    lines.append(NOT_SEEN.rstrip())
    for corner in args.corners:
        if spef(args, "top", corner).name == "6_final.spef" or \
                spef(args, "partition", corner).name == "6_final.spef":
            lines.append(f"- minimum and maximum RC at the {corner} corner, since a level without "
                         f"an extraction of its own for the corner gives its flow SPEF at nominal RC")
    lines.append("")
    text = "\n".join(lines)
    path.write_text(text + "\n")
    print(text)


def halved_sdc(out):
    """func constraints with every functional clock period halved"""
    out.mkdir(parents=True, exist_ok=True)
    flow = (ROOT / "constraints" / "vfb_top" / "flow.sdc").read_text()
    halved, count = re.subn(
        r"(create_clock -name \S+ -period )([0-9.]+)",
        lambda match: f"{match.group(1)}{float(match.group(2)) / 2:g}", flow)
    if count != 4:
        raise SystemExit(f"expected four clocks in flow.sdc, found {count}")
    (out / "flow.sdc").write_text(halved)
    func = (ROOT / "constraints" / "vfb_top" / "func.sdc").read_text()
    func, count = re.subn(r"source constraints/vfb_top/flow.sdc", f"source {out / 'flow.sdc'}", func)
    if count != 1:
        raise SystemExit("func.sdc no longer sources flow.sdc")
    (out / "func.sdc").write_text(func)
    return out / "func.sdc"


def omitted_net(stats):
    """the top net on u_subaperture0's pin pixel_x[0]"""
    for net, instance, port in stats["joins"]:
        if instance == "u_subaperture0" and port == "pixel_x[0]":
            return net
    raise SystemExit("no joined net on u_subaperture0/pixel_x[0]")


def self_test(args):
    base = args.out / "self_test"
    passed = True
    joined = base / "spef" / "slow.spef"
    joins = join_spef(args, "slow", joined)

    missing = argparse.Namespace(**vars(args))
    missing.top_netlist = base / "missing_top.v"
    result = run_session("func", "slow", missing, ROOT / "constraints/vfb_top/func.sdc",
                         base / "missing_netlist", joined)
    caught = bool(result["failures"]) and "missing file" in (result["log"].read_text())
    print(f"missing netlist: {'caught' if caught else 'NOT caught'}")
    passed &= caught

    unlinked = argparse.Namespace(**vars(args))
    unlinked.partition_netlist = args.top_netlist
    result = run_session("func", "slow", unlinked, ROOT / "constraints/vfb_top/func.sdc",
                         base / "unlinked_partition", joined)
    caught = bool(result["failures"]) and "vfb_subaperture" in result["log"].read_text()
    print(f"partition netlist without vfb_subaperture: {'caught' if caught else 'NOT caught'}")
    passed &= caught

    result = run_session("func", "slow", args, halved_sdc(base / "sdc"), base / "halved_period", joined)
    wns = result["values"].get("setup_wns_ns")
    caught = bool(result["failures"]) and wns is not None and float(wns) < 0
    print(f"halved clock periods: setup WNS {wns} ns, {'caught' if caught else 'NOT caught'}")
    passed &= caught

    # the driver of the left-out net is in the top and its loads are in both levels
    net = omitted_net(joins)
    stats = join_spef(args, "slow", base / "spef" / "omitted.spef", omit=[net])
    result = run_session("func", "slow", args, ROOT / "constraints/vfb_top/func.sdc",
                         base / "omitted_net", base / "spef" / "omitted.spef")
    boundary = result["values"].get("unannotated_boundary_drivers")
    caught = (stats["omitted_nets"] == [net] and bool(result["failures"])
              and boundary is not None and int(boundary) >= 1)
    print(f"net {net} left out of the joined SPEF: {boundary} unannotated boundary drivers, "
          f"{'caught' if caught else 'NOT caught'}")
    passed &= caught

    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, default=final("vfb_top", "v"))
    parser.add_argument("--partition-netlist", type=Path, default=final("vfb_subaperture", "v"))
    for level in ("top", "partition"):
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}", type=Path,
                                help=f"{level} SPEF for the {corner} corner (default: the final "
                                     f"variant's {corner} extraction, else its 6_final.spef)")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verify" / "flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--skew-limit", type=float, default=0.6,
                        help="core_clk boundary skew allowed, ns")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    inputs = [args.top_netlist, args.partition_netlist]
    inputs += [spef(args, level, corner) for level in ("top", "partition") for corner in args.corners]
    missing = [path for path in dict.fromkeys(inputs) if not path.is_file()]
    for path in missing:
        print(f"missing input {path}")
    if missing:
        return 1

    if args.self_test:
        return self_test(args)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {corner: pool.submit(join_spef, args, corner, args.out / "spef" / f"{corner}.spef")
                   for corner in args.corners}
        joins = {corner: future.result() for corner, future in futures.items()}

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, mode, corner, args,
                               ROOT / "constraints" / "vfb_top" / f"{mode}.sdc",
                               args.out / f"{mode}_{corner}", args.out / "spef" / f"{corner}.spef")
                   for mode, corner in sessions]
        results = [future.result() for future in futures]

    report(results, args, joins, args.out / "flat_timing.rpt")
    if any(result["failures"] for result in results):
        print("FLAT TIMING FAIL")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
