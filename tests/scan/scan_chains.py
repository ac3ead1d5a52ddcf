import argparse
import re
import sys
from dataclasses import dataclass, field

from netlist import read_directions, read_netlist

BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


@dataclass
class Chain:
    end: str = ""
    length: int = 0
    invert: int = 0
    own: list = field(default_factory=list)      # flops of this module, in order
    first: str = ""
    last: str = ""
    clocks: set = field(default_factory=set)     # clock pins of this module


class Design:
    def __init__(self, modules, cells, scan_in, scan_out, scan_enable):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.views = {}
        self.chains = {}
        self.errors = []

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self, self.modules[name])
        return self.views[name]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return self.cells.get(cell, {}).get(pin)

    # A partition's chain is traced once and reused for each instance.
    def chain(self, name, start):
        key = (name, start)
        if key not in self.chains:
            self.chains[key] = self.view(name).trace(start)
        return self.chains[key]


class View:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.sources = {}
        for port, direction in module.directions.items():
            for net in module.bits(port):
                if direction == "input":
                    self.drivers[net] = ("port", net)
                elif direction == "output":
                    self.loads.setdefault(net, []).append(("port", net))

        self.flops = []
        self.gates = []
        self.children = []
        for index, instance in enumerate(module.instances):
            child = design.modules.get(instance.cell)
            if child is None and instance.cell not in design.cells:
                raise ChainError(f"{module.name}: no model of cell {instance.cell} ({instance.name})")
            for pin, nets in instance.pins.items():
                if child:
                    pin_bits = child.bits(pin)
                elif len(nets) > 1:
                    pin_bits = [f"{pin}[{position}]" for position in reversed(range(len(nets)))]
                else:
                    pin_bits = [pin]
                if len(pin_bits) != len(nets):
                    raise ChainError(f"{module.name}: {instance.name}.{pin} has {len(nets)} bits "
                                     f"for {len(pin_bits)}")
                direction = design.direction(instance.cell, pin)
                for pin_bit, net in zip(pin_bits, nets):
                    if direction == "output":
                        self.drivers[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            pins = design.cells.get(instance.cell, {})
            if child:
                self.children.append(index)
            elif "SI" in pins and "QN" in pins:
                self.flops.append(index)
            elif CLOCK_GATE.match(instance.cell):
                self.gates.append(index)
        self.flop_set = set(self.flops)

    def name(self, index):
        return self.module.instances[index].name.lstrip("\\")

    def net(self, index, pin):
        nets = self.module.instances[index].pins.get(pin, [])
        if len(nets) != 1:
            raise ChainError(f"{self.module.name}: {self.name(index)}.{pin} is not connected")
        return nets[0]

    def child_net(self, index, pin_bit):
        instance = self.module.instances[index]
        port = pin_bit.split("[")[0]
        bits = self.design.modules[instance.cell].bits(port)
        return instance.pins[port][bits.index(pin_bit)]

    def describe(self, kind, target):
        if kind == "flop":
            return self.name(target)
        if kind == "child":
            return f"{self.name(target[0])}/{target[1]}"
        return target

    # Scan inputs of flops and partitions, and scan output pins, reached
    # from a net through buffers and inverters.
    def successors(self, net):
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index == "port":
                    if pin.split("[")[0] == self.design.scan_out:
                        reached.append(("port", pin, invert))
                    continue
                cell = self.module.instances[index].cell
                if BUFFER.match(cell) and pin == "A":
                    stack.append((self.net(index, "Y"), invert ^ bool(INVERTER.match(cell))))
                elif index in self.flop_set and pin == "SI":
                    reached.append(("flop", index, invert))
                elif cell in self.design.modules and pin.split("[")[0] == self.design.scan_in:
                    reached.append(("child", (index, pin), invert))
        return reached

    # The pin or cell behind a net, through buffers and inverters, and
    # through clock gates for a clock. Every net on the way is kept with its
    # own inversion.
    def source(self, net, gates=False):
        path = []
        invert = 0
        while True:
            if (net, gates) in self.sources:
                found, rest = self.sources[(net, gates)]
                total = invert ^ rest
                break
            if any(net == item for item, _ in path):
                found, total = ("loop", net), invert
                break
            path.append((net, invert))
            driver = self.drivers.get(net)
            if driver is None:
                found, total = ("open", net), invert
                break
            index, pin = driver
            if index == "port":
                found, total = ("port", pin), invert
                break
            instance = self.module.instances[index]
            if BUFFER.match(instance.cell):
                invert ^= bool(INVERTER.match(instance.cell))
                net = self.net(index, "A")
            elif gates and CLOCK_GATE.match(instance.cell):
                net = self.net(index, "CLK")
            else:
                kind = "child" if instance.cell in self.design.modules else "cell"
                found, total = (kind, f"{self.name(index)}/{pin}"), invert
                break
        for item, before in path:
            self.sources[(item, gates)] = (found, total ^ before)
        return found, total

    def clock_name(self, net):
        (kind, where), _ = self.source(net, gates=True)
        return where if kind == "port" else f"{kind} {where}"

    def trace(self, start):
        chain = Chain()
        net = start
        visited = set()
        while True:
            reached = self.successors(net)
            if len(reached) != 1:
                where = chain.last or start
                what = ", ".join(self.describe(kind, target) for kind, target, _ in reached[:4])
                raise ChainError(f"{self.module.name} chain from {start}: after {where} "
                                 f"(position {chain.length}) the chain reaches {what or 'nothing'}")
            kind, target, invert = reached[0]
            chain.invert ^= invert

            if kind == "port":
                chain.end = target
                return chain

            if kind == "flop":
                if target in visited:
                    raise ChainError(f"{self.module.name} chain from {start}: loops at {self.name(target)}")
                visited.add(target)
                chain.own.append(self.name(target))
                chain.first = chain.first or self.name(target)
                chain.last = self.name(target)
                chain.length += 1
                chain.invert ^= 1          # SDFH has QN only
                chain.clocks.add(self.clock_name(self.net(target, "CLK")))
                net = self.net(target, "QN")
                continue

            index, pin_bit = target
            instance = self.module.instances[index]
            if target in visited:
                raise ChainError(f"{self.module.name} chain from {start}: enters {instance.name} twice")
            visited.add(target)
            inner = self.design.chain(instance.cell, pin_bit)
            chain.length += inner.length
            chain.invert ^= inner.invert
            for clock in inner.clocks:
                if " " in clock:
                    chain.clocks.add(f"{instance.name}/{clock}")
                else:
                    chain.clocks.add(self.clock_name(self.child_net(index, clock)))
            chain.first = chain.first or f"{instance.name}/{inner.first}"
            chain.last = f"{instance.name}/{inner.last}"
            net = self.child_net(index, inner.end)

    # Every scan flop and clock gate takes its enable from the scan enable
    # pin without inversion, and so does every partition.
    def enable_faults(self):
        faults = []
        checks = [(index, "SE") for index in self.flops + self.gates]
        checks += [(index, self.design.scan_enable) for index in self.children]
        for index, pin in checks:
            (kind, where), invert = self.source(self.net(index, pin))
            if kind != "port" or where != self.design.scan_enable or invert:
                faults.append(f"{self.name(index)}.{pin} from {kind} {where}"
                              f"{' inverted' if invert else ''}")
        return faults


def read_report(path):
    rows = {}
    pattern = re.compile(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            bit, clock, flops, first, last = match.groups()
            rows[int(bit)] = (clock, int(flops), first.replace("\\", ""), last.replace("\\", ""))
    if not rows:
        raise ChainError(f"{path}: no chain lines")
    return rows


def check_module(design, name, report):
    view = design.view(name)
    module = design.modules[name]
    if design.scan_in not in module.directions or design.scan_out not in module.directions:
        raise ChainError(f"{name} has no {design.scan_in} or {design.scan_out} port")

    chains = {}
    on_chain = set()
    for start in module.bits(design.scan_in):
        number = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        try:
            chain = design.chain(name, start)
        except ChainError as error:
            design.errors.append(str(error))
            continue
        if chain.end != start.replace(design.scan_in, design.scan_out, 1):
            design.errors.append(f"{name} chain from {start} ends at {chain.end}")
        if chain.length == 0:
            design.errors.append(f"{name} chain from {start} holds no flop")
        if len(chain.clocks) != 1:
            design.errors.append(f"{name} chain {number} has clocks {sorted(chain.clocks)}")
        on_chain.update(chain.own)
        chains[number] = chain

    missing = [view.name(index) for index in view.flops if view.name(index) not in on_chain]
    if missing:
        design.errors.append(f"{name}: {len(missing)} scan flops on no chain, such as {missing[:3]}")
    faults = view.enable_faults()
    if faults:
        design.errors.append(f"{name}: {len(faults)} scan enables not from {design.scan_enable}, "
                             f"such as {faults[:3]}")

    for number, (clock, flops, first, last) in sorted((report or {}).items()):
        chain = chains.get(number)
        if chain is None:
            design.errors.append(f"{name}: chain {number} of the report is not in the netlist")
            continue
        if chain.clocks != {clock}:
            design.errors.append(f"{name} chain {number}: report clock {clock}, netlist "
                                 f"{sorted(chain.clocks)}")
        own = (len(chain.own), chain.own[0] if chain.own else "", chain.own[-1] if chain.own else "")
        if own != (flops, first, last):
            design.errors.append(f"{name} chain {number}: report {flops} flops {first} .. {last}, "
                                 f"netlist {own[0]} flops {own[1]} .. {own[2]}")
    return chains, len(view.flops), len(view.gates)


# The testbench sees one clock, the scan enable and the scan pins. Every
# clock pin of the design takes the one clock and every other input is low.
def write_wrapper(path, module, clocks, scan_in, scan_out, scan_enable, count):
    clock_bits = set(clocks)
    missing = clock_bits - {bit for port in module.ports for bit in module.bits(port)}
    if missing:
        raise ChainError(f"{module.name} has no clock pins {sorted(missing)}")
    connections = []
    for port in module.ports:
        bits = module.bits(port)
        if port == scan_in:
            value = "chain_in"
        elif port == scan_out:
            value = "chain_out"
        elif port == scan_enable:
            value = "scan_enable"
        elif module.directions[port] == "output":
            value = ""
        elif all(bit in clock_bits for bit in bits):
            value = "clk" if len(bits) == 1 else f"{{{len(bits)}{{clk}}}}"
        elif any(bit in clock_bits for bit in bits):
            raise ChainError(f"{port} is partly a clock")
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines = [f"`define SCAN_CHAINS {count}", "",
             "module scan_dut (",
             "  input  logic clk,",
             "  input  logic scan_enable,",
             f"  input  logic [{count - 1}:0] chain_in,",
             f"  output logic [{count - 1}:0] chain_out",
             ");", "",
             f"  {module.name} dut (",
             ",\n".join(connections),
             "  );", "",
             "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a layout netlist, read from its structure.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of cells and macros")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="chain report of the stitch, checked against the netlist")
    parser.add_argument("--clocks", default="", help="clock pins of the top, driven together")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table", help="chain table for the testbench: chain, length, inversion")
    parser.add_argument("--wrapper", help="wrapper module for the testbench")
    args = parser.parse_args()

    cells = {}
    for path in args.cells:
        cells.update(read_directions(path))
    modules = {}
    for path in args.netlists:
        modules.update(read_netlist(path))
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlists}")

    design = Design(modules, cells, args.scan_in, args.scan_out, args.scan_enable)
    results = {}
    try:
        reports = {}
        for item in args.report:
            name, _, path = item.partition("=")
            reports[name] = read_report(path)
        # partitions first, so that their own chains are checked on their own
        for name in [name for name in modules if name != args.top] + [args.top]:
            results[name] = check_module(design, name, reports.get(name))
    except ChainError as error:
        design.errors.append(str(error))

    for name, (chains, flops, gates) in results.items():
        print(f"module {name}: {flops} scan flops, {gates} clock gates, {len(chains)} chains")
    if args.top in results:
        print(f"{'chain':>5} {'length':>6} {'invert':>6}  {'clock':<8} first .. last")
        for number, chain in sorted(results[args.top][0].items()):
            print(f"{number:>5} {chain.length:>6} {chain.invert:>6}  "
                  f"{','.join(sorted(chain.clocks)):<8} {chain.first} .. {chain.last}")

    if design.errors:
        for error in design.errors:
            print(f"ERROR {error}")
        print("CHAINS FAIL")
        sys.exit(1)

    chains = results[args.top][0]
    if args.table:
        with open(args.table, "w") as out:
            for number, chain in sorted(chains.items()):
                out.write(f"{number} {chain.length} {chain.invert}\n")
    if args.wrapper:
        write_wrapper(args.wrapper, modules[args.top], args.clocks.split(), args.scan_in,
                      args.scan_out, args.scan_enable, len(chains))
    print("CHAINS PASS")


if __name__ == "__main__":
    main()
