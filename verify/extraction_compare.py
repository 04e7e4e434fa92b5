#!/usr/bin/env python3
"""Compares two extractions of one database: worst paths and net capacitance.

Each mode and corner is timed once with each set of SPEF files, in sessions of its own,
and the slack of every endpoint among either side's worst setup and hold paths is compared.
Exits 1 on a difference over the tolerance, and 2 if a session or a file fails.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
MODES = ("func", "shift", "mbist")
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
# the timer's slack for one path at one corner, and total capacitance over all nets
SLACK_TOLERANCE_NS = 0.001
CAP_TOLERANCE = 0.001


def libraries(corner, partition):
    cells, srams = CORNERS[corner]
    lib_dir = FLOW_HOME / "platforms/ihp-sg13g2/lib"
    sram_dir = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [
        lib_dir / f"sg13g2_stdcell_{cells}.lib",
        lib_dir / f"RM_IHPSG13_1P_1024x64_c2_bm_bist_{srams}.lib",
        sram_dir / f"RM_IHPSG13_2P_1024x32_c2_bm_bist_{srams}.lib",
        partition / f"vfb_subaperture_{corner}.lib",
    ]
    for path in files:
        if not path.is_file():
            raise SystemExit(f"missing library {path}")
    return files


def spef_file(folder, corner):
    found = sorted(Path(folder).glob(f"*{corner}*.spef"))
    if len(found) > 1:
        # a flow variant holds its starting database's files too
        found = [path for path in found if path.name.startswith("6_final_")]
    if len(found) != 1:
        raise SystemExit(f"expected one {corner} SPEF in {folder}, found {len(found)}")
    return found[0]


def session(args, side, folder, mode, corner):
    odb = args.other_odb if side == "other" and args.other_odb else args.odb
    out = args.out / f"{side}_{mode}_{corner}.tsv"
    log = args.out / f"{side}_{mode}_{corner}.log"
    env = dict(os.environ,
               COMPARE_LIBS=" ".join(str(p) for p in libraries(corner, args.partition)),
               COMPARE_ODB=str(odb),
               COMPARE_SPEF=str(spef_file(folder, corner)),
               COMPARE_SDC=str(ROOT / "constraints/vfb_top" / f"{mode}.sdc"),
               COMPARE_OUT=str(out),
               COMPARE_PATHS=str(args.paths),
               SIGNOFF_MODE=mode,
               SIGNOFF_CORNER=CORNERS[corner][0],
               SIGNOFF_ROLE=corner)
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
             str(ROOT / "verify/extraction_timing.tcl")],
            cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not out.is_file():
        raise RuntimeError(f"session {side} {mode} {corner} failed, see {log}")
    slacks = {"setup": {}, "hold": {}}
    warnings = None
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "spef_warnings":
            warnings = int(fields[1])
        elif len(fields) == 3 and fields[0] in slacks:
            slacks[fields[0]][fields[1]] = float(fields[2])
        else:
            raise RuntimeError(f"unparsed line in {out}: {line}")
    if warnings is None:
        raise RuntimeError(f"{out} has no warning count")
    return warnings, slacks


def total_caps(path):
    scale = None
    total = 0.0
    nets = {}
    pattern = re.compile(r"^\*D_NET (\S+) (\S+)$")
    names = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                section = line.split()[0]
            elif section == "*NAME_MAP" and " " in line:
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name.replace("\\/", "/")
            match = pattern.match(line)
            if match:
                cap = float(match.group(2))
                nets[names.get(match.group(1), match.group(1))] = cap * scale
                total += cap * scale
    if scale is None or not nets:
        raise SystemExit(f"{path}: no capacitance unit or no nets")
    return total, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--own", type=Path, required=True, help="folder of the flow's SPEF files")
    parser.add_argument("--other", type=Path, required=True, help="folder of the SPEF files compared")
    parser.add_argument("--other-odb", type=Path, help="database of the files compared, if not --odb")
    parser.add_argument("--partition", type=Path, default=ROOT / "build/flow/vfb_subaperture")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--worst", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failed = False
    summary = []
    for corner in ("slow", "typ", "fast"):
        own_total, own_nets = total_caps(spef_file(args.own, corner))
        other_total, other_nets = total_caps(spef_file(args.other, corner))
        missing = set(own_nets) ^ set(other_nets)
        worst = max((abs(own_nets[n] - other_nets[n]), n) for n in own_nets if n in other_nets)
        relative = abs(own_total - other_total) / other_total
        summary.append(f"capacitance {corner}: {len(own_nets)} and {len(other_nets)} nets, "
                       f"{own_total:.3f} and {other_total:.3f} pF ({relative:.2%}), "
                       f"{len(missing)} nets in one file only, largest net difference "
                       f"{worst[0] * 1e3:.4f} fF on {worst[1]}")
        if relative > CAP_TOLERANCE or missing:
            failed = True

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(side, mode, corner): pool.submit(session, args, side, folder, mode, corner)
                   for mode, corner in jobs for side, folder in (("own", args.own), ("other", args.other))}
        try:
            results = {key: future.result() for key, future in futures.items()}
        except RuntimeError as error:
            print(f"extraction_compare: {error}", file=sys.stderr)
            return 2

    for mode, corner in jobs:
        own_warnings, own = results[("own", mode, corner)]
        other_warnings, other = results[("other", mode, corner)]
        if own_warnings or other_warnings:
            failed = True
        for check in ("setup", "hold"):
            ends = set(sorted(own[check], key=own[check].get)[:args.worst])
            ends |= set(sorted(other[check], key=other[check].get)[:args.worst])
            differences = []
            for end in ends:
                if end not in own[check] or end not in other[check]:
                    differences.append((float("inf"), end))
                else:
                    differences.append((abs(own[check][end] - other[check][end]), end))
            largest = max(differences)
            own_worst = min(own[check].values())
            other_worst = min(other[check].values())
            summary.append(f"{mode} {corner} {check}: {len(ends)} endpoints, worst {own_worst:.4f} "
                           f"and {other_worst:.4f} ns, largest difference {largest[0]:.4f} ns "
                           f"({largest[1]}), SPEF warnings {own_warnings} and {other_warnings}")
            if largest[0] > SLACK_TOLERANCE_NS or len(ends) < 20:
                failed = True

    text = "\n".join(summary) + f"\n{'FAIL' if failed else 'PASS'}\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
