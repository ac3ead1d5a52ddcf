#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

from figures import Unreadable, number, read_result, run, tagged

FIELDS = {"session": 3, "core": 5, "macro": 7, "macro_halo": 11, "cells": 4}


def union_area(boxes):
    """Area covered by axis-parallel boxes, which may overlap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def measure_level(figures, stage_name, level, path, halo, utilization_limit, slvt_limit):
    rows = read_result(path, FIELDS)
    heads = [row for row in rows if row[0] == "session"]
    if len(heads) != 1 or heads[0][1] != level:
        raise Unreadable(f"{path} is not a database of {level}")
    cores = [row for row in rows if row[0] == "core"]
    if len(cores) != 1:
        raise Unreadable(f"{path} has no core")
    core = [number(value) for value in cores[0][1:]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = {row[1]: (int(row[2]), number(row[3])) for row in rows if row[0] == "cells"}
    if set(cells) != {"logic", "slvt", "physical", "filler"}:
        raise Unreadable(f"{path} does not count every kind of cell")

    # Macros and their halos are taken off the core. A halo stored in the
    # database wins over the one of the floorplan's derivation.
    keepouts = []
    macro_area = 0.0
    for row in rows:
        if row[0] not in ("macro", "macro_halo"):
            continue
        box = [number(value) for value in row[3:7]]
        macro_area += (box[2] - box[0]) * (box[3] - box[1])
        if row[0] == "macro_halo":
            margins = [number(value) for value in row[7:11]]
        elif halo is None:
            raise Unreadable(f"{level} has macros, but neither the database nor the floorplan gives their halo")
        else:
            margins = [halo] * 4
        keepouts.append(clip((box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3]),
                             core))
    free = core_area - union_area(keepouts)
    if free <= 0:
        raise Unreadable(f"{level} has no core left beside its macros")

    # Standard cells are logic, SLVT and taps. Fillers only close the rows
    # after routing and are left out.
    standard = cells["logic"][1] + cells["slvt"][1] + cells["physical"][1]
    utilization = 100.0 * standard / free
    figures.check(f"{stage_name} {level} utilization", utilization, "<=", utilization_limit, unit="%",
                  detail=f"{standard:.0f} um2 of {free:.0f} um2 free core ({len(keepouts)} macros)")

    logic = cells["logic"][0] + cells["slvt"][0]
    if not logic:
        raise Unreadable(f"{path} counts no logic cell")
    figures.check(f"{stage_name} {level} SLVT share of cells", 100.0 * cells["slvt"][0] / logic, "<=", slvt_limit,
                  unit="%", detail=f"{cells['slvt'][0]} of {logic} cells")
    figures.note(f"{stage_name} {level}: {path}, core {core_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"taps {cells['physical'][0]}, fillers {cells['filler'][0]}")


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of the placed and routed levels.")
    parser.add_argument("--result", action="append", required=True, help="STAGE_NAME:LEVEL:RESULT")
    parser.add_argument("--floorplan", action="append", required=True, help="LEVEL:FLOORPLAN_JSON")
    parser.add_argument("--utilization-limit", type=float, required=True, help="percent")
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = [tagged(result, 2) for result in args.result]
    floorplans = dict(tagged(floorplan, 1) for floorplan in args.floorplan)

    def measure(figures):
        for stage_name, level, path in results:
            if level not in floorplans or not Path(floorplans[level]).is_file():
                raise Unreadable(f"no floorplan derivation for {level}")
            halo = json.loads(Path(floorplans[level]).read_text()).get("halo")
            measure_level(figures, stage_name, level, path, halo, args.utilization_limit, args.slvt_limit)

    header = ["Standard-cell utilization of the core less macros and halos, and SLVT share of cells"]
    return run("measure-util", measure, args.report, header)


if __name__ == "__main__":
    sys.exit(main())
