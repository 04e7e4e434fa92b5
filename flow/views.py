#!/usr/bin/env python3
"""Writes the hand-off views of each level from its final database into build/views/LEVEL."""

import argparse
import filecmp
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "build" / "flow"
VIEWS = ROOT / "build" / "views"
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
MODES = ("func", "shift", "mbist")
LEVELS = {
    "vfb_top": {"macro": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "partition": "vfb_subaperture"},
    "vfb_subaperture": {"macro": "RM_IHPSG13_2P_1024x32_c2_bm_bist", "partition": None},
}


class ViewError(Exception):
    pass


def final_variant(level):
    """the last ECO round's flow variant where it has run, as the verify scripts find it"""
    results = FLOW / level / "results" / "ihp-sg13g2" / level
    for variant in ("eco9", "eco8", "eco7", "eco6", "eco5", "eco4", "eco3", "eco2", "eco", "base"):
        if (results / variant / "6_final.odb").is_file():
            return results / variant
    raise ViewError(f"no final database of {level} under {results}")


def checkout():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                          text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return f"{head}+changes" if changed else head


def relative(path):
    path = Path(path)
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def liberty_files(level, corner):
    cells, macro_corner, _rc = CORNERS[corner]
    files = [PLATFORM_LIB / cells, SRAM_LIB / f"{LEVELS[level]['macro']}_{macro_corner}.lib"]
    partition = LEVELS[level]["partition"]
    if partition:
        files.append(FLOW / partition / f"{partition}_{corner}.lib")
    return files


def parasitics(variant):
    """The flow's own extraction of the final database, one SPEF a corner, written by the
    last ECO stage with sign-off's rules, cut resistances and corner scales."""
    files = {}
    for corner in CORNERS:
        path = variant / f"6_final_{corner}.spef"
        if not path.is_file() or path.stat().st_size == 0:
            raise ViewError(f"no extraction {relative(path)}; make eco-partition or eco-top writes it")
        files[corner] = path
    return files


def session(level, database, corner, mode, spef, write, out, threads, timeout):
    env = dict(os.environ)
    env.update(VIEWS_LEVEL=level, VIEWS_DATABASE=str(database), VIEWS_CORNER=corner, VIEWS_MODE=mode,
               VIEWS_SPEF=str(spef), VIEWS_OUT=str(out), VIEWS_ROOT=str(ROOT), VIEWS_WRITE=" ".join(write),
               VIEWS_LIBERTY=" ".join(str(path) for path in liberty_files(level, corner)))
    log = VIEWS / "logs" / f"{level}_{corner}_{mode}.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                   str(ROOT / "flow" / "scripts" / "write_views.tcl")],
                                  cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if code != 0 or errors or "views: done" not in text:
        raise ViewError(f"{corner} {mode} session of {level} ended with {code}: "
                        f"{errors[0] if errors else 'see ' + relative(log)}")
    unread = spef_warnings(text, spef)
    if unread:
        raise ViewError(f"{len(unread)} warnings on {Path(spef).name} in {relative(log)}, first: {unread[0]}")
    print(f"{level}: {corner} {mode} session wrote {', '.join(write)} ({time.time() - start:.0f} s)")


# checks

def spef_warnings(text, spef):
    """A SPEF that names a net or pin the database lacks would leave it without parasitics."""
    return [line for line in text.splitlines() if line.startswith("[WARNING") and Path(spef).name in line]


def cell_delays(path):
    """the mean of every cell_rise and cell_fall table value in a Liberty file"""
    text = Path(path).read_text()
    values = []
    for block in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        for table in re.finditer(r"values\s*\((.*?)\)\s*;", block.group(1), re.S):
            values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
    if not values:
        raise ViewError(f"{path} holds no cell delay table")
    return sum(values) / len(values)


def check_liberty(folder, level):
    """Each corner's model must carry its own delays: slow above typical above fast."""
    means = {corner: cell_delays(folder / f"{level}_{corner}.lib") for corner in CORNERS}
    print(f"{level}: mean cell delay of the timing models, slow {means['slow']:.4f}, "
          f"typ {means['typ']:.4f}, fast {means['fast']:.4f} ns")
    if not means["slow"] > means["typ"] > means["fast"]:
        raise ViewError(f"{level}: the timing models are not ordered slow > typ > fast ({means})")


def check_files(folder, level):
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_supplies.v"]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{corner}.spef" for corner in CORNERS]
    expected += [f"{level}_{mode}.sdc" for mode in MODES]
    expected += [f"{level}_clock_latency_{corner}.rpt" for corner in CORNERS]
    for name in expected:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise ViewError(f"{level}: {name} is missing or empty")
    for corner in CORNERS:
        report = (folder / f"{level}_clock_latency_{corner}.rpt").read_text()
        if "mean arrival of core_clk" not in report:
            raise ViewError(f"{level}_clock_latency_{corner}.rpt gives no mean arrival of core_clk")
    if f"MACRO {level}" not in (folder / f"{level}.lef").read_text():
        raise ViewError(f"{level}.lef holds no MACRO {level}")
    plain = (folder / f"{level}.v").read_text()
    supplies = (folder / f"{level}_supplies.v").read_text()
    if re.search(r"\.VDD\(", plain) or not re.search(r"\.VDD\(", supplies):
        raise ViewError(f"{level}: supply pins are not where they belong in the two netlists")
    for mode in MODES:
        if "create_clock" not in (folder / f"{level}_{mode}.sdc").read_text():
            raise ViewError(f"{level}_{mode}.sdc creates no clock")
    check_liberty(folder, level)
    return expected


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_manifest(folder, sources, commit):
    lines = ["# generated by flow/views.py; commit is the checkout that wrote the file",
             "file\tbytes\tsha256\tsource\tcommit"]
    for name in sorted(sources):
        path = folder / name
        lines.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{sources[name]}\t{commit}")
    (folder / "manifest.tsv").write_text("\n".join(lines) + "\n")


def build(level, args):
    variant = final_variant(level)
    stage = relative(variant)
    database = variant / "6_final.odb"
    final = FLOW / level / "final.odb"
    if not final.is_file() or not filecmp.cmp(final, database, shallow=False):
        raise ViewError(f"{relative(final)}, which sign-off extracts, is not {relative(database)}")
    folder = VIEWS / level
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    commit = checkout()
    sources = {}

    spefs = parasitics(variant)
    for corner, path in spefs.items():
        shutil.copyfile(path, folder / f"{level}_{corner}.spef")
        sources[f"{level}_{corner}.spef"] = f"the flow's extraction of {stage}/6_final.odb at {corner} ({relative(path)})"

    shutil.copyfile(variant / "6_final.gds", folder / f"{level}.gds")
    sources[f"{level}.gds"] = f"{stage}/6_final.gds"

    if level == "vfb_subaperture":
        # the views that the top was built with, copied rather than written again
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            shutil.copyfile(FLOW / level / name, folder / name)
            sources[name] = f"build/flow/{level}/{name} (abstract of {stage}, as read by the top)"
        shutil.copyfile(FLOW / level / f"{level}.lef", folder / f"{level}.lef")
        sources[f"{level}.lef"] = f"build/flow/{level}/{level}.lef (abstract of {stage}, as read by the top)"
        jobs = [("slow", "func", ["sdc", "netlist", "clocks"]), ("typ", "func", ["clocks"]),
                ("fast", "func", ["clocks"]), ("slow", "shift", ["sdc"]), ("slow", "mbist", ["sdc"])]
    else:
        jobs = [("slow", "func", ["sdc", "netlist", "lef", "lib", "clocks"]), ("typ", "func", ["lib", "clocks"]),
                ("fast", "func", ["lib", "clocks"]), ("slow", "shift", ["sdc"]), ("slow", "mbist", ["sdc"])]
    for corner, mode, write in jobs:
        session(level, database, corner, mode, spefs[corner], write, folder, args.threads, args.timeout)
        spef = f"{level}_{corner}.spef"
        for kind in write:
            if kind == "sdc":
                sources[f"{level}_{mode}.sdc"] = (f"constraints/{level}/{mode}.sdc on {stage}/6_final.odb "
                                                  f"with {spef}, as resolved by write_sdc")
            elif kind == "netlist":
                sources[f"{level}.v"] = f"{stage}/6_final.odb, physical-only cells left out"
                sources[f"{level}_supplies.v"] = f"{stage}/6_final.odb with supply pins, physical-only cells left out"
            elif kind == "lef":
                sources[f"{level}.lef"] = f"{stage}/6_final.odb, write_abstract_lef"
            elif kind == "clocks":
                sources[f"{level}_clock_latency_{corner}.rpt"] = (f"report_clock_latency on {stage}/6_final.odb "
                                                                  f"with {spef}, functional mode")
            elif kind == "lib":
                sources[f"{level}_{corner}.lib"] = (f"{stage}/6_final.odb with {spef}, functional mode, "
                                                    f"write_timing_model in a session of its own")

    expected = check_files(folder, level)
    missing = set(expected) - set(sources)
    if missing:
        raise ViewError(f"{level}: no source recorded for {sorted(missing)}")
    write_manifest(folder, sources, commit)
    print(f"{level}: {len(sources)} views in {relative(folder)} from {stage}")


def self_test(level):
    """Bad copies of a level's written views, each of which must fail the checks."""
    folder = VIEWS / level
    caught = True
    log = VIEWS / "logs" / f"{level}_slow_func.log"
    spef = final_variant(level) / "6_final_slow.spef"
    text = log.read_text(errors="replace") + (
        f"[WARNING STA-1650] {spef} line 1, net clknet_0_core_clk not found.\n")
    found = spef_warnings(text, spef)
    print(f"a SPEF net missing from the database: {'caught' if found else 'NOT caught'}")
    caught &= bool(found)
    for case in ("fast model copied from slow", "SDC of shift mode missing"):
        test = VIEWS / "self_test" / level
        if test.exists():
            shutil.rmtree(test)
        shutil.copytree(folder, test)
        if case.startswith("fast"):
            shutil.copyfile(test / f"{level}_slow.lib", test / f"{level}_fast.lib")
        else:
            (test / f"{level}_shift.sdc").unlink()
        try:
            check_files(test, level)
            print(f"{case}: NOT caught")
            caught = False
        except ViewError as error:
            print(f"{case}: caught ({error})")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help="vfb_top, vfb_subaperture or both (default)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--self-test", action="store_true", help="feed the checks bad copies of written views")
    args = parser.parse_args()
    unknown = set(args.levels) - set(LEVELS)
    if unknown:
        parser.error(f"unknown level {', '.join(sorted(unknown))}")
    (VIEWS / "logs").mkdir(parents=True, exist_ok=True)
    passed = True
    for level in args.levels or list(LEVELS):
        try:
            if args.self_test:
                passed &= self_test(level)
            else:
                build(level, args)
        except (ViewError, OSError) as error:
            print(f"FAIL {error}")
            passed = False
    if args.self_test:
        print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    else:
        print("VIEWS PASS" if passed else "VIEWS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
