#!/usr/bin/env python3

import argparse
import sys

from figures import Unreadable, number, read_result, run, tagged

FIELDS = {"session": 4, "slack": 7, "crossing": 6}


def measure(figures, sessions, clocks, pairs, limit):
    for mode, corner, path in sessions:
        rows = read_result(path, FIELDS)
        heads = [row for row in rows if row[0] == "session"]
        if len(heads) != 1 or heads[0][1:3] != [mode, corner]:
            raise Unreadable(f"{path} is not the session {mode} {corner}")
        figures.note(f"{mode} {corner}: {heads[0][3]} clocks, {path}")

        slack = {}
        for _, group, check, worst, total, count, endpoint in [row for row in rows if row[0] == "slack"]:
            slack[(group, check)] = (number(worst), number(total), int(count), endpoint)

        groups = clocks + sorted({group for group, _ in slack} - set(clocks))
        for group in groups:
            for check in ("setup", "hold"):
                name = f"{mode} {corner} {group} {check} WNS"
                if (group, check) not in slack:
                    figures.missing(name, "no timed path")
                    continue
                worst, total, count, endpoint = slack[(group, check)]
                detail = f"TNS {total:.1f} ps, {count} ends, worst at {endpoint}"
                figures.check(name, worst, ">=", limit, detail=detail)

        crossings = [row for row in rows if row[0] == "crossing"]
        for pair in pairs:
            source, target = pair.split(":")
            for check in ("setup", "hold"):
                name = f"{mode} {corner} {source} to {target} {check}"
                found = [row for row in crossings if row[1:4] == [source, target, check]]
                if len(found) != 1:
                    figures.missing(name, "no crossing row")
                    continue
                figures.check(name, number(found[0][4]), ">=", limit, detail=f"worst at {found[0][5]}")


def main():
    parser = argparse.ArgumentParser(description="Slack by clock of the flat timing sessions.")
    parser.add_argument("--session", action="append", required=True, help="MODE:CORNER:RESULT")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks that must each show setup and hold")
    parser.add_argument("--crossing", action="append", default=[], help="FROM:TO, clocks whose crossing is reported")
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="files timed, for the report's head")
    args = parser.parse_args()

    sessions = [tagged(session, 2) for session in args.session]
    header = ["Flat timing across the hierarchy, slack by capture clock (ps)"] + \
        [f"input {path}" for path in args.inputs]
    return run("measure-flat", lambda figures: measure(figures, sessions, args.clocks, args.crossing, args.min_slack),
               args.report, header)


if __name__ == "__main__":
    sys.exit(main())
