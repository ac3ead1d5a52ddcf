#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path


def last_line(path):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else ""


def judge(steps, name, verdict):
    """Result of one step: its exit status and, for a sign-off run, its verdict line."""
    status_file = steps / f"{name}.status"
    log = steps / f"{name}.log"
    if not status_file.is_file() or not log.is_file():
        return False, "did not run"
    status = status_file.read_text().strip()
    if not status.isdigit():
        return False, f"no exit status ({status!r})"
    if not verdict:
        return status == "0", "passed" if status == "0" else f"failed, exit {status}, see {log}"

    # The verdict line reads "SIGNOFF PASS LEVEL: ...". OPEN and PARTIAL exit
    # 0 as well, so only the verdict's second word counts.
    line = last_line(log)
    words = line.split()
    if len(words) < 2 or words[0] != "SIGNOFF":
        return False, f"no verdict line, exit {status}, see {log}"
    passed = words[1] == "PASS" and status == "0"
    return passed, line if passed else f"{line}, exit {status}, not a pass"


def main():
    parser = argparse.ArgumentParser(description="Sums up the steps of a sign-off run.")
    parser.add_argument("--steps", required=True, help="folder of NAME.log and NAME.status")
    parser.add_argument("--step", action="append", required=True, help="a step, in the order run")
    parser.add_argument("--verdict", action="append", default=[], help="a step that is a sign-off run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    steps = Path(args.steps)
    unknown = set(args.verdict) - set(args.step)
    if unknown:
        raise SystemExit(f"verdict steps that are not steps: {' '.join(sorted(unknown))}")

    width = max(len(name) for name in args.step)
    lines = [args.title, ""]
    failed = 0
    for name in args.step:
        passed, text = judge(steps, name, name in args.verdict)
        failed += not passed
        lines.append(f"{name:<{width}}  {'PASS' if passed else 'FAIL'}  {text}")
    lines += ["", f"{len(args.step)} steps, {failed} failed"]

    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
