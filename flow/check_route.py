#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"check_route: FAIL {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def pending_rows(path, level):
    rows = set()
    for line in read(path).splitlines():
        key = line.split()[0] if line.strip() else ""
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] == level:
            rows.add(parts[1])
    return rows


def drc_violations(text):
    # The router writes one block per violation, each opened by its rule.
    count = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if text.strip() and not count:
        fail("unparsed router DRC report")
    return count


def unrouted_nets(text):
    start = re.search(r"^NETS (\d+) ;", text, re.MULTILINE)
    end = re.search(r"^END NETS", text, re.MULTILINE)
    if not start or not end:
        fail("no NETS section in the DEF")
    body = text[start.end():end.start()]
    nets = re.split(r"^\s*- ", body, flags=re.MULTILINE)[1:]
    if len(nets) != int(start.group(1)):
        fail(f"the DEF declares {start.group(1)} nets and holds {len(nets)}")
    missing = []
    for net in nets:
        name = net.split()[0]
        header = net.split("+", 1)[0]
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header))
        if connections >= 2 and "+ ROUTED" not in net and "+ FIXED" not in net:
            missing.append(name)
    return len(nets), missing


def slack_table(text, path):
    rows = {}
    lines = text.splitlines()
    if len(lines) < 3 or not lines[1].startswith("clock"):
        fail(f"no slack table in {path}")
    for line in lines[2:]:
        if not line.strip() or line.startswith(("Startpoint", "Path", "No paths")):
            break
        fields = line.split()
        if len(fields) != 7:
            fail(f"unparsed line in {path}: {line}")
        rows[fields[0]] = (fields[1], fields[4])
    if not rows:
        fail(f"no clocks in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="router DRC report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="slack tables, one per corner")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    listed = pending_rows(args.pending, args.level)
    problems = []

    violations = drc_violations(read(args.drc))
    print(f"{args.level}: router DRC violations {violations}")
    if violations and "routing" not in listed:
        problems.append(f"{violations} router DRC violations")

    count, missing = unrouted_nets(read(args.def_file))
    print(f"{args.level}: {count} nets, {len(missing)} with connections but no wire")
    if missing:
        problems.append(f"unrouted nets, such as {' '.join(missing[:5])}")

    for path in args.timing:
        rows = slack_table(read(path), path)
        for clock, (setup, hold) in sorted(rows.items()):
            for kind, value in (("setup", setup), ("hold", hold)):
                if value == "none":
                    continue
                try:
                    slack = float(value)
                except ValueError:
                    fail(f"unparsed slack {value} in {path}")
                if slack < 0:
                    verdict = "listed in pending" if "slack" in listed else "FAIL"
                    print(f"{args.level}: {Path(path).name} {clock} {kind} {slack:.1f} ps, {verdict}")
                    if "slack" not in listed:
                        problems.append(f"{kind} slack {slack:.1f} ps on {clock} in {Path(path).name}")

    if problems:
        fail("; ".join(problems))
    print(f"check_route: PASS {args.level}")


if __name__ == "__main__":
    main()
