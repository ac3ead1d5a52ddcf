#!/usr/bin/env python3

import argparse
import math
import sys
from pathlib import Path

CROSSINGS = [("clk_mc", "clk_cfg"), ("clk_cfg", "clk_mc")]


class Unread(Exception):
    pass


# Session: "session CORNER", "slack CHECK LAUNCH CAPTURE PS END START" for each
# check and crossing, and "end".
def read_session(path, corner):
    if not path.is_file():
        raise Unread(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["session", corner]:
        raise Unread(f"{path}: the first line is not 'session {corner}'")
    if lines[-1] != "end":
        raise Unread(f"{path} ends before its end line")
    found = {}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if len(words) != 7 or words[0] != "slack" or words[1] not in ("setup", "hold") \
                or (words[2], words[3]) not in CROSSINGS:
            raise Unread(f"{path}:{number}: cannot read '{line}'")
        try:
            value = float(words[4])
        except ValueError:
            raise Unread(f"{path}:{number}: '{words[4]}' is not a number")
        if not math.isfinite(value):
            raise Unread(f"{path}:{number}: '{words[4]}' is not a finite number")
        found[(words[1], words[2], words[3])] = (value, words[5], words[6])
    for check in ("setup", "hold"):
        for launch, capture in CROSSINGS:
            if (check, launch, capture) not in found:
                raise Unread(f"{path} gives no {check} slack from {launch} to {capture}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Phase allowance between clk_cfg and clk_mc at the ports.")
    parser.add_argument("--slow", required=True, help="session at the slow corner")
    parser.add_argument("--fast", required=True, help="session at the fast corner")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        slow = read_session(Path(args.slow), "SS")
        fast = read_session(Path(args.fast), "FF")
    except Unread as error:
        Path(args.table).write_text(f"ERROR {error}\nCLOCK PHASE FAIL\n")
        print(f"ERROR {error}\nCLOCK PHASE FAIL")
        return 1

    # A clk_cfg that arrives late takes its lateness from the hold of the
    # paths into clk_cfg and from the setup of the paths out of it, and one
    # that arrives early the other way round.
    lines = ["check  corner  from     to       slack (ps)  end  start"]
    for check, corner, session in (("setup", "SS", slow), ("hold", "FF", fast)):
        for launch, capture in CROSSINGS:
            value, end, start = session[(check, launch, capture)]
            lines.append(f"{check:5}  {corner:6}  {launch:7}  {capture:7}  {value:+10.3f}  {end}  {start}")
    late = min(fast[("hold", "clk_mc", "clk_cfg")][0], slow[("setup", "clk_cfg", "clk_mc")][0])
    early = min(fast[("hold", "clk_cfg", "clk_mc")][0], slow[("setup", "clk_mc", "clk_cfg")][0])
    lines.append("")
    lines.append(f"clk_cfg may arrive at most {late:.1f} ps after clk_mc and at most {early:.1f} ps before it")
    verdict = late >= 0 and early >= 0
    lines.append("CLOCK PHASE " + ("PASS" if verdict else "FAIL"))
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
