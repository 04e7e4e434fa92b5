#!/usr/bin/env python3
"""Flat timing of vfb_top with its four partitions, one sta session per mode and corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "build" / "flow"
SCRIPT = ROOT / "verify" / "flat_timing.tcl"
MODES = ("func", "shift", "mbist")
PARTITIONS = tuple(f"u_subaperture{index}" for index in range(4))
CORNERS = ("slow", "fast")


def final(level, suffix):
    """the level's final views, from the last ECO round's flow variant where it has run"""
    results = FLOW / level / "results" / "ihp-sg13g2" / level
    variant = next((name for name in ("eco2", "eco") if (results / name / "6_final.odb").is_file()),
                   "base")
    return results / variant / f"6_final.{suffix}"


NOT_SEEN = """\
Not seen by this run:
- crosstalk, because coupling capacitance is taken to ground, so there is no delta delay or noise
- coupling between the top's wires and the partitions', since each extraction stops at the partition pins
- differences between the four partitions' surroundings, as all four take the same extraction
- supply drop on delay, as each corner is timed at its nominal supply
- max and min RC, unless an extraction is given for each corner (the flow writes one, at nominal RC)
- the antenna diodes, which the final netlists leave out, and the parasitics of the nets they sit on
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
    fast = getattr(args, f"{level}_spef_fast")
    return fast if corner == "fast" and fast else getattr(args, f"{level}_spef")


def run_session(mode, corner, args, sdc, out):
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
        FLAT_PARTITION_SPEF=str(spef(args, "partition", corner)),
        FLAT_TOP_SPEF="none" if args.without_top_spef else str(spef(args, "top", corner)),
        FLAT_OUT=str(out),
        FLAT_UNANNOTATED_LIMIT=str(args.unannotated_limit),
        FLAT_SKEW_LIMIT_NS=str(args.skew_limit),
    )
    start = time.time()
    log = out / "sta.log"
    with open(log, "w") as handle:
        try:
            process = subprocess.run(
                ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                timeout=args.timeout)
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


def report(results, args, path):
    lines = []
    lines.append(f"{'top netlist':22} {args.top_netlist}")
    lines.append(f"{'partition netlist':22} {args.partition_netlist}")
    for corner in args.corners:
        top = "none" if args.without_top_spef else spef(args, "top", corner)
        lines.append(f"{'top SPEF, ' + corner:22} {top}")
        lines.append(f"{'partition SPEF, ' + corner:22} {spef(args, 'partition', corner)}")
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
    for result in results:
        for failure in result["failures"]:
            lines.append(f"FAIL {result['mode']} {result['corner']}: {failure}")
    lines.append("")
    lines.append(NOT_SEEN)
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


def self_test(args):
    base = args.out / "self_test"
    passed = True

    missing = argparse.Namespace(**vars(args))
    missing.top_netlist = base / "missing_top.v"
    result = run_session("func", "slow", missing, ROOT / "constraints/vfb_top/func.sdc",
                         base / "missing_netlist")
    caught = bool(result["failures"]) and "missing file" in (result["log"].read_text())
    print(f"missing netlist: {'caught' if caught else 'NOT caught'}")
    passed &= caught

    unlinked = argparse.Namespace(**vars(args))
    unlinked.partition_netlist = args.top_netlist
    result = run_session("func", "slow", unlinked, ROOT / "constraints/vfb_top/func.sdc",
                         base / "unlinked_partition")
    caught = bool(result["failures"]) and "vfb_subaperture" in result["log"].read_text()
    print(f"partition netlist without vfb_subaperture: {'caught' if caught else 'NOT caught'}")
    passed &= caught

    result = run_session("func", "slow", args, halved_sdc(base / "sdc"), base / "halved_period")
    wns = result["values"].get("setup_wns_ns")
    caught = bool(result["failures"]) and wns is not None and float(wns) < 0
    print(f"halved clock periods: setup WNS {wns} ns, {'caught' if caught else 'NOT caught'}")
    passed &= caught

    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, default=final("vfb_top", "v"))
    parser.add_argument("--partition-netlist", type=Path, default=final("vfb_subaperture", "v"))
    parser.add_argument("--top-spef", type=Path, default=final("vfb_top", "spef"))
    parser.add_argument("--partition-spef", type=Path, default=final("vfb_subaperture", "spef"))
    parser.add_argument("--top-spef-fast", type=Path,
                        help="min-RC extraction of the top for the fast corner (default: --top-spef)")
    parser.add_argument("--partition-spef-fast", type=Path,
                        help="min-RC extraction of the partition (default: --partition-spef)")
    parser.add_argument("--without-top-spef", action="store_true",
                        help="time the top's nets without parasitics; the run can then not pass")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verify" / "flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--unannotated-limit", type=int, default=50,
                        help="unannotated drivers allowed in each of top, partitions and boundary")
    parser.add_argument("--skew-limit", type=float, default=0.6,
                        help="core_clk boundary skew allowed, ns")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args)

    inputs = [args.top_netlist, args.partition_netlist]
    inputs += [spef(args, "partition", corner) for corner in args.corners]
    if not args.without_top_spef:
        inputs += [spef(args, "top", corner) for corner in args.corners]
    missing = [path for path in dict.fromkeys(inputs) if not path.is_file()]
    for path in missing:
        print(f"missing input {path}")
    if missing:
        return 1

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, mode, corner, args,
                               ROOT / "constraints" / "vfb_top" / f"{mode}.sdc",
                               args.out / f"{mode}_{corner}")
                   for mode, corner in sessions]
        results = [future.result() for future in futures]

    report(results, args, args.out / "flat_timing.rpt")
    failed = any(result["failures"] for result in results)
    if failed:
        print("FLAT TIMING FAIL")
        return 1
    if args.without_top_spef:
        print("FLAT TIMING INCOMPLETE: the top's nets had no parasitics")
        return 2
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
