#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist by where their chains start and end.

A hold buffer is an instance named holdN, as the layout's repair names them,
or hold_ecoN, as the routed fix names the buffers that it puts in itself.
Buffers in a row form a chain; each chain is traced back through buffers and
inverters to the cell, port, partition or SRAM that drives it, and forward
to the pins that it reaches. Every buffer counts once, for its chain.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PARTITION_OUTPUTS = ("phy_tx", "phy_train_req", "req_ready", "replay_", "rsp_", "sts_", "scan_out", "tclk_out")
HOLD = re.compile(r"hold(_eco)?\d+$")

# CAUSE ROWS
# A chain takes the first row whose rule its source and the pins it reaches
# meet. The scan_in port's chains into a partition's scan input count with
# the SI pins. Chains into output ports have a row of their own in the
# partition only, and at the top they stay in the last row, as the S2 run
# record counts them.
ROWS = (
    ("scheduler", lambda origin, reached, partition: re.match(r"port (schN_)?req_", origin)),
    ("sram_write", lambda origin, reached, partition: "SRAM wd_in" in reached),
    ("scan_in", lambda origin, reached, partition: reached == ["SI"]
        or origin == "port scan_in" and reached == ["partition input"]),
    ("output_port", lambda origin, reached, partition: partition and all(pin.startswith("port ") for pin in reached)),
    ("other", lambda origin, reached, partition: True),
)


def cause_row(origin, reached, partition):
    return next(name for name, rule in ROWS if rule(origin, reached, partition))


def read(path, top, partition, sram):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"hold_sources: no module {top} in {path}")
    cells, driver, loads = {}, {}, collections.defaultdict(list)
    for match in INSTANCE.finditer(text[start:]):
        cell, inst, conns = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[inst] = cell
        for pin_match in PIN.finditer(conns):
            pin, value = pin_match.group(1), pin_match.group(2).strip()
            # a bus pin may take a concatenation of nets
            nets = [net.strip() for net in value.strip("{}").split(",")] if value.startswith("{") else [value]
            for net in nets:
                connect(driver, loads, cell, inst, pin, net, partition, sram)
    return cells, driver, loads


def connect(driver, loads, cell, inst, pin, net, partition, sram):
    """Enters one pin's net as driven by it or loading it."""
    if not net:
        return
    if cell == partition:
        output = pin.startswith(PARTITION_OUTPUTS)
    elif cell == sram:
        output = pin == "rd_out"
    else:
        output = pin in CELL_OUTPUTS
    if output:
        driver[net] = (inst, pin)
    else:
        loads[net].append((inst, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dlc_top")
    parser.add_argument("--partition", default="dlc_channel")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--buffers", help="writes each hold buffer's cell, cause row and chain to this file")
    args = parser.parse_args()

    cells, driver, loads = read(args.netlist, args.top, args.partition, args.sram)
    holds = {inst for inst in cells if HOLD.match(inst)}
    if not holds:
        sys.exit("hold_sources: no hold buffer found")

    def repeater(inst):
        return cells.get(inst, "").startswith(("BUF", "HB", "INV")) and not inst.startswith("clk")

    input_net, output_net = {}, {}
    for net, pins in loads.items():
        for inst, pin in pins:
            if repeater(inst) and pin == "A":
                input_net[inst] = net
    for net, (inst, pin) in driver.items():
        if repeater(inst):
            output_net[inst] = net

    def source(net):
        for _ in range(200):
            if net not in driver:
                return "port " + re.sub(r"^sch\d", "schN", re.sub(r"^phy\d", "phyN", re.sub(r"\[.*", "", net)))
            inst, pin = driver[net]
            if repeater(inst) and inst in input_net:
                net = input_net[inst]
                continue
            cell = cells.get(inst, "")
            if cell == args.partition:
                return "partition output"
            if cell == args.sram:
                return "SRAM output"
            kind = "flop" if re.search(r"DFF|SDF", cell) else "gate"
            module = inst.lstrip("\\").split(".")[0] if "." in inst else "no module (flat name)"
            return f"{kind} in {re.sub(r'^u_port[0-9]+$', 'u_portN', module)}"
        sys.exit(f"hold_sources: no source found within 200 repeaters of {net}")

    def sinks(net, depth=0):
        if not loads.get(net):
            return [(None, net)]  # a net that no cell loads ends at an output port
        found = []
        for inst, pin in loads.get(net, []):
            if repeater(inst) and inst in output_net and depth < 200:
                found += sinks(output_net[inst], depth + 1)
            else:
                found.append((inst, pin))
        return found

    def pin_kind(inst, pin):
        if inst is None:
            return "port " + re.sub(r"^sch\d", "schN", re.sub(r"^phy\d", "phyN", re.sub(r"\[.*", "", pin)))
        cell = cells.get(inst, "")
        if cell == args.sram:
            return "SRAM " + re.sub(r"\[.*", "", pin)
        if cell == args.partition:
            return "partition input"
        if pin in ("D", "SI"):
            return pin
        return "gate input"

    def chain(inst, depth=0):
        return [inst] + [member for load, _ in loads.get(output_net.get(inst), []) if load in holds and depth < 200
                         for member in chain(load, depth + 1)]

    firsts = [inst for inst in holds if driver.get(input_net.get(inst), ("", ""))[0] not in holds]
    counts, rows, members = collections.Counter(), collections.Counter(), []
    for first in firsts:
        if first not in input_net or first not in output_net:
            sys.exit(f"hold_sources: {first} is not a buffer with pins A and Y")
        origin = source(input_net[first])
        reached = sorted({pin_kind(inst, pin) for inst, pin in sinks(output_net[first])})
        row = cause_row(origin, reached, args.top == args.partition)
        buffers = chain(first)
        counts[(origin, ", ".join(reached))] += len(buffers)
        rows[row] += len(buffers)
        members += [(inst, row, f"{origin} -> {', '.join(reached)}") for inst in buffers]

    counted = sum(counts.values())
    if counted != len(holds):
        sys.exit(f"hold_sources: {counted} buffers counted in chains, {len(holds)} in the netlist")
    print(f"{args.netlist}: {len(holds)} hold buffers in {len(firsts)} chains")
    print(f"{'buffers':>8}  {'share':>6}  source -> pins reached")
    for (origin, reached), number in counts.most_common():
        print(f"{number:8d}  {100.0 * number / len(holds):5.1f}%  {origin} -> {reached}")
    print(f"{'buffers':>8}  {'share':>6}  cause row")
    for name, _ in ROWS:
        print(f"{rows[name]:8d}  {100.0 * rows[name] / len(holds):5.1f}%  {name}")

    if args.buffers:
        with open(args.buffers, "w") as table:
            table.write("instance\tcell\trow\tchain\n")
            for inst, row, group in sorted(members, key=lambda member: int(re.search(r"\d+$", member[0]).group())):
                table.write(f"{inst}\t{cells[inst]}\t{row}\t{group}\n")


if __name__ == "__main__":
    main()
