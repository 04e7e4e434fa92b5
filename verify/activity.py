#!/usr/bin/env python3
"""Switching activity, SRAM enables and clock-gated flip-flops on the final netlists."""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import activity_cells  # noqa: E402
import activity_pins  # noqa: E402
import gating_share  # noqa: E402
from gating_netlist import NetlistError  # noqa: E402

FLOW = os.path.join(ROOT, "build", "flow")
PARTITION = "vfb_subaperture"
TOP = "vfb_top"
def final_netlist(level):
    """The level's final netlist: that of its last ECO round where it has one."""
    results = os.path.join(FLOW, level, "results", "ihp-sg13g2", level)
    for variant in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco"):
        netlist = os.path.join(results, variant, "6_final.v")
        if os.path.exists(netlist):
            return netlist
    return os.path.join(results, "base", "6_final.v")


DEFAULT_PARTITION = final_netlist(PARTITION)
DEFAULT_TOP = final_netlist(TOP)
DEFAULT_PARTITION_ODB = DEFAULT_PARTITION[:-2] + ".odb"
DEFAULT_TOP_ODB = DEFAULT_TOP[:-2] + ".odb"
DEFAULT_PARTITION_VIEWS = os.path.join(FLOW, PARTITION, f"{PARTITION}_typ.lib")
DEFAULT_BUILD = os.path.join(ROOT, "build", "verify", "activity")

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBERTY = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = os.path.join(PDK, "libs.ref", "sg13g2_sram")
BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
STATE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_MODELS = [
    os.path.join(SRAM, "verilog", f"{BANK}.v"),
    os.path.join(SRAM, "verilog", f"{STATE}.v"),
    os.path.join(SRAM, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(SRAM, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
SRAM_LIBERTY = [os.path.join(SRAM, "lib", f"{name}_typ_1p20V_25C.lib") for name in (BANK, STATE)]
MONITORS = {BANK: ("a", "a_bist", "b", "b_bist"), STATE: ("a", "a_bist")}

POWER_RUNS = ("workload", "idle", "half")
SIM_SCOPE = "activity_bench.u_bench.dut"
VCD_SCOPE = "activity_bench/u_bench/dut"
ANNOTATION_LIMIT = 95.0
SHARE_LIMIT = 90.0


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def bench_runs(names):
    config = design()
    period = config["clocks"][0]["period_ns"]
    runs = {}
    for entry in config["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if match and match.group(1) in names:
            runs[match.group(1)] = entry.split() + [f"+period_ns={period}"]
    missing = [name for name in names if name not in runs]
    if missing:
        raise CheckError(f"design.json has no bench run for {', '.join(missing)}")
    return [(name, runs[name]) for name in names]


def run_tool(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on PATH")
    return result.returncode


# gate-level bench
def build_bench(netlists, pin_map, build, timeout):
    for path in netlists + SRAM_MODELS + [CELL_LIBERTY]:
        require(path, "input")
    os.makedirs(build, exist_ok=True)
    cells = os.path.join(build, "cells.sv")
    activity_cells.write_models(CELL_LIBERTY, cells)
    binds = os.path.join(build, "activity_binds.sv")
    pin_map.write_binds(binds)
    sources = [cells] + SRAM_MODELS + netlists + [
        os.path.join(ROOT, path) for path in design()["bench"]["files"]
    ] + [os.path.join(HERE, name) for name in ("sram_monitor.sv", "activity_nets.sv", "activity_bench.sv")] + [binds]

    # a build is reused while its sources are unchanged
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    stamp = os.path.join(build, "obj", "sources.sha256")
    binary = os.path.join(build, "obj", "Vactivity_bench")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"bench build is current: {binary}")
        return binary, 0.0

    shutil.rmtree(os.path.join(build, "obj"), ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "--top-module", "activity_bench", "--threads", "1",
        "--build-jobs", "2", "--verilate-jobs", "1", "--output-groups", "16", "+define+FUNCTIONAL",
        "-Mdir", os.path.join(build, "obj"),
    ] + sources
    started = time.time()
    status = run_tool(command, os.path.join(build, "build.log"), timeout)
    elapsed = time.time() - started
    if status != 0 or not os.path.isfile(binary):
        raise CheckError(f"the gate-level bench did not build (exit {status}), see {build}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(f"bench built in {elapsed:.0f} s: {binary}")
    return binary, elapsed


MARK = re.compile(r"^ACTIVITY mark (\w+) (-?[\d.]+)$")
MONITOR = re.compile(
    r"^SRAM (\S+)\.u_monitor_(\w+) edges (\d+) enabled (\d+) accessed (\d+) idle (\d+) first_idle (-?[\d.]+)$")


def read_run_log(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    marks = {}
    monitors = []
    problems = []
    for line in lines:
        match = MARK.match(line)
        if match:
            marks[match.group(1)] = float(match.group(2))
        match = MONITOR.match(line)
        if match:
            monitors.append({
                "macro": match.group(1), "pins": match.group(2), "edges": int(match.group(3)),
                "enabled": int(match.group(4)), "accessed": int(match.group(5)),
                "idle": int(match.group(6)), "first_idle_ns": float(match.group(7)),
            })
        if line.startswith("%Error") or "Assertion failed" in line or line.startswith("%Fatal"):
            problems.append(line)
    passed = bool(bench) and bench[-1].strip() == "BENCH PASS" and not any("FAIL" in line for line in bench)
    return passed, bench, marks, monitors, problems


def simulate_run(binary, name, plusargs, build, whole_run, timeout):
    os.makedirs(os.path.join(build, "runs"), exist_ok=True)
    log = os.path.join(build, "runs", f"{name}.log")
    if os.path.exists(log):
        os.remove(log)
    command = [binary] + plusargs
    if whole_run:
        command.append("+activity_whole_run")
    started = time.time()
    status = run_tool(command, log, timeout)
    elapsed = time.time() - started
    passed, bench, marks, monitors, problems = read_run_log(log)
    result = {
        "run": name, "plusargs": " ".join(plusargs), "log": log, "exit": status,
        "wall_s": round(elapsed, 1), "bench_pass": passed and status == 0 and not problems,
        "bench_lines": bench, "problems": problems[:10], "marks_ns": marks, "monitors": monitors,
    }
    if result["bench_pass"] and ("window_start" not in marks or "end" not in marks):
        raise CheckError(f"{name}: no activity window in {log} (the bench never armed the core?)")
    return result


def write_activity(pin_map, result, build):
    activity_dir = os.path.join(build, "runs")
    marks = result["marks_ns"]
    start_ps = round(marks["window_start"] * 1000)
    duration_ps = round(marks["end"] * 1000) - start_ps
    if duration_ps <= 0:
        raise CheckError(f"{result['run']}: empty activity window")
    activity = activity_pins.PinActivity(pin_map, result["log"], SIM_SCOPE)
    known, pins = activity.coverage()
    table = os.path.join(activity_dir, f"{result['run']}.tsv")
    vcd = os.path.join(activity_dir, f"{result['run']}.vcd")
    activity.write_table(table, duration_ps)
    factor, span, toggles = activity.write_vcd(vcd, VCD_SCOPE, duration_ps)
    result.update({
        "window_ns": [marks["window_start"], marks["end"]], "table": table, "vcd": vcd,
        "vcd_factor": factor, "vcd_span_ps": span, "toggles": toggles,
        "pins_with_activity": known, "pins": pins,
    })
    return result


def annotate(result, odb, scope, liberty, build, timeout=3600):
    """Read one activity file into a layout with OpenSTA and count the annotated pins."""
    clocks = " ".join(f"{clock['port']}:{clock['period_ns']}" for clock in design()["clocks"])
    log = os.path.join(build, "runs", f"{result['run']}.{scope.rsplit('/', 1)[-1]}.annotate.log")
    environment = dict(os.environ, ACTIVITY_ODB=odb, ACTIVITY_LIBERTY=" ".join(liberty),
                       ACTIVITY_VCD=result["vcd"], ACTIVITY_SCOPE=scope, ACTIVITY_CLOCKS=clocks)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                     os.path.join(HERE, "activity_annotate.tcl")], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError("openroad is not on PATH")
    text = open(log).read()
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    total_power = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if status != 0 or not annotated or not missing or "[ERROR" in text:
        raise CheckError(f"OpenSTA could not read {result['vcd']} into {odb}, see {log}")
    count = int(annotated.group(1))
    total = count + int(missing.group(1))
    return count, total, float(total_power.group(4)) if total_power else None, log


def sram_verdict(results, expected_macros):
    lines = []
    failures = []
    table = {}
    for result in results:
        seen = {}
        for monitor in result["monitors"]:
            macro = monitor["macro"]
            if macro.startswith(SIM_SCOPE + "."):
                macro = macro[len(SIM_SCOPE) + 1:]
            seen.setdefault(macro, set()).add(monitor["pins"])
            table.setdefault((macro, monitor["pins"]), {})[result["run"]] = monitor
            if monitor["idle"]:
                failures.append(
                    f"{result['run']}: {macro} pins {monitor['pins']} enabled without an access "
                    f"in {monitor['idle']} of {monitor['enabled']} cycles, first at {monitor['first_idle_ns']:.3f} ns")
        counted = {}
        for macro, pins in seen.items():
            kind = BANK if "b" in pins else STATE
            counted[kind] = counted.get(kind, 0) + 1
            if pins != set(MONITORS[kind]):
                failures.append(f"{result['run']}: {macro} reports pins {sorted(pins)}")
        if result["bench_pass"] and counted != expected_macros:
            failures.append(f"{result['run']}: monitors on {counted}, expected {expected_macros}")
    runs = [result["run"] for result in results]
    lines.append("  " + " ".join(f"{run + ' enabled/accessed/idle':>32s}" for run in runs) + "  macro and pins")
    for (macro, pins), by_run in sorted(table.items()):
        cells = []
        for run in runs:
            monitor = by_run.get(run)
            figures = f"{monitor['enabled']}/{monitor['accessed']}/{monitor['idle']}" if monitor else "missing"
            cells.append(f"{figures:>32s}")
        lines.append("  " + " ".join(cells) + f"  {macro} {pins}")
    return lines, failures


def count_macros(netlists):
    counts = {}
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        for kind in (BANK, STATE):
            counts.setdefault(path, {})[kind] = len(re.findall(rf"^\s*{kind}\s", text, re.M))
    return counts


def command_simulate(args):
    netlists = [require(args.top_netlist, "top netlist"), require(args.partition_netlist, "partition netlist")]
    if args.partition_odb:
        require(args.partition_odb, "partition layout")
    if args.top_odb:
        require(args.top_odb, "top layout")
        for path in (args.partition_views or "").split(","):
            if path:
                require(path, "partition Liberty")
    build = os.path.abspath(args.build)
    names = args.runs.split(",")
    runs = bench_runs(names)
    library = gating_share.Library([CELL_LIBERTY] + SRAM_LIBERTY)
    pin_map = activity_pins.PinMap(netlists, TOP, PARTITION, library)
    binary, build_seconds = build_bench(netlists, pin_map, build, args.timeout)

    counts = count_macros(netlists)
    placed = len(re.findall(rf"^\s*{PARTITION}\s", open(args.top_netlist).read(), re.M))
    expected = {
        BANK: counts[args.partition_netlist][BANK] * placed + counts[args.top_netlist][BANK],
        STATE: counts[args.top_netlist][STATE] + counts[args.partition_netlist][STATE] * placed,
    }
    expected = {kind: count for kind, count in expected.items() if count}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate_run, binary, name, plusargs, build, args.whole_run, args.timeout)
                   for name, plusargs in runs]
        results = [future.result() for future in futures]

    failed = False
    for result in results:
        simulated = result["marks_ns"].get("end", 0.0) / 1000.0
        if result["bench_pass"]:
            say(f"BENCH PASS {result['run']}: {simulated:.1f} us simulated in {result['wall_s']:.0f} s")
        else:
            failed = True
            last = result["bench_lines"][-1] if result["bench_lines"] else "no BENCH line"
            say(f"BENCH FAIL {result['run']}: exit {result['exit']}, {last}; see {result['log']}")
            for line in result["problems"]:
                say(f"  {line}")

    lines, failures = sram_verdict(results, expected)
    say("SRAM enables (cycles with the enable high, with a read or write, with neither):")
    for line in lines:
        say(line)
    if failures or failed:
        for line in failures:
            say(f"  {line}")
        reason = f"{len(failures)} problems" if failures else "not every run passed"
        say(f"SRAM FAIL: {reason}")
        failed = True
    else:
        say(f"SRAM PASS: {sum(expected.values())} macros, {len(results)} runs, "
            f"no cycle with an enable and no access")

    passed = [result for result in results if result["bench_pass"]]
    if passed:
        started = time.time()
        for result in passed:
            write_activity(pin_map, result, build)
            window = result["window_ns"]
            share = 100.0 * result["pins_with_activity"] / result["pins"]
            say(f"ACTIVITY {result['run']}: window {window[0] / 1000:.2f} to {window[1] / 1000:.2f} us, "
                f"{result['toggles']} toggles, {share:.2f}% of {result['pins']} pins on a counted net, "
                f"{result['vcd']} (time compressed {result['vcd_factor']}x)")
            if share < ANNOTATION_LIMIT:
                say(f"ACTIVITY FAIL {result['run']}: fewer than {ANNOTATION_LIMIT:.0f}% of pins have activity")
                failed = True
        say(f"activity files written in {time.time() - started:.0f} s")

        liberty = [CELL_LIBERTY] + SRAM_LIBERTY
        checks = []
        if args.partition_odb:
            checks.append((require(args.partition_odb, "partition layout"), f"{VCD_SCOPE}/u_subaperture0",
                           liberty))
        if args.top_odb:
            views = [path for path in (args.partition_views or "").split(",") if path]
            checks.append((require(args.top_odb, "top layout"), VCD_SCOPE, liberty + views))
        for odb, scope, libraries in checks:
            for result in passed:
                count, total, power, log = annotate(result, odb, scope, libraries, build, args.timeout)
                share = 100.0 * count / total
                result.setdefault("annotation", []).append(
                    {"odb": odb, "scope": scope, "annotated": count, "pins": total, "rough_power_w": power})
                verdict = "PASS" if share >= ANNOTATION_LIMIT else "FAIL"
                say(f"ANNOTATION {verdict} {result['run']}: read_vcd -scope {scope} annotates {count} of "
                    f"{total} pins ({share:.2f}%) of {os.path.basename(odb)}; rough power "
                    f"{power if power is not None else 'n/a'} W without parasitics; {log}")
                if verdict == "FAIL":
                    failed = True
        if not checks:
            say("ANNOTATION not checked: no layout given")

    summary = {
        "netlists": {"top": os.path.abspath(args.top_netlist), "partition": os.path.abspath(args.partition_netlist)},
        "build_s": round(build_seconds, 1), "vcd_scope": VCD_SCOPE,
        "whole_run": args.whole_run, "runs": results, "sram_failures": failures,
    }
    with open(os.path.join(build, "activity.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    say(f"SIMULATE {'FAIL' if failed else 'PASS'}: {len(passed)} of {len(results)} runs passed on the netlists")
    return 1 if failed else 0


# clock gating
def gating_report(top_netlist, partition_netlist):
    results = gating_share.measure(
        require(top_netlist, "top netlist"), require(partition_netlist, "partition netlist"),
        [CELL_LIBERTY] + SRAM_LIBERTY, os.path.join(ROOT, "rtl"), TOP, PARTITION)
    placed = results["placed"]
    say(f"Root gates (vfb_clock_gate): {', '.join(results['root_gates'])} at each level. A flop counts as "
        f"gated when any clock gate lies on its clock path, through buffers and inverters; the partition "
        f"levels are counted {placed} times as placed, with their clock traced into the top.")
    failed = []
    labels = {"partition": f"partition {PARTITION} alone", "top": f"top {TOP} alone",
              "total": f"total, top and {placed} partitions"}
    for level in ("partition", "top", "total"):
        figures = results[level]
        flops = figures["flops"]
        if flops == 0:
            raise CheckError(f"no flip-flops found at level {level}")
        share = 100.0 * figures["gated"] / flops
        inner = 100.0 * figures["inner"] / flops
        rootless = figures["gated"] - figures["behind_root"]
        say(f"  {labels[level]}: {figures['gated']} of {flops} flops gated ({share:.2f}%), "
            f"{figures['inner']} behind a gate other than a root gate ({inner:.2f}%), "
            f"{rootless} gated with no root gate on the path, {figures['gates']} gates")
        if figures["ungated"]:
            listing = ", ".join(f"{prefix} {count}" for prefix, count in sorted(figures["ungated"].items()))
            say(f"    ungated by module: {listing}")
            listing = ", ".join(f"{source} {count}" for source, count in sorted(figures["sources"].items()))
            say(f"    ungated clocked from: {listing}")
        if figures["rootless"]:
            listing = ", ".join(f"{prefix} {count}" for prefix, count in sorted(figures["rootless"].items()))
            say(f"    gated with no root gate, by module: {listing}")
        if share < SHARE_LIMIT:
            failed.append(f"{level} {share:.2f}%")
    total = results["total"]
    share = 100.0 * total["gated"] / total["flops"]
    if failed:
        say(f"GATING FAIL: below {SHARE_LIMIT:.0f}% at {', '.join(failed)}")
        return 1, results
    say(f"GATING PASS: {share:.2f}% of {total['flops']} flops behind clock gates, every level at least "
        f"{SHARE_LIMIT:.0f}%")
    return 0, results


def command_gating(args):
    status, _ = gating_report(args.top_netlist, args.partition_netlist)
    return status


# self-test
def bypass_gates(text, pattern, limit=None):
    """Replace clock gate instances whose name matches by a buffer from CLK to GCLK."""
    count = 0

    def replace(match):
        nonlocal count
        if limit is not None and count >= limit:
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group("pins")))
        count += 1
        return f"{match.group('indent')}sg13g2_buf_1 {match.group('name')} (.A({pins['CLK']}), .X({pins['GCLK']}));"

    gate = re.compile(r"^(?P<indent>\s*)sg13g2_slgcp_\w+\s+(?P<name>" + pattern + r")\s*\((?P<pins>.*?)\);",
                      re.M | re.S)
    return gate.sub(replace, text), count


def tie_enable(text, macro, pin):
    match = re.search(rf"^\s*{macro}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {macro} in the netlist")
    body = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b1)", match.group(2), count=1)
    if body == match.group(2):
        raise CheckError(f"{match.group(1)} has no pin {pin}")
    return text[:match.start(2)] + body + text[match.end(2):], match.group(1)


def expect(label, condition, detail):
    say(f"  {'ok' if condition else 'WRONG'}: {label} ({detail})")
    return condition


def command_self_test(args):
    build = os.path.join(os.path.abspath(args.build), "self-test")
    os.makedirs(build, exist_ok=True)
    outcomes = []

    say("self-test: a missing netlist must fail")
    status = subprocess.run([sys.executable, __file__, "gating", "--top-netlist", os.path.join(build, "missing.v"),
                             "--partition-netlist", args.partition_netlist],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    outcomes.append(expect("gating with a missing netlist exits non-zero", status.returncode != 0,
                           status.stdout.strip().splitlines()[-1] if status.stdout.strip() else "no output"))

    say("self-test: clock gates bypassed in a copy of the partition netlist")
    _, reference = gating_report(args.top_netlist, args.partition_netlist)
    with open(require(args.partition_netlist, "partition netlist")) as handle:
        text = handle.read()
    roots = reference["root_gates"]
    core_root = next(name for name in roots if "core" in name)
    bypassed, count = bypass_gates(text, re.escape("\\" + core_root) + r"|" + re.escape(core_root))
    root_copy = os.path.join(build, "partition_root_bypassed.v")
    with open(root_copy, "w") as handle:
        handle.write(bypassed)
    _, root_results = gating_report(args.top_netlist, root_copy)
    before = reference["partition"]
    after = root_results["partition"]
    outcomes.append(expect(f"bypassing {core_root} lowers the partition's gated count", count == 1 and
                           after["gated"] < before["gated"] and after["flops"] == before["flops"],
                           f"{count} gate bypassed, {before['gated']} to {after['gated']} of {after['flops']}"))

    inner_pattern = r"(?!\\?(?:" + "|".join(re.escape(name) for name in roots) + r")\s)\S+"
    bypassed, count = bypass_gates(text, inner_pattern, limit=1)
    inner_copy = os.path.join(build, "partition_inner_bypassed.v")
    with open(inner_copy, "w") as handle:
        handle.write(bypassed)
    _, inner_results = gating_report(args.top_netlist, inner_copy)
    after = inner_results["partition"]
    outcomes.append(expect("bypassing one inferred gate lowers the count behind non-root gates",
                           count == 1 and after["inner"] < before["inner"],
                           f"{before['inner']} to {after['inner']}"))

    bypassed, count = bypass_gates(text, r"\S+")
    all_copy = os.path.join(build, "partition_all_bypassed.v")
    with open(all_copy, "w") as handle:
        handle.write(bypassed)
    status, _ = gating_report(args.top_netlist, all_copy)
    outcomes.append(expect("every partition gate bypassed fails the share", status != 0, f"{count} gates bypassed"))

    if not args.skip_simulation:
        say("self-test: a state macro's enable tied high in a copy of the top netlist")
        with open(require(args.top_netlist, "top netlist")) as handle:
            top_text = handle.read()
        tied, instance = tie_enable(top_text, STATE, "A_MEN")
        tied_copy = os.path.join(build, "top_men_tied.v")
        with open(tied_copy, "w") as handle:
            handle.write(tied)
        command = [sys.executable, __file__, "simulate", "--top-netlist", tied_copy,
                   "--partition-netlist", args.partition_netlist, "--build", os.path.join(build, "sram"),
                   "--runs", args.self_test_run, "--timeout", str(args.timeout),
                   "--partition-odb", "", "--top-odb", ""]
        status = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(build, "sram_self_test.log"), "w") as handle:
            handle.write(status.stdout)
        verdicts = [line for line in status.stdout.splitlines() if line.startswith(("SRAM ", "BENCH "))]
        outcomes.append(expect(f"{instance} with A_MEN tied high fails the SRAM check while the bench passes",
                               status.returncode != 0 and any(line.startswith("SRAM FAIL") for line in verdicts)
                               and any(line.startswith("BENCH PASS") for line in verdicts)
                               and any(instance.replace("\\", "") in line for line in status.stdout.splitlines()),
                               "; ".join(verdicts) or "no verdict"))

        say("self-test: a bench run that does not pass")
        binary = os.path.join(build, "sram", "obj", "Vactivity_bench")
        result = simulate_run(require(binary, "self-test bench"), "unknown", ["+test=unknown"],
                              os.path.join(build, "sram"), False, args.timeout)
        last = result["bench_lines"][-1] if result["bench_lines"] else "no BENCH line"
        outcomes.append(expect("an unknown test is reported as a failed run", not result["bench_pass"], last))

        say("self-test: activity read into the partition's layout under a wrong scope")
        vcd = os.path.join(build, "sram", "runs", f"{args.self_test_run}.vcd")
        odb = require(args.partition_odb, "partition layout")
        liberty = [CELL_LIBERTY] + SRAM_LIBERTY
        probe = {"run": args.self_test_run, "vcd": require(vcd, "self-test activity")}
        count, total, _, _ = annotate(probe, odb, f"{VCD_SCOPE}/u_subaperture0", liberty, os.path.join(build, "sram"))
        outcomes.append(expect("the right scope annotates the partition", 100.0 * count / total >= ANNOTATION_LIMIT,
                               f"{count} of {total} pins"))
        probe["run"] = f"{args.self_test_run}_wrong_scope"
        probe["vcd"] = vcd
        try:
            count, total, _, _ = annotate(probe, odb, f"{VCD_SCOPE}/u_subaperture9", liberty,
                                          os.path.join(build, "sram"))
            rejected = 100.0 * count / total < ANNOTATION_LIMIT
            detail = f"{count} of {total} pins"
        except CheckError as error:
            rejected = True
            detail = str(error)
        outcomes.append(expect("a wrong scope fails the annotation", rejected, detail))

    if all(outcomes):
        say(f"SELF-TEST PASS: {len(outcomes)} bad inputs rejected")
        return 0
    say(f"SELF-TEST FAIL: {outcomes.count(False)} of {len(outcomes)} bad inputs were not rejected")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("simulate", "gating", "self-test"):
        command = commands.add_parser(name)
        command.add_argument("--top-netlist", default=DEFAULT_TOP)
        command.add_argument("--partition-netlist", default=DEFAULT_PARTITION)
        command.add_argument("--build", default=DEFAULT_BUILD)
        command.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each tool run")
        if name == "simulate":
            command.add_argument("--runs", default=",".join(POWER_RUNS))
            command.add_argument("--jobs", type=int, default=2, help="runs at a time, one thread each")
            command.add_argument("--whole-run", action="store_true",
                                 help="count from time zero instead of from arming")
            command.add_argument("--partition-odb", default=DEFAULT_PARTITION_ODB,
                                 help="layout to read the activity into; empty to skip")
            command.add_argument("--top-odb", default=DEFAULT_TOP_ODB,
                                 help="layout to read the activity into; empty to skip")
            command.add_argument("--partition-views", default=DEFAULT_PARTITION_VIEWS,
                                 help="the partition's Liberty, for the top's layout")
        if name == "self-test":
            command.add_argument("--partition-odb", default=DEFAULT_PARTITION_ODB)
            command.add_argument("--skip-simulation", action="store_true")
            command.add_argument("--self-test-run", default="idle")
    args = parser.parse_args()
    try:
        if args.command == "simulate":
            return command_simulate(args)
        if args.command == "gating":
            return command_gating(args)
        return command_self_test(args)
    except (CheckError, NetlistError, activity_cells.LibertyError, activity_pins.ActivityError, OSError) as error:
        say(f"{args.command.upper()} ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
