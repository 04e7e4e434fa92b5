#!/usr/bin/env python3
"""Power ratios of the testbench's workload, idle and half runs, and static drop of both
levels' grids at those loads and at 1.25 times the workload, with the top's tap currents."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "verify"))
import drop_map  # noqa: E402

FLOW = ROOT / "build" / "flow"
VERIFY = ROOT / "verify"
RUNS = ("workload", "idle", "half")
PARTITIONS = tuple(f"u_subaperture{index}" for index in range(4))
EXTENSIONS = (".saif", ".saif.gz", ".vcd", ".vcd.gz")


class InputError(Exception):
    pass


def final(level, suffix):
    """the level's final views, from the last ECO round's flow variant where it has run"""
    results = FLOW / level / "results" / "ihp-sg13g2" / level
    variant = next((name for name in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco") if (results / name / "6_final.odb").is_file()),
                   "base")
    return results / variant / f"6_final.{suffix}"


def parse_summary(path):
    values = {}
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            values[key] = value
    return values


def run_tool(command, env, out, log_name, timeout):
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    if summary.exists():
        summary.unlink()
    start = time.time()
    log = out / log_name
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    values = parse_summary(summary)
    problems = []
    if code != 0:
        problems.append(f"tool ended with {code}, see {log}")
    problems += [line for line in log.read_text(errors="replace").splitlines()
                 if re.match(r"^(Error|\[ERROR)", line)]
    if values.get("verdict") != "DONE":
        problems.append(f"no result in {summary}")
    return values, problems, time.time() - start


def find_activity(directory, run):
    found = [directory / f"{run}{extension}" for extension in EXTENSIONS
             if (directory / f"{run}{extension}").is_file()]
    if len(found) != 1:
        raise InputError(
            f"expected one activity file {run}{{{','.join(EXTENSIONS)}}} in {directory}, found {len(found)}")
    return found[0]


# power

def power_session(run, activity, args, out):
    env = dict(os.environ)
    env.update(
        POWER_ROOT=str(ROOT),
        POWER_RUN=run,
        POWER_ACTIVITY=str(activity),
        POWER_SCOPE=args.scope,
        POWER_TOP_NETLIST=str(args.top_netlist),
        POWER_PARTITION_NETLIST=str(args.partition_netlist),
        POWER_PARTITION_SPEF=str(args.partition_spef),
        POWER_TOP_SPEF="none" if args.without_top_spef else str(args.top_spef),
        POWER_OUT=str(out),
    )
    values, problems, seconds = run_tool(
        ["sta", "-no_init", "-no_splash", "-exit", str(VERIFY / "power_activity.tcl")],
        env, out, "sta.log", args.timeout)
    if not problems:
        annotated = int(values["activity_annotated_pins"])
        total = annotated + int(values["activity_unannotated_pins"])
        share = 100.0 * annotated / total
        values["activity_annotated_pct"] = f"{share:.1f}"
        if share < args.min_annotated:
            problems.append(f"activity covers {share:.1f}% of the pins, "
                            f"less than {args.min_annotated}%")
    return dict(run=run, activity=activity, values=values, problems=problems, seconds=seconds)


def power_check(args, activities):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(power_session, run, activities[run], args, args.out / run)
                   for run in RUNS}
        results = {run: future.result() for run, future in futures.items()}

    lines = [f"{'run':9} {'cells mW':>10} {'macros mW':>10} {'total mW':>10} "
             f"{'activity':>9}  file"]
    for run in RUNS:
        values = results[run]["values"]
        lines.append(f"{run:9} {values.get('power_cells_mw', '-'):>10} "
                     f"{values.get('power_macros_mw', '-'):>10} {values.get('power_total_mw', '-'):>10} "
                     f"{values.get('activity_annotated_pct', '-'):>8}%  {results[run]['activity']} "
                     f"({results[run]['seconds']:.0f} s)")
    lines.append("")
    lines.append("Power by level, standard cells and SRAM macros apart, with the clock network's "
                 "cells and all leakage within them (mW):")
    lines.append(f"{'run':9} {'level':15} {'cells':>10} {'macros':>10} {'total':>10} {'clock':>10} "
                 f"{'leakage':>10}")
    for run in RUNS:
        values = results[run]["values"]
        for level in ("top",) + PARTITIONS:
            cells = values.get(f"power_cells_{level}_mw")
            macros = values.get(f"power_macro_{level}_mw")
            total = f"{float(cells) + float(macros):.4f}" if cells and macros else "-"
            lines.append(f"{run:9} {level:15} {cells or '-':>10} {macros or '-':>10} {total:>10} "
                         f"{values.get(f'power_clock_{level}_mw', '-'):>10} "
                         f"{values.get(f'power_leakage_{level}_mw', '-'):>10}")
    lines.append("")

    macros = {}
    for run in RUNS:
        instances = args.out / run / "instances.tsv"
        if results[run]["problems"] or not instances.is_file():
            continue
        with open(instances) as handle:
            for line in handle:
                name, cell, _group, *_powers, total = line.rstrip("\n").split("\t")
                if cell.startswith("RM_IHPSG13_"):
                    macros.setdefault(name, {})[run] = 1e3 * float(total)
    if macros:
        lines.append("SRAM macros (mW):")
        lines.append(f"{'instance':52} " + " ".join(f"{run:>9}" for run in RUNS))
        for name in sorted(macros):
            lines.append(f"{name:52} " + " ".join(
                f"{macros[name][run]:9.4f}" if run in macros[name] else f"{'-':>9}" for run in RUNS))
        lines.append("")

    problems = [f"{run}: {problem}" for run in RUNS for problem in results[run]["problems"]]
    if not problems:
        problems += clock_group_check(args, results, lines)
    if not problems:
        workload = results["workload"]["values"]
        idle = results["idle"]["values"]
        half = results["half"]["values"]
        idle_ratio = 100.0 * float(idle["power_cells_mw"]) / float(workload["power_cells_mw"])
        half_ratio = 100.0 * float(half["power_total_mw"]) / float(workload["power_total_mw"])
        lines.append(f"idle / workload, standard cells  {idle_ratio:6.1f}%  (at most {args.idle_limit}%)")
        lines.append(f"half / workload, total           {half_ratio:6.1f}%  (at most {args.half_limit}%)")
        if idle_ratio > args.idle_limit:
            problems.append(f"idle standard-cell power is {idle_ratio:.1f}% of the workload's")
        if half_ratio > args.half_limit:
            problems.append(f"half-aperture power is {half_ratio:.1f}% of the workload's")
    lines += [f"FAIL {problem}" for problem in problems]
    text = "\n".join(lines)
    (args.out / "power.rpt").write_text(text + "\n")
    print(text)
    return results, problems


def clock_group_check(args, results, lines):
    """The clock power summed by level must match report_power's own Clock group."""
    problems = []
    for run in RUNS:
        report = args.out / run / "power.json"
        if not report.is_file():
            problems.append(f"{run}: missing {report}")
            continue
        reported = 1e3 * float(json.loads(report.read_text())["Clock"]["total"])
        values = results[run]["values"]
        summed = sum(float(values[f"power_clock_{level}_mw"]) for level in ("top",) + PARTITIONS)
        lines.append(f"{run:9} clock network {summed:.4f} mW by level, {reported:.4f} mW in report_power")
        if abs(summed - reported) > 0.005 * reported + 0.001:
            problems.append(f"{run}: clock power by level sums to {summed:.4f} mW, "
                            f"report_power gives {reported:.4f} mW")
    lines.append("")
    return problems


# grid

def level_tables(instances, out):
    """Instance powers for the top's grid (partitions as one load each) and for the
    partition whose power is highest"""
    top = {}
    partitions = {name: {} for name in PARTITIONS}
    with open(instances) as handle:
        next(handle)
        for line in handle:
            name, _cell, _group, _internal, _switching, _leakage, total = line.rstrip("\n").split("\t")
            power = float(total)
            level, _, rest = name.partition("/")
            if level in partitions and rest:
                partitions[level][rest] = power
                top[level] = top.get(level, 0.0) + power
            else:
                top[name] = power
    chosen = max(PARTITIONS, key=lambda name: sum(partitions[name].values()))
    out.mkdir(parents=True, exist_ok=True)
    paths = {}
    for level, table in (("top", top), ("partition", partitions[chosen])):
        paths[level] = out / f"{level}_power.tsv"
        with open(paths[level], "w") as handle:
            handle.write("# generated by verify/power_report.py\n")
            for name, power in table.items():
                handle.write(f"{name}\t{power!r}\n")
    return paths, chosen


def grid_session(level, database, table, scale, args, out, currents=False):
    env = dict(os.environ)
    env.update(GRID_DATABASE=str(database), GRID_LEVEL=level, GRID_POWER=str(table),
               GRID_SCALE=str(scale), GRID_SUPPLY_V=str(args.supply), GRID_OUT=str(out),
               GRID_CURRENTS="1" if currents else "0")
    values, problems, seconds = run_tool(
        ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
         str(VERIFY / "power_grid.tcl")], env, out, "openroad.log", args.timeout)
    return dict(values=values, problems=problems, seconds=seconds)


LOADS = (("workload", "workload", 1.0), ("idle", "idle", 1.0), ("half", "half", 1.0),
         ("workload_1.25", "workload", 1.25))
EDGES = ("south", "west", "north", "east")


def tap_currents(folder, values):
    """Current through each supply pin shape of a grid run with its resistor currents: the
    sum over the resistors that join a node on the pin's shape to a node off it. Every such
    current flows away from (VDD) or towards (VSS) the source, so magnitudes add."""
    scale = float(values["units_per_um"])
    die = (float(values["die_width_um"]), float(values["die_height_um"]))
    taps = {}
    with open(folder / "taps.tsv") as handle:
        next(handle)
        for line in handle:
            net, layer, *corners = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = (int(value) / scale for value in corners)
            taps.setdefault(net, []).append([layer, x0, y0, x1, y1, 0.0])
    for net, shapes in taps.items():
        layers = {shape[0] for shape in shapes}

        def on_tap(layer, x, y):
            if layer not in layers:
                return None
            for index, (tap_layer, x0, y0, x1, y1, _current) in enumerate(shapes):
                if layer == tap_layer and x0 <= x <= x1 and y0 <= y <= y1:
                    return index
            return None

        path = folder / f"{net}.current.csv"
        with open(path) as handle:
            header = next(handle).rstrip("\n").split(",")
            if header[-1] != "Current" or len(header) != 7:
                raise InputError(f"{path}: unexpected columns {header}")
            for line in handle:
                layer0, x0, y0, layer1, x1, y1, current = line.rstrip("\n").split(",")
                first = on_tap(layer0, float(x0), float(y0))
                second = on_tap(layer1, float(x1), float(y1))
                if first != second:
                    for index in (first, second):
                        if index is not None:
                            shapes[index][5] += abs(float(current))
    rows = []
    for net in ("VDD", "VSS"):
        for layer, x0, y0, x1, y1, current in taps.get(net, []):
            gaps = {"south": y0, "north": die[1] - y1, "west": x0, "east": die[0] - x1}
            edge = min(EDGES, key=lambda name: gaps[name])
            along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
            rows.append((net, edge, along, layer, 1e3 * current))
    return rows


def grid_check(args, databases):
    jobs = []
    chosen = {}
    for load, run, scale in LOADS:
        instances = args.power_dir / run / "instances.tsv"
        if not instances.is_file():
            raise InputError(f"missing {instances}: run the power step first")
        tables, chosen[load] = level_tables(instances, args.out / load)
        for level in ("top", "partition"):
            jobs.append((load, level, databases[level], tables[level], scale))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(load, level): pool.submit(grid_session, level, database, table, scale, args,
                                              args.out / load / level,
                                              (load, level) == ("workload", "top"))
                   for load, level, database, table, scale in jobs}
        results = {key: future.result() for key, future in futures.items()}

    problems = []
    lines = [f"supply {args.supply} V, drop in mV and in % of the supply",
             f"{'load':14} {'level':15} {'power mW':>10} {'VDD mV':>8} {'VDD %':>7} "
             f"{'VSS mV':>8} {'VSS %':>7}"]
    for load, _run, _scale in LOADS:
        for level in ("top", "partition"):
            result = results[(load, level)]
            values = result["values"]
            name = level if level == "top" else chosen[load]
            lines.append(f"{load:14} {name:15} {values.get('power_mw', '-'):>10} "
                         f"{values.get('drop_VDD_mv', '-'):>8} {values.get('drop_VDD_pct', '-'):>7} "
                         f"{values.get('drop_VSS_mv', '-'):>8} {values.get('drop_VSS_pct', '-'):>7} "
                         f"({result['seconds']:.0f} s)")
            problems += [f"{load} {level}: {problem}" for problem in result["problems"]]
    lines.append("")

    if not problems:
        limits = (("workload", "top", args.top_limit), ("workload", "partition", args.partition_limit))
        for load, level, limit in limits:
            for rail in ("VDD", "VSS"):
                drop = float(results[(load, level)]["values"][f"drop_{rail}_pct"])
                verdict = "ok" if drop <= limit else "MISS"
                lines.append(f"{level:9} {rail} at full load  {drop:7.3f}%  (at most {limit}%)  {verdict}")
                if drop > limit:
                    problems.append(f"{level} {rail} drop {drop:.3f}% at full load, limit {limit}%")
        for rail in ("VDD", "VSS"):
            top = float(results[("workload_1.25", "top")]["values"][f"drop_{rail}_pct"])
            partition = float(results[("workload_1.25", "partition")]["values"][f"drop_{rail}_pct"])
            total = top + partition
            verdict = "ok" if total <= args.total_limit else "MISS"
            lines.append(f"both levels {rail} at 1.25 x full load  {top:.3f}% + {partition:.3f}% = "
                         f"{total:.3f}%  (at most {args.total_limit}%)  {verdict}")
            if total > args.total_limit:
                problems.append(f"{rail} drop {total:.3f}% across both levels at 1.25 x full load, "
                                f"limit {args.total_limit}%")
    if not problems:
        problems += tap_report(args, results, lines)
        problems += drop_maps(args, results, lines)
    lines += [f"FAIL {problem}" for problem in problems]
    text = "\n".join(lines)
    (args.out / "grid.rpt").write_text(text + "\n")
    print(text)
    return problems


def tap_report(args, results, lines):
    """Tap currents of the top at full load, whose sum per rail must be the load's current."""
    problems = []
    values = results[("workload", "top")]["values"]
    folder = args.out / "workload" / "top"
    try:
        rows = tap_currents(folder, values)
    except (OSError, KeyError, ValueError, StopIteration) as error:
        return [f"tap currents of {folder}: {error}"]
    expected = float(values["power_mw"]) / args.supply
    lines.append(f"top taps at full load, {expected:.3f} mA a rail drawn (1.25 x: {1.25 * expected:.3f} mA)")
    lines.append(f"{'rail':5} {'edge':6} {'position um':>12} {'layer':10} {'mA':>9}")
    for rail in ("VDD", "VSS"):
        on_rail = [row for row in rows if row[0] == rail]
        for net, edge, along, layer, current in on_rail:
            lines.append(f"{net:5} {edge:6} {along:12.2f} {layer:10} {current:9.3f}")
        total = sum(row[4] for row in on_rail)
        verdict = "ok" if abs(total - expected) <= 0.01 * expected else "MISS"
        lines.append(f"{rail:5} sum of {len(on_rail)} taps {total:.3f} mA against {expected:.3f} mA  {verdict}")
        if len(on_rail) != 6:
            problems.append(f"top {rail} has {len(on_rail)} tap shapes, not 6")
        if verdict != "ok":
            problems.append(f"top {rail} tap currents sum to {total:.3f} mA, not the {expected:.3f} mA drawn")
    lines.append("")
    return problems


def drop_maps(args, results, lines):
    problems = []
    for level in ("top", "partition"):
        folder = args.out / "workload" / level
        values = results[("workload", level)]["values"]
        out = folder / "drop_map.png"
        try:
            die = (float(values["die_width_um"]), float(values["die_height_um"]))
            worst = drop_map.render(folder, args.supply, die, out)
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"drop map of {folder}: {error}")
            continue
        lines.append(f"drop map {out}, 0 to {worst:.3f} mV")
    lines.append("")
    return problems


# self-tests

def missing_activity(args):
    try:
        find_activity(args.out / "self_test" / "no_activity", "workload")
    except InputError as error:
        print(f"missing activity file: caught ({error})")
        return True
    print("missing activity file: NOT caught")
    return False


def busy_idle(args):
    activities = {run: find_activity(args.activity_dir, run) for run in RUNS}
    activities["idle"] = activities["workload"]
    test = argparse.Namespace(**vars(args))
    test.out = args.out / "self_test" / "busy_idle"
    test.out.mkdir(parents=True, exist_ok=True)
    _results, problems = power_check(test, activities)
    caught = any("idle standard-cell power" in problem for problem in problems)
    print(f"idle run fed the workload's activity: {'caught' if caught else 'NOT caught'}")
    return caught


def tapless(args):
    out = args.out / "self_test" / "tapless"
    out.mkdir(parents=True, exist_ok=True)
    database = out / "top_without_taps.odb"
    script = out / "remove_taps.tcl"
    script.write_text(
        "# generated by verify/power_report.py\n"
        f"read_db {args.top_db}\n"
        "set block [ord::get_db_block]\n"
        "foreach name {VDD VSS} {\n"
        "  foreach bterm [[$block findNet $name] getBTerms] {\n"
        "    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }\n"
        "  }\n"
        "}\n"
        f"write_db {database}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                   check=True, stdout=subprocess.DEVNULL, timeout=args.timeout)
    paths, _chosen = level_tables(args.power_dir / "workload" / "instances.tsv", out)
    result = grid_session("top", database, paths["top"], 1.0, args, out / "top")
    caught = bool(result["problems"])
    print(f"top grid without its taps: {'caught' if caught else 'NOT caught'}")
    return caught


def overload(args):
    out = args.out / "self_test" / "overload"
    paths, _chosen = level_tables(args.power_dir / "workload" / "instances.tsv", out)
    result = grid_session("partition", args.partition_db, paths["partition"], 1.0, args, out / "base")
    heavy = grid_session("partition", args.partition_db, paths["partition"], args.overload, args,
                         out / "heavy")
    if result["problems"] or heavy["problems"]:
        print("partition grid at a heavy load: the runs failed before the limit was tested")
        return False
    drop = float(heavy["values"]["drop_VDD_pct"])
    base = float(result["values"]["drop_VDD_pct"])
    # static drop is linear in the load
    linear = abs(drop - args.overload * base) <= 0.02 * args.overload * base
    caught = drop > args.partition_limit
    print(f"partition grid at {args.overload} x the workload: VDD drop {drop:.3f}% "
          f"({'caught' if caught else 'NOT caught'}), {drop / base:.2f} x the drop at 1 x "
          f"({'linear' if linear else 'NOT linear'})")
    return caught and linear


def clock_mismatch(args):
    """A level's clock power lost from the sums must disagree with report_power."""
    results = {run: {"values": parse_summary(args.power_dir / run / "summary.txt")} for run in RUNS}
    results["workload"]["values"]["power_clock_top_mw"] = "0.0"
    test = argparse.Namespace(**vars(args))
    test.out = args.power_dir
    problems = clock_group_check(test, results, [])
    caught = any(problem.startswith("workload: clock power by level") for problem in problems)
    print(f"top clock power left out of the sums: {'caught' if caught else 'NOT caught'}")
    return caught


def tap_shortfall(args):
    """The top's full-load run with one VDD tap left out of the tap list must miss the sum."""
    source = args.power_dir / "workload" / "top"
    test = argparse.Namespace(**vars(args))
    test.out = args.out / "self_test" / "tap_shortfall"
    out = test.out / "workload" / "top"
    out.mkdir(parents=True, exist_ok=True)
    taps = (source / "taps.tsv").read_text().splitlines()
    first_vdd = next(index for index, line in enumerate(taps) if line.startswith("VDD\t"))
    (out / "taps.tsv").write_text("\n".join(taps[:first_vdd] + taps[first_vdd + 1:]) + "\n")
    for rail in ("VDD", "VSS"):
        link = out / f"{rail}.current.csv"
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(source / f"{rail}.current.csv")
    results = {("workload", "top"): {"values": parse_summary(source / "summary.txt")}}
    problems = tap_report(test, results, [])
    caught = any("VDD tap currents sum to" in problem for problem in problems)
    print(f"a VDD tap left out of the list: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("power", "grid", "all"))
    parser.add_argument("--activity-dir", type=Path, default=ROOT / "build" / "verify" / "activity" / "runs",
                        help="holds workload, idle and half, each as .saif or .vcd (optionally .gz)")
    parser.add_argument("--scope", default="activity_bench/u_bench/dut",
                        help="the design's instance in the activity files")
    parser.add_argument("--top-netlist", type=Path, default=final("vfb_top", "v"))
    parser.add_argument("--partition-netlist", type=Path, default=final("vfb_subaperture", "v"))
    parser.add_argument("--top-spef", type=Path, default=final("vfb_top", "spef"))
    parser.add_argument("--partition-spef", type=Path, default=final("vfb_subaperture", "spef"))
    parser.add_argument("--without-top-spef", action="store_true",
                        help="leave the top's wires out of the power; the run can then not pass")
    parser.add_argument("--top-db", type=Path, default=final("vfb_top", "odb"))
    parser.add_argument("--partition-db", type=Path, default=final("vfb_subaperture", "odb"))
    parser.add_argument("--power-dir", type=Path,
                        help="the power step's output for the grid step (default: --out)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verify" / "power")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="share of pins that the activity must annotate, %%")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--half-limit", type=float, default=70.0)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--top-limit", type=float, default=1.1)
    parser.add_argument("--partition-limit", type=float, default=0.5)
    parser.add_argument("--total-limit", type=float, default=2.0)
    parser.add_argument("--overload", type=float, default=8.0,
                        help="load factor of the grid self-test")
    parser.add_argument("--self-test", action="store_true",
                        help="feed the step a bad input and expect the failure")
    args = parser.parse_args()
    args.power_dir = args.power_dir or args.out
    args.out.mkdir(parents=True, exist_ok=True)

    if args.self_test:
        passed = True
        if args.step in ("power", "all"):
            passed &= missing_activity(args)
            passed &= clock_mismatch(args)
            passed &= busy_idle(args)
        if args.step in ("grid", "all"):
            passed &= tap_shortfall(args)
            passed &= tapless(args)
            passed &= overload(args)
        print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
        return 0 if passed else 1

    problems = []
    try:
        if args.step in ("power", "all"):
            inputs = [args.top_netlist, args.partition_netlist, args.partition_spef]
            if not args.without_top_spef:
                inputs.append(args.top_spef)
            for path in inputs:
                if not path.is_file():
                    raise InputError(f"missing input {path}")
            activities = {run: find_activity(args.activity_dir, run) for run in RUNS}
            newest = max(path.stat().st_mtime for path in inputs)
            for run, path in activities.items():
                if path.stat().st_mtime < newest:
                    raise InputError(f"{path} is older than the netlists and parasitics")
            _results, found = power_check(args, activities)
            problems += found
        if args.step in ("grid", "all") and not problems:
            databases = {"top": args.top_db, "partition": args.partition_db}
            for path in databases.values():
                if not path.is_file():
                    raise InputError(f"missing input {path}")
            problems += grid_check(args, databases)
    except InputError as error:
        print(error)
        print("POWER REPORT FAIL")
        return 1

    if problems:
        print("POWER REPORT FAIL")
        return 1
    if args.step == "grid":
        runs = {run: parse_summary(args.power_dir / run / "summary.txt") for run in RUNS}
        without = args.without_top_spef or any(
            values.get("top_spef", "none") == "none" for values in runs.values())
    else:
        without = args.without_top_spef
    if without:
        print("POWER REPORT INCOMPLETE: the top's wires were left out of the power")
        return 2
    print("POWER REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
