#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict

from figures import Unreadable, number, read_result, run, spread, tagged

FIELDS = {"session": 3, "launch": 7, "capture": 7, "first_stage": 5}
GROUPS = (0, 1)
BITS_PER_GROUP = 144
KINDS = {"launch": ("pclk", "phy_tx_data"), "capture": ("rclk", "phy_rx_data")}


def byte_groups(figures, corner, rows, limit):
    for kind, (clock, bus) in KINDS.items():
        for group in GROUPS:
            found = [row for row in rows if row[0] == kind and int(row[1]) == group]
            ports = {row[2] for row in found}
            wanted = {f"{bus}[{bit}]" for bit in range(group * BITS_PER_GROUP, (group + 1) * BITS_PER_GROUP)}
            if ports != wanted:
                raise Unreadable(f"{corner} byte group {group} {kind}: {len(wanted - ports)} of its pins "
                                 f"have no register and {len(ports - wanted)} other pins were filed under it")
            registers = {}
            for row in found:
                if row[4] != clock:
                    raise Unreadable(f"{row[3]} at {row[2]} is clocked by {row[4]}, not {clock}")
                registers[row[3]] = (number(row[5]), number(row[6]))

            # Late and early arrivals are compared each among themselves, so
            # the derate between them does not enter the spread.
            late = spread([times[0] for times in registers.values()])
            early = spread([times[1] for times in registers.values()])
            figures.check(f"{corner} byte group {group} {kind} spread", max(late, early), "<=", limit,
                          detail=f"{len(registers)} {clock} registers, late {late:.1f}, early {early:.1f}")


def gray_buses(figures, corner, rows, limit):
    buses = defaultdict(dict)
    for _, sync, bit, late, early in [row for row in rows if row[0] == "first_stage"]:
        buses[sync][int(bit)] = (late, early)

    # A bus is a synchronizer of more than one bit. The skew is the latest
    # late arrival of one bit against the earliest early arrival of another.
    found = 0
    for sync in sorted(buses):
        bits = buses[sync]
        if len(bits) < 2:
            continue
        if sorted(bits) != list(range(len(bits))):
            raise Unreadable(f"{sync} has first stages for bits {sorted(bits)}")
        late = [number(times[0]) for times in bits.values()]
        early = [number(times[1]) for times in bits.values()]
        skew = max(late) - min(early)
        figures.check(f"{corner} Gray bus {sync} skew", skew, "<=", limit,
                      detail=f"{len(bits)} bits, arrivals {min(early):.1f} to {max(late):.1f}")
        found += 1
    if not found:
        raise Unreadable(f"{corner} has no synchronizer of more than one bit")


def measure(figures, sessions, spread_limit, gray_limit):
    for corner, path in sessions:
        rows = read_result(path, FIELDS)
        heads = [row for row in rows if row[0] == "session"]
        if len(heads) != 1 or heads[0][1] != corner or heads[0][2] != "propagated":
            raise Unreadable(f"{path} is not the {corner} session with propagated clocks")
        figures.note(f"{corner}: {path}")
        byte_groups(figures, corner, rows, spread_limit)
        gray_buses(figures, corner, rows, gray_limit)


def main():
    parser = argparse.ArgumentParser(description="Spreads at the PHY byte groups and skew of the Gray pointer buses.")
    parser.add_argument("--session", action="append", required=True, help="CORNER:RESULT")
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--gray-limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="files timed, for the report's head")
    args = parser.parse_args()

    sessions = [tagged(session, 1) for session in args.session]
    header = ["Clock spread at the PHY byte groups and Gray pointer bus skew, partition alone (ps)"] + \
        [f"input {path}" for path in args.inputs]
    return run("measure-skew", lambda figures: measure(figures, sessions, args.spread_limit, args.gray_limit),
               args.report, header)


if __name__ == "__main__":
    sys.exit(main())
