#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

from figures import Unreadable, number, read_result, run, spread, tagged

FIELDS = {"session": 3, "launch": 8, "capture": 8, "first_stage": 6}
GROUPS = (0, 1)
BITS_PER_GROUP = 144
KINDS = {"launch": ("pclk", "tx_data"), "capture": ("rclk", "rx_data")}
CORNERS = {"slow": "SS", "fast": "FF"}


def instance_names(channel):
    """Clock and port names of a partition alone or of one of its instances in the top."""
    number_match = re.fullmatch(r"u_channel(\d+)", channel)
    if number_match:
        index = number_match.group(1)
        return f"_{index}", f"phy{index}_"
    return "", "phy_"


def byte_groups(figures, records, corner, channel, rows, limit):
    clock_suffix, port_prefix = instance_names(channel)
    for kind, (clock_stem, bus) in KINDS.items():
        clock = clock_stem + clock_suffix
        for group in GROUPS:
            found = [row for row in rows if row[0] == kind and row[1] == channel and int(row[2]) == group]
            ports = {row[3] for row in found}
            wanted = {f"{port_prefix}{bus}[{bit}]" for bit in range(group * BITS_PER_GROUP, (group + 1) * BITS_PER_GROUP)}
            if ports != wanted:
                raise Unreadable(f"{corner} {channel} byte group {group} {kind}: {len(wanted - ports)} of its pins "
                                 f"have no register and {len(ports - wanted)} other pins were filed under it")
            registers = {}
            for row in found:
                if row[5] != clock:
                    raise Unreadable(f"{row[4]} at {row[3]} is clocked by {row[5]}, not {clock}")
                registers[row[4]] = (number(row[6]), number(row[7]))

            # Late and early arrivals are compared each among themselves, so
            # the derate between them does not enter the spread.
            late = spread([times[0] for times in registers.values()])
            early = spread([times[1] for times in registers.values()])
            value = max(late, early)
            figures.check(f"{corner} {channel} byte group {group} {kind} spread", value, "<=", limit,
                          detail=f"{len(registers)} {clock} registers, late {late:.1f}, early {early:.1f}")
            records.append({"corner": corner, "channel": channel, "item": f"byte group {group}", "kind": kind,
                            "count": len(registers), "value": value, "limit": limit})


def gray_buses(figures, records, corner, channel, rows, limit, expected):
    buses = defaultdict(dict)
    for _, _, sync, bit, late, early in [row for row in rows if row[0] == "first_stage" and row[1] == channel]:
        buses[sync][int(bit)] = (late, early)

    # A bus is a synchronizer of more than one bit. The skew is the latest
    # late arrival of one bit against the earliest early arrival of another.
    wide = {sync: bits for sync, bits in buses.items() if len(bits) > 1}
    for sync, width in expected.items():
        if sync not in wide:
            raise Unreadable(f"{corner} {channel} has no Gray bus {sync}")
        if sorted(wide[sync]) != list(range(width)):
            raise Unreadable(f"{corner} {channel} {sync} has first stages for bits {sorted(wide[sync])}, "
                             f"not 0 to {width - 1}")
    unknown = sorted(set(wide) - set(expected))
    if unknown:
        raise Unreadable(f"{corner} {channel} has Gray buses that are not expected: {' '.join(unknown)}")
    if not wide:
        raise Unreadable(f"{corner} {channel} has no synchronizer of more than one bit")

    for sync in sorted(wide):
        bits = wide[sync]
        late = [number(times[0]) for times in bits.values()]
        early = [number(times[1]) for times in bits.values()]
        skew = max(late) - min(early)
        figures.check(f"{corner} {channel} Gray bus {sync} skew", skew, "<=", limit,
                      detail=f"{len(bits)} bits, arrivals {min(early):.1f} to {max(late):.1f}")
        records.append({"corner": corner, "channel": channel, "item": sync, "kind": "bit to bit",
                        "count": len(bits), "value": skew, "limit": limit})


def layout_commit(table, run_name):
    """Commit of a layout run, from the list table of layout runs."""
    text = Path(table).read_text()
    section = text.split("Layout runs", 1)[-1].split("\nSign-off runs", 1)[0]
    commits = set(re.findall(rf"^\s*\* - {re.escape(run_name)}\n\s*- ([0-9a-f]{{7,40}})$", section, re.MULTILINE))
    if len(commits) != 1:
        raise SystemExit(f"{table} gives {len(commits)} commits for layout run {run_name}: give LAYOUT_COMMIT")
    return commits.pop()


# GENERATED REPORT
def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def verdict(record):
    return "pass" if record["value"] <= record["limit"] else "FAIL"


def write_rst(path, records, run_name, commit, sessions, channels, command):
    title = f"Byte group and Gray bus skew, layout run {run_name}"
    lines = [
        f".. Generated by ``{command}`` with flow/measure/skew_report.py from the",
        f"   final layouts of run {run_name} (commit {commit}). Edits are lost when it is run again.",
        "",
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(f"The instances {', '.join(channels)} of the partition are timed flat in the top, with the "
                       "extracted parasitics of both levels and propagated clocks, in one session for each corner. "
                       "A byte group's spread is the larger of the late and the early range of rising clock "
                       "arrival at its launch flops (pclk) or its capture flops (rclk). A Gray bus's skew is the "
                       "latest late arrival at one bit's first stage less the earliest early arrival at another, "
                       "launch clock and data path included. All figures are in ps.", 78),
        "",
    ]

    failed = [record for record in records if record["value"] > record["limit"]]
    lines += ["Worst figures", "-------------", ""]
    worst_rows = []
    for corner, _ in sessions:
        for label, kinds in (("byte group launch spread", {"launch"}), ("byte group capture spread", {"capture"}),
                             ("Gray bus skew", {"bit to bit"})):
            chosen = [record for record in records if record["corner"] == corner and record["kind"] in kinds]
            worst = max(chosen, key=lambda record: record["value"])
            worst_rows.append([CORNERS.get(corner, corner), label, f"{worst['value']:.1f}",
                               f"{worst['channel']} {worst['item']}", f"{worst['limit']:g}", verdict(worst)])
    lines += table(["corner", "figure", "worst", "where", "limit", "result"], worst_rows)
    lines += [f"{len(records)} figures, {len(failed)} over their limits.", ""]

    for corner, _ in sessions:
        heading = f"{CORNERS.get(corner, corner)} ({corner} corner)"
        lines += [heading, "-" * len(heading), ""]
        group_rows = [[record["channel"], record["item"], record["kind"], str(record["count"]),
                       f"{record['value']:.1f}", f"{record['limit']:g}", verdict(record)]
                      for record in records if record["corner"] == corner and record["kind"] != "bit to bit"]
        lines += table(["instance", "group", "flops", "count", "spread", "limit", "result"], group_rows)
        bus_rows = [[record["channel"], record["item"], str(record["count"]), f"{record['value']:.1f}",
                     f"{record['limit']:g}", verdict(record)]
                    for record in records if record["corner"] == corner and record["kind"] == "bit to bit"]
        lines += table(["instance", "Gray bus", "bits", "skew", "limit", "result"], bus_rows)

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def measure(figures, sessions, channels, spread_limit, gray_limit, expected, rst):
    records = []
    for corner, path in sessions:
        rows = read_result(path, FIELDS)
        heads = [row for row in rows if row[0] == "session"]
        if len(heads) != 1 or heads[0][1] != corner or heads[0][2] != "propagated":
            raise Unreadable(f"{path} is not the {corner} session with propagated clocks")
        others = sorted({row[1] for row in rows if row[0] != "session"} - set(channels))
        if others:
            raise Unreadable(f"{path} holds rows of {' '.join(others)}, which is not measured")
        figures.note(f"{corner}: {path}")
        for channel in channels:
            byte_groups(figures, records, corner, channel, rows, spread_limit)
            gray_buses(figures, records, corner, channel, rows, gray_limit, expected)
    if rst:
        write_rst(rst["path"], records, rst["run"], rst["commit"], sessions, channels, rst["command"])


def main():
    parser = argparse.ArgumentParser(description="Spreads at the PHY byte groups and skew of the Gray pointer buses.")
    parser.add_argument("--session", action="append", required=True, help="CORNER:RESULT")
    parser.add_argument("--channel", action="append", required=True,
                        help="dlc_channel alone, or an instance u_channelN of the flat top")
    parser.add_argument("--gray-bus", action="append", required=True, help="SYNCHRONIZER:BITS, expected in each channel")
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--gray-limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="files timed, for the report's head")
    parser.add_argument("--rst", help="the generated report, written only when every figure was read")
    parser.add_argument("--run", help="layout run, for the generated report")
    parser.add_argument("--commit", help="commit of the layout run")
    parser.add_argument("--runs-table", help="runs table to read the layout run's commit from")
    args = parser.parse_args()

    sessions = [tagged(session, 1) for session in args.session]
    expected = {}
    for entry in args.gray_bus:
        sync, _, width = entry.rpartition(":")
        if not sync or not width.isdigit() or int(width) < 2:
            raise SystemExit(f"--gray-bus {entry} is not SYNCHRONIZER:BITS of two bits or more")
        expected[sync] = int(width)

    rst = None
    if args.rst:
        if not args.run:
            raise SystemExit("--rst needs --run")
        commit = args.commit or (layout_commit(args.runs_table, args.run) if args.runs_table else None)
        if not commit:
            raise SystemExit("--rst needs --commit or --runs-table")
        rst = {"path": args.rst, "run": args.run, "commit": commit,
               "command": f"make skew-report RUN={args.run}"}

    header = ["Clock spread at the PHY byte groups and Gray pointer bus skew (ps)"] + \
        [f"input {path}" for path in args.inputs]
    return run("skew", lambda figures: measure(figures, sessions, args.channel, args.spread_limit, args.gray_limit,
                                               expected, rst), args.report, header)


if __name__ == "__main__":
    sys.exit(main())
