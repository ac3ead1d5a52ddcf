#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# OpenSTA drops a cell's unconditional arc between two pins while a
# conditional arc between the same pins has its condition held true by case
# analysis. The kit's clock gates have such a fall arc from CLK to GCLK, true
# whenever ENA or SE is high, so with scan_en held high in the shift mode
# every gated clock would lose its rising edge. The copies drop that one
# condition, and the arc is timed at all times.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def strip(source, target):
    groups = []
    gating = output = False
    dropped = 0
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            opened = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
            if opened:
                groups.append(opened.group(1))
                if opened.group(1) == "cell":
                    gating = False
                elif opened.group(1) == "pin":
                    output = False
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gating = True
            elif groups and groups[-1] == "pin" and re.match(r"\s*direction\s*:\s*output\s*;", line):
                output = True
            elif gating and output and groups and groups[-1] == "timing" and line.strip() == GATE_CONDITION:
                dropped += 1
                continue
            if re.match(r"\s*\}", line) and groups:
                groups.pop()
            out.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Copies the kit's sequential Liberty files for plain STA sessions.")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in args.files:
        source = Path(name)
        count = strip(source, out / source.name)
        print(f"{source.name}: {count} clock gate arcs made unconditional")
        if count == 0:
            print(f"ERROR {source.name} holds no clock gate arc with the condition {GATE_CONDITION}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
