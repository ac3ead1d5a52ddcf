#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054
GRID_X = 0.432  # site and M3, M5 track pitches
GRID_Y = 2 * ROW  # rail pairs

FLOP = re.compile(r"^(DFFHQN|DFFLQN)(x\d)_(ASAP7_75t_\w+)$")
FLOP_Q = re.compile(r"^(DFFHQ|DFFLQ)(x4)_(ASAP7_75t_\w+)$")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_netlist(path, top):
    """Count the leaf cells of module top in a flat netlist."""
    counts = {}
    inside = False
    inst = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        if not inside:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        found = inst.match(line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    if not inside:
        sys.exit(f"floorplan.py: module {top} not found in {path}")
    return counts


def scan_twin(master):
    """Scan flop that replaces master, and an inverter when the polarity differs."""
    found = FLOP.match(master)
    if found:
        kind = "SDFH" if found.group(1) == "DFFHQN" else "SDFL"
        return f"{kind}{found.group(2)}_{found.group(3)}", None
    found = FLOP_Q.match(master)
    if found:
        kind = "SDFH" if found.group(1) == "DFFHQ" else "SDFL"
        return f"{kind}x4_{found.group(3)}", f"INVx1_{found.group(3)}"
    return None, None


def cell_area(counts, sizes, blocks):
    """Standard-cell area before and after the scan swap, and the flop count."""
    plain = swapped = 0.0
    flops = 0
    missing = []
    for master, count in counts.items():
        if master in blocks:
            continue
        if master not in sizes:
            missing.append(master)
            continue
        width, height = sizes[master]
        plain += count * width * height
        twin, inverter = scan_twin(master)
        if twin:
            flops += count
            width = sizes[twin][0] + (sizes[inverter][0] if inverter else 0.0)
        swapped += count * width * height
    if missing:
        sys.exit("floorplan.py: no LEF size for " + ", ".join(sorted(missing)))
    return plain, swapped, flops


def channel_plan(args, counts, sizes):
    plain, swapped, flops = cell_area(counts, sizes, set())
    planned = swapped * (1 + args.margin)
    core_area = planned / args.utilization
    core_h = snap_up(math.sqrt(core_area / args.aspect), GRID_Y)
    core_w = snap_up(core_area / core_h, GRID_X)
    die_w = core_w + 2 * args.core_space_x
    die_h = core_h + 2 * args.core_space_y
    return {
        "level": "channel",
        "cells": sum(counts.values()),
        "flops": flops,
        "area_synth_um2": round(plain, 1),
        "area_scan_um2": round(swapped, 1),
        "area_planned_um2": round(planned, 1),
        "utilization_target": args.utilization,
        "utilization_scan": round(swapped / (core_w * core_h), 4),
        "margin": args.margin,
        "core": [round(v, 3) for v in (args.core_space_x, args.core_space_y,
                                        args.core_space_x + core_w, args.core_space_y + core_h)],
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
    }


def top_plan(args, counts, sizes):
    part_w, part_h = sizes[args.partition]
    ram_w, ram_h = sizes[args.sram]
    blocks = {args.partition, args.sram}
    plain, swapped, flops = cell_area(counts, sizes, blocks)
    partitions = counts.get(args.partition, 0)
    rams = counts.get(args.sram, 0)
    if partitions == 0 or rams % (4 * partitions):
        sys.exit(f"floorplan.py: expected four {args.sram} for each {args.partition}, "
                 f"found {rams} and {partitions}")

    # partitions in a row along the south edge
    if args.channel > args.channel_max:
        sys.exit(f"floorplan.py: channel of {args.channel} um exceeds {args.channel_max} um")
    row_w = partitions * part_w + (partitions - 1) * args.channel
    core_w = snap_up(row_w + 2 * args.side, GRID_X)
    part_y = snap_up(args.south, GRID_Y)
    side = snap((core_w - row_w) / 2, SITE)
    slots = []
    for index in range(partitions):
        slots.append([round(side + index * (part_w + args.channel), 4), part_y])

    # two facing pairs over each partition, one over each byte group
    pair_w = 2 * ram_w + args.wrapper
    ram_y = snap_up(part_y + part_h + args.sram_gap, GRID_Y)
    pairs = []
    for x, _ in slots:
        for group in range(2):
            centre = x + part_w * (2 * group + 1) / 4
            west = snap(centre - pair_w / 2, SITE)
            pairs.append([round(west, 4), ram_y, round(west + ram_w + args.wrapper, 4), ram_y])

    for (_, _, east, _), (west, _, _, _) in zip(pairs, pairs[1:]):
        if west < east + ram_w + 2 * args.halo:
            sys.exit(f"floorplan.py: SRAM pairs of {pair_w:.1f} um overlap over a partition "
                     f"{part_w:.1f} um wide")

    # north band for the ports' registers and the register block
    band_free = (core_w * (ram_h + 2 * args.halo) - len(pairs) * 2 * (ram_w + 2 * args.halo)
                 * (ram_h + 2 * args.halo))
    planned = swapped * (1 + args.margin)
    needed = planned / args.utilization
    band_h = max(args.north_min, (needed - band_free) / core_w)
    core_h = snap_up(ram_y + ram_h + args.halo + band_h, GRID_Y)
    free = core_w * core_h - partitions * (part_w + 2 * args.halo) * (part_h + 2 * args.halo) \
        - rams * (ram_w + 2 * args.halo) * (ram_h + 2 * args.halo)
    return {
        "level": "top",
        "cells": sum(c for m, c in counts.items() if m not in blocks),
        "flops": flops,
        "partitions": partitions,
        "srams": rams,
        "partition_size": [part_w, part_h],
        "sram_size": [ram_w, ram_h],
        "area_synth_um2": round(plain, 1),
        "area_scan_um2": round(swapped, 1),
        "area_planned_um2": round(planned, 1),
        "utilization_target": args.utilization,
        "utilization_scan": round(swapped / free, 4),
        "margin": args.margin,
        "channel": args.channel,
        "halo": args.halo,
        "partition_slots": slots,
        "sram_pairs": pairs,
        "north_band": round(core_h - (ram_y + ram_h), 3),
        "core": [0.0, 0.0, round(core_w, 3), round(core_h, 3)],
        "die": [0.0, 0.0, round(core_w, 3), round(core_h, 3)],
    }


def write_outputs(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    lines = [f"set ::floorplan(die) {{{die}}}", f"set ::floorplan(core) {{{core}}}"]
    if plan["level"] == "top":
        lines.append(f"set ::floorplan(halo) {plan['halo']}")
        lines.append("set ::floorplan(partition_slots) {" +
                     " ".join(f"{{{x} {y}}}" for x, y in plan["partition_slots"]) + "}")
        lines.append("set ::floorplan(sram_pairs) {" +
                     " ".join("{" + " ".join(str(v) for v in p) + "}" for p in plan["sram_pairs"]) + "}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def read_config(path):
    """FLOORPLAN_* settings of a level's config.mk, as option defaults."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*export\s+FLOORPLAN_(\w+)\s*[:?]?=\s*(\S+)\s*$", line)
        if found:
            settings[found.group(1).lower()] = float(found.group(2))
    return settings


def main():
    parser = argparse.ArgumentParser(description="Derive the outline of a level from its netlist.")
    parser.add_argument("--config", help="config.mk whose FLOORPLAN_* settings apply")
    parser.add_argument("level", choices=["channel", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--utilization", type=float, default=0.68)
    parser.add_argument("--margin", type=float, default=0.15)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--core-space-x", type=float, default=0.432)
    parser.add_argument("--core-space-y", type=float, default=0.54)
    parser.add_argument("--partition", default="dlc_channel")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--side", type=float, default=10.0)
    parser.add_argument("--south", type=float, default=6.0)
    parser.add_argument("--sram-gap", type=float, default=12.0)
    parser.add_argument("--wrapper", type=float, default=20.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--north-min", type=float, default=40.0)
    args = parser.parse_args()
    if args.config:
        for name, value in read_config(args.config).items():
            if not hasattr(args, name):
                sys.exit(f"floorplan.py: unknown setting FLOORPLAN_{name.upper()}")
            setattr(args, name, value)

    sizes = read_lef_sizes(args.lef)
    counts = read_netlist(args.netlist, args.top)
    plan = channel_plan(args, counts, sizes) if args.level == "channel" else top_plan(args, counts, sizes)
    write_outputs(plan, args.out)
    print(json.dumps({k: plan[k] for k in ("cells", "flops", "area_scan_um2", "die")}))


if __name__ == "__main__":
    main()
