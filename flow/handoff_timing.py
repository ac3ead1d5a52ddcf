#!/usr/bin/env python3

import argparse
import json
import math
import sys
from pathlib import Path

CHECKS = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


class Unread(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unread(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unread(f"{where}: '{text}' is not a finite number")
    return value


# Hand-off session: "session MODE CORNER", a line "slack CHECK PS END START"
# for each check, and "end".
def read_handoff(path, mode, corner):
    if not path.is_file():
        raise Unread(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["session", mode, corner]:
        raise Unread(f"{path}: the first line is not 'session {mode} {corner}'")
    if lines[-1] != "end":
        raise Unread(f"{path} ends before its end line")
    found = {}
    for line_number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if len(words) != 5 or words[0] != "slack" or words[1] not in CHECKS:
            raise Unread(f"{path}:{line_number}: cannot read '{line}'")
        if words[1] in found:
            raise Unread(f"{path}:{line_number}: {words[1]} is given twice")
        found[words[1]] = (number(words[2], f"{path}:{line_number}"), words[3])
    for check in CHECKS:
        if check not in found:
            raise Unread(f"{path} gives no {check} slack")
    return found


# Sign-off run: slack lines of timing/MODE/CORNER/sta.tsv, "slack max|min ROLE
# PORT NS END START" with tabs between, where PORT is 1 at an output port and
# an input port starts without an instance pin. The figures over all ends
# take only the lines between registers, as the sessions do.
def read_signoff(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Unread(f"{path} is missing")
    found = {}
    overall = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7 or words[1] not in ("max", "min") or words[3] not in ("0", "1"):
                raise Unread(f"{path}:{line_number}: cannot read '{line.strip()}'")
            check = "setup" if words[1] == "max" else "hold"
            value = number(words[4], f"{path}:{line_number}") * 1000
            if check not in overall or value < overall[check]:
                overall[check] = value
            kinds = []
            if "/" in words[6] and words[3] == "0":
                kinds.append(check)
            if "/" not in words[6]:
                kinds.append(f"input_{check}")
            if words[3] == "1":
                kinds.append(f"output_{check}")
            for kind in kinds:
                if kind not in found or value < found[kind][0]:
                    found[kind] = (value, words[5])
    for check in CHECKS:
        if check not in found:
            raise Unread(f"{path} holds no {check.replace('_', ' ')} slack line")

    # The report's figures must be the worst lines of sta.tsv.
    report = folder / "report.json"
    if not report.is_file():
        raise Unread(f"{report} is missing")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        raise Unread(f"{report} has no figures")
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise Unread(f"{report} has no figure {key}")
        value = number(str(figures[key]), f"{report} {key}") * 1000
        if abs(value - overall[check]) > 0.0015:
            raise Unread(f"{report} gives {key} = {value:.3f} ps, sta.tsv {overall[check]:.3f} ps")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off sessions' worst slack with a sign-off run.")
    parser.add_argument("--handoff", required=True, help="folder of the sessions' MODE_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, for the worst setup and hold between registers")
    parser.add_argument("--port-tolerance", type=float, required=True, help="ps, for paths from and to the ports")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    rows = []
    errors = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                handoff = read_handoff(Path(args.handoff) / f"{mode}_{corner}.txt", mode, corner)
                signoff = read_signoff(Path(args.signoff), mode, corner)
            except Unread as error:
                errors.append(str(error))
                continue
            for check in CHECKS:
                ours, our_end = handoff[check]
                theirs, their_end = signoff[check]
                difference = ours - theirs
                tolerance = args.tolerance if check in ("setup", "hold") else args.port_tolerance
                verdict = "ok" if abs(difference) <= tolerance else "OUTSIDE"
                if verdict != "ok":
                    errors.append(f"{mode} {corner} {check}: {ours:+.3f} ps against {theirs:+.3f} ps at sign-off, "
                                  f"{difference:+.3f} ps apart (at most {tolerance} ps)")
                same = "same" if our_end.replace("\\", "") == their_end.replace("\\", "") else "other"
                rows.append([mode, corner, check.replace("_", " "), f"{ours:+.3f}", f"{theirs:+.3f}",
                             f"{difference:+.3f}", same, verdict])

    head = ["mode", "corner", "check", "hand-off (ps)", "sign-off (ps)", "difference (ps)", "end", "result"]
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [head] + rows]
    lines.append("")
    lines.append(f"tolerance {args.tolerance} ps between registers, {args.port_tolerance} ps on port paths; "
                 f"sign-off run {args.signoff}")
    lines += [f"ERROR {error}" for error in errors]
    lines.append("HANDOFF TIMING " + ("FAIL" if errors else "PASS"))
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
