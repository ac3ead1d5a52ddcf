"""Copy a netlist for eqcheck with some outputs turned into inner wires."""

import re
import sys


def drop_from_list(match):
    before, after = match.groups()
    if before == "(":
        return "(" if after == "," else "()"
    return before if after == "," else after


source, target, *ports = sys.argv[1:]
text = open(source).read()

head_end = text.index(");", text.index("module ")) + 2
head, body = text[:head_end], text[head_end:]

for port in ports:
    name = re.escape(port)
    head, listed = re.subn(rf"(\(|,)\s*{name}\s*(,|\))", drop_from_list, head, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2",
                             body, count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit(f"{source}: no output port {port}")

open(target, "w").write(head + body)
