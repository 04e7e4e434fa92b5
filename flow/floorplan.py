#!/usr/bin/env python3
"""Die and core outlines of both levels, sized from the synthesized cell area."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

# Repair, scan buffers and the clock tree add about a tenth to the synthesized cells.
GROWTH = 1.10

BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
STATE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LIMITS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                      "signoff", "vfb_top.limits.toml")

LEVELS = {
    "partition": {
        "utilization": 0.54,
        "bank_gap": 40.0,
        "halo": 20.0,
        "logic_depth_min": 300.0,
    },
    "top": {
        "utilization": 0.52,
        "aspect": 2.0,
        "partition_channel": 30.0,
        "state_channel_x": 300.0,
        "state_channel_y": 320.0,
        "state_gap": 20.0,
        "halo": 20.0,
        "tree_band": 250.0,
        "south_band": 250.0,
    },
}


def macro_size(lef_dir, name):
    with open(os.path.join(lef_dir, name + ".lef")) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def placed_cell_area(cells):
    area = sum(cells[kind]["area_um2"] for kind in ("logic", "flop", "clock_gate", "tie"))
    return area * GROWTH


def partition_outline(cells, lef_dir):
    level = LEVELS["partition"]
    bank_width, bank_height = macro_size(lef_dir, BANK)
    macro_area = 2 * bank_width * bank_height
    core_width = snap_up(2 * bank_width + level["bank_gap"], SITE_WIDTH)
    needed = (placed_cell_area(cells) + macro_area) / level["utilization"]
    core_height = max(needed / core_width, bank_height + level["halo"] + level["logic_depth_min"])
    core_height = snap_up(core_height, ROW_HEIGHT)
    return core_width, core_height, macro_area


def die_of(floorplan_mk):
    with open(floorplan_mk) as mk:
        match = re.search(r"DIE_AREA\s*=\s*0 0 ([\d.]+) ([\d.]+)", mk.read())
    if not match:
        sys.exit(f"floorplan.py: no DIE_AREA in {floorplan_mk}")
    return float(match.group(1)), float(match.group(2))


def die_area_goal():
    with open(LIMITS, "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "die_area_um2":
            return goal["max"]
    sys.exit(f"floorplan.py: no die_area_um2 goal in {LIMITS}")


def top_outline(cells, lef_dir, partition_mk):
    level = LEVELS["top"]
    partition_width, partition_height = die_of(partition_mk)
    state_width, state_height = macro_size(lef_dir, STATE)
    macro_area = 4 * partition_width * partition_height + 8 * state_width * state_height
    row_width = snap_up(4 * partition_width + 3 * level["partition_channel"], SITE_WIDTH)
    state_block_width = 4 * state_width + 2 * level["state_gap"] + level["state_channel_x"]
    state_block_height = 2 * state_height + level["state_channel_y"] + 2 * level["halo"]
    structural = (partition_height + level["tree_band"] + state_block_height
                  + level["south_band"])
    needed = (placed_cell_area(cells) + macro_area) / level["utilization"]
    core_width = snap_up(max(row_width, state_block_width, math.sqrt(level["aspect"] * needed)),
                         SITE_WIDTH)
    core_height = snap_up(max(needed / core_width, structural), ROW_HEIGHT)

    # The die area goal is locked, so a grown partition raises utilization instead of
    # the die. Width gives way first, down to the partition row.
    goal = die_area_goal()
    if (core_width + 2 * MARGIN_X) * (core_height + 2 * MARGIN_Y) > goal:
        fitted = math.floor((goal / (core_height + 2 * MARGIN_Y) - 2 * MARGIN_X) / SITE_WIDTH)
        core_width = max(fitted * SITE_WIDTH, row_width, state_block_width)
        if (core_width + 2 * MARGIN_X) * (core_height + 2 * MARGIN_Y) > goal:
            fitted = math.floor((goal / (core_width + 2 * MARGIN_X) - 2 * MARGIN_Y) / ROW_HEIGHT)
            core_height = max(fitted * ROW_HEIGHT, snap_up(structural, ROW_HEIGHT))
        if (core_width + 2 * MARGIN_X) * (core_height + 2 * MARGIN_Y) > goal:
            sys.exit(f"floorplan.py: the top's structure needs more than the die goal of {goal:.0f} um2")
        print(f"top: die held to the goal of {goal:.0f} um2")
    level["partition_width"] = partition_width
    level["partition_height"] = partition_height
    return core_width, core_height, macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--cells", required=True, help="synth_cells.json of the level")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF views")
    parser.add_argument("--partition", help="floorplan.mk of the partition (top only)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as report:
        cells = json.load(report)
    if args.level == "partition":
        core_width, core_height, macro_area = partition_outline(cells, args.lef_dir)
    else:
        if not args.partition:
            sys.exit("floorplan.py: the top needs --partition")
        core_width, core_height, macro_area = top_outline(cells, args.lef_dir, args.partition)

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    cell_area = placed_cell_area(cells)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    with open(args.out, "w") as mk:
        mk.write("# generated by flow/floorplan.py from the synthesized cell area\n")
        mk.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        mk.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                 f"{die_width - MARGIN_X:.2f} {die_height - MARGIN_Y:.2f}\n")
        for key, value in LEVELS[args.level].items():
            if key != "utilization":
                mk.write(f"export VFB_{key.upper()} = {value:.2f}\n")
    print(f"{args.level}: die {die_width:.2f} x {die_height:.2f} um, core "
          f"{core_width:.2f} x {core_height:.2f} um, cells {cell_area:.0f} um2 expected "
          f"after placement, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
