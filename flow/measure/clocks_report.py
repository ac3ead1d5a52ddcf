#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict
from statistics import mean

from figures import Unreadable, number, read_result, run, spread, tagged

FIELDS = {"session": 4, "sink": 6, "partition_pin": 5}
CHANNELS = [f"u_channel{channel}" for channel in range(4)]


def read_session(path, level, corner):
    rows = read_result(path, FIELDS)
    heads = [row for row in rows if row[0] == "session"]
    if len(heads) != 1 or heads[0][1:] != [level, corner, "propagated"]:
        raise Unreadable(f"{path} is not the {level} {corner} session with propagated clocks")
    sinks = defaultdict(lambda: defaultdict(list))
    pins = {}
    for row in rows:
        if row[0] == "sink":
            sinks[row[1]][row[2]].append((number(row[4]), number(row[5])))
        elif row[0] == "partition_pin":
            pins[row[2]] = (number(row[3]), number(row[4]))
    return sinks, pins


def skew(times):
    """The larger spread of the late and of the early arrivals, each compared among themselves."""
    return max(spread([late for late, _ in times]), spread([early for _, early in times]))


def measure(figures, corner, top_path, channel_path, limits):
    sinks, pins = read_session(top_path, "dlc_top", corner)
    figures.note(f"{corner}: {top_path}, {channel_path}")

    # CLK_MC, FLAT
    core = sinks.get("clk_mc", {})
    missing = [part for part in CHANNELS + ["dlc_top"] if not core.get(part)]
    if missing:
        raise Unreadable(f"{corner}: clk_mc reaches no sink in {', '.join(missing)}")
    everywhere = [times for part in core.values() for times in part]
    figures.check(f"{corner} clk_mc insertion, port to sinks", max(late for late, _ in everywhere), "<=",
                  limits.insertion, detail=f"{len(everywhere)} sinks")
    figures.check(f"{corner} clk_mc skew across the block", skew(everywhere), "<=", limits.block_skew)
    for channel in CHANNELS:
        figures.check(f"{corner} clk_mc skew within {channel}", skew(core[channel]), "<=", limits.partition_skew)
    for channel in CHANNELS:
        if channel not in pins:
            raise Unreadable(f"{corner}: no arrival at {channel}/clk_mc")
        figures.check(f"{corner} clk_mc top trunk to {channel}/clk_mc", pins[channel][0], "<=", limits.trunk)
    for part in ["dlc_top"] + CHANNELS:
        lates = [late for late, _ in core[part]]
        figures.note(f"{corner} clk_mc {part}: {len(lates)} sinks, late arrival {min(lates):.1f} to "
                     f"{max(lates):.1f}, mean {mean(lates):.1f} ps")

    # CLK_MC, PARTITION ALONE
    alone, _ = read_session(channel_path, "dlc_channel", corner)
    own = alone.get("clk_mc", {}).get("dlc_channel")
    if not own:
        raise Unreadable(f"{corner}: clk_mc reaches no sink of the partition alone")
    figures.check(f"{corner} clk_mc insertion, dlc_channel alone", max(late for late, _ in own), "<=",
                  limits.partition_insertion, detail=f"{len(own)} sinks")
    figures.check(f"{corner} clk_mc skew, dlc_channel alone", skew(own), "<=", limits.partition_skew)

    # RCLK, FLAT
    for channel, part in enumerate(CHANNELS):
        times = sinks.get(f"rclk_{channel}", {}).get(part)
        if not times:
            raise Unreadable(f"{corner}: rclk_{channel} reaches no sink in {part}")
        figures.check(f"{corner} rclk_{channel} insertion, port to sinks", max(late for late, _ in times), "<=",
                      limits.rclk_insertion, detail=f"{len(times)} sinks")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew, flat and in the partition alone.")
    parser.add_argument("--session", action="append", required=True,
                        help="CORNER:TOP_RESULT:CHANNEL_RESULT, flat and partition alone")
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--block-skew", type=float, required=True)
    parser.add_argument("--partition-skew", type=float, required=True)
    parser.add_argument("--partition-insertion", type=float, required=True)
    parser.add_argument("--trunk", type=float, required=True)
    parser.add_argument("--rclk-insertion", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="files timed, for the report's head")
    args = parser.parse_args()

    sessions = [tagged(session, 2) for session in args.session]

    def measure_all(figures):
        for corner, top_path, channel_path in sessions:
            measure(figures, corner, top_path, channel_path, args)

    header = ["Clock insertion and skew with the 5% derate, from the clock ports (ps)"] + \
        [f"input {path}" for path in args.inputs]
    return run("measure-clocks", measure_all, args.report, header)


if __name__ == "__main__":
    sys.exit(main())
