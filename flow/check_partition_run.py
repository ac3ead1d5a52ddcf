"""Checks that the partition's own whole sign-off run is in place before the
top's release run, which reads it (its verdict on the same GDS, and its
power) from build/signoff. Exits non-zero when the report is missing,
unreadable, not a whole run or not a pass."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the partition run's report.json")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_partition_run: FAIL, no readable partition report: {error}")
    for key in ("verdict", "release", "not_run"):
        if key not in report:
            sys.exit(f"check_partition_run: FAIL, {args.report} has no '{key}'")
    if report["release"]:
        sys.exit(f"check_partition_run: FAIL, {args.report} is a release run, not a whole run")
    if report["not_run"]:
        sys.exit(f"check_partition_run: FAIL, {args.report} left out {report['not_run']}")
    if report["verdict"] != "PASS":
        sys.exit(f"check_partition_run: FAIL, {args.report} says {report['verdict']}")
    print(f"check_partition_run: PASS, {args.report} is a whole run that passed")


if __name__ == "__main__":
    main()
