import fnmatch
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,)]?", re.M)


def read_ports(path, top):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        sys.exit(f"{path}: no module {top}")
    header = text[start.end():text.index(");", start.end())]
    ports = [(direction, int(msb) if msb else None, int(lsb) if lsb else None, name)
             for direction, msb, lsb, name in PORT.findall(header)]
    if not ports:
        sys.exit(f"{path}: no ports read from {top}")
    return ports


def read_rules(path):
    rules = {"OUTPUTS": [], "INPUTS": []}
    section = None
    for line in open(path):
        heading = re.match(r"#\s+([A-Z]+)\s*$", line)
        if heading:
            section = heading.group(1)
            continue
        words = line.split("#", 1)[0].split()
        if words:
            rules[section].append(words)
    return rules


def match(rules, name):
    for words in rules:
        pattern = words[0]
        if fnmatch.fnmatchcase(name, pattern):
            star = re.fullmatch(fnmatch.translate(pattern).replace(".*", "(.*)", 1), name)
            bound = star.group(1) if star and star.groups() else ""
            return [word.replace("*", bound, 1) for word in words[1:]]
    return None


def main():
    rtl, top, rules_path, target = sys.argv[1:5]
    ports = read_ports(rtl, top)
    rules = read_rules(rules_path)
    names = {name for _, _, _, name in ports}

    declarations = []
    idle = []
    checks = []
    problems = []
    counts = {"known": 0, "when": 0}
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        declarations.append(f"  logic {width}{name};")
        if direction == "input":
            rule = match(rules["INPUTS"], name)
            if rule is None:
                problems.append(f"input {name} has no rule")
            elif rule[0] in ("clock", "reset"):
                continue
            elif rule[0] == "idle":
                # level 1 on every pin and UI is Gray 01
                bits = (msb - lsb + 1) if msb is not None else 1
                idle.append(f"    {name} = {{{bits // 2}{{2'b01}}}};")
            else:
                idle.append(f"    {name} = '{rule[0]};" if rule[0] in ("0", "1") else
                            f"    {name} = {rule[0]};")
            continue
        rule = match(rules["OUTPUTS"], name)
        if rule is None:
            problems.append(f"output {name} has no rule")
        elif rule[0] == "known":
            counts["known"] += 1
            checks.append(f"    check(\"{name}\", $isunknown({name}), 1'b1);")
        elif rule[0] == "when" and len(rule) == 2 and rule[1] in names:
            counts["when"] += 1
            checks.append(f"    check(\"{name}\", $isunknown({name}), {rule[1]} !== 1'b0);")
        else:
            problems.append(f"output {name}: rule {' '.join(rule)} is not understood")
    # a new port stops here until ports.txt gives it a rule
    if problems:
        sys.exit("\n".join(problems))

    lines = ["// Generated from the port list of the top and the rules of ports.txt.", ""]
    lines += declarations
    lines += ["", f"  {top} dut (.*);", "", "  // IDLE INPUTS", "", "  initial begin"]
    lines += idle
    lines += ["  end", "", "  // OUTPUT CHECKS", "", "  task automatic check_outputs();"]
    lines += checks
    lines += ["  endtask", ""]
    open(target, "w").write("\n".join(lines))
    print(f"{len(ports)} ports: {counts['known']} outputs always known, "
          f"{counts['when']} known while their valid is high")


if __name__ == "__main__":
    main()
