#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

from hold_sources import ROWS

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUFFERS_HEADER = ["instance", "cell", "row", "chain"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is no finite figure")
    return value


def read_masters(paths):
    """{master: (area in um2, has signal pins)} from the cell LEFs."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: {name} has no SIZE")
            uses = re.findall(r"^\s*USE\s+(\w+)\s*;", body, re.M)
            pins = len(re.findall(r"^\s*PIN\s+\S+", body, re.M))
            supplies = sum(use in ("POWER", "GROUND") for use in uses)
            area = number(size[1], path) * number(size[2], path)
            masters[name] = (area, pins > supplies)
    if not masters:
        raise Unreadable(f"no MACRO found in {' '.join(paths)}")
    return masters


def read_table(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: the first line is not the header {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(header) or not all(words[:2]):
            raise Unreadable(f"{path} line {line_number} cannot be parsed: {line!r}")
        rows.append(words)
    return rows


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    power = {}
    for line_number, words in enumerate(read_table(path, POWER_HEADER), 2):
        values = [number(word, f"{path} line {line_number}") for word in words[2:]]
        if words[0] in power:
            raise Unreadable(f"{path} line {line_number}: {words[0]} is listed twice")
        power[words[0]] = (words[1], *values)
    return power


def read_record(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    missing = [name for name in ("cell_area_um2", "power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path} has no figure {', '.join(missing)}")
    return figures


def measure(level, buffers_path, power_path, record_path, masters, macros):
    buffers = read_table(buffers_path, BUFFERS_HEADER)
    power = read_power(power_path)
    record = read_record(record_path)
    names = [name for name, _ in ROWS]

    # HOLD BUFFERS BY ROW
    totals = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in names}
    for line_number, (instance, cell, row, _) in enumerate(buffers, 2):
        if row not in totals:
            raise Unreadable(f"{buffers_path} line {line_number}: no cause row {row!r}")
        if instance not in power:
            raise Unreadable(f"{level}: hold buffer {instance} has no line in {power_path}")
        if power[instance][0] != cell:
            raise Unreadable(f"{level}: {instance} is a {cell} in the netlist and a {power[instance][0]} in {power_path}")
        if cell not in masters:
            raise Unreadable(f"{level}: hold buffer {instance} is a {cell}, which has no LEF size")
        sums = totals[row]
        sums[0] += 1
        sums[1] += masters[cell][0]
        for index, watts in enumerate(power[instance][1:]):
            sums[2 + index] += watts * 1e3
    if not buffers:
        raise Unreadable(f"{buffers_path} lists no hold buffer")

    # LEVEL TOTALS
    # Fillers, decaps and taps have no signal pin and are left out, as the
    # sign-off's cell area leaves them out. Macros count neither.
    cell_area, cell_power = 0.0, 0.0
    for instance, (cell, *watts) in power.items():
        if cell in macros:
            continue
        if cell not in masters:
            raise Unreadable(f"{power_path}: {instance} is a {cell}, which has no LEF size")
        area, signals = masters[cell]
        if signals:
            cell_area += area
        cell_power += watts[3]
    if abs(cell_area - record["cell_area_um2"]) > 0.01:
        raise Unreadable(f"{level}: {cell_area:.3f} um2 of cells counted, the sign-off record has "
                         f"{record['cell_area_um2']:.3f} um2")
    totals["all rows"] = [sum(totals[name][index] for name in names) for index in range(6)]
    return totals, cell_area, cell_power * 1e3, record


def report(level, totals, cell_area, cell_power, record):
    power_mw = record["power_mw"]
    yield (f"{level}: cells {cell_area:.1f} um2, level power {power_mw:.2f} mW "
           f"(its own cells {cell_power:.2f} mW)")
    yield (f"{'row':<12} {'buffers':>7} {'um2':>8} {'area%':>6} {'internal':>9} {'switching':>9} "
           f"{'leakage':>9} {'total mW':>9} {'level%':>7} {'cells%':>7}")
    for row, (count, area, *milliwatts) in totals.items():
        yield (f"{row:<12} {count:7d} {area:8.2f} {100 * area / cell_area:6.2f} "
               + " ".join(f"{value:9.4f}" for value in milliwatts)
               + f" {100 * milliwatts[3] / power_mw:7.3f} {100 * milliwatts[3] / cell_power:7.3f}")


def main():
    parser = argparse.ArgumentParser(description="Area and power of the hold buffers by cause row.")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    parser.add_argument("--macro", action="append", default=[], help="master that is a macro or partition")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL:BUFFERS:POWER_INSTANCES:RECORD, the buffers from hold_sources.py --buffers, "
                             "the power per instance and the report of the level's sign-off")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        for level in args.level:
            words = level.split(":")
            if len(words) != 4:
                raise SystemExit(f"hold_cost: {level} is not of the form LEVEL:BUFFERS:POWER_INSTANCES:RECORD")
            for line in report(words[0], *measure(*words, masters, set(args.macro))):
                print(line)
            print()
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"hold_cost: cannot measure: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
