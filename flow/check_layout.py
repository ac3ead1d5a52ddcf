#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

BUFFER = re.compile(r"^(BUF|INV|HB)")
ORIENT_R0 = "N"
ORIENT_MY = "FN"


class Unreadable(Exception):
    pass


def read_config(path):
    settings = {}
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        found = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def setting(config, name):
    if name not in config:
        raise Unreadable(f"config has no {name}")
    return config[name]


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "block": False, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not found:
        raise Unreadable(f"DEF has no {section} section")
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}

    for statement in def_statements(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            layout["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                          "orient": orient}
        else:
            name, master = statement.split()[1:3]
            layout["components"][name] = {"master": master, "x": None, "y": None, "orient": None}

    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        layout["pins"][name] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement,
        }

    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        body = statement.split("+")[0]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    for statement in def_statements(text, "SPECIALNETS"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    return layout


def layer_number(layer):
    found = re.match(r"^M(\d+)$", layer or "")
    if not found:
        raise Unreadable(f"unknown layer {layer}")
    return int(found.group(1))


def bus_bit(name):
    found = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


class Checker:
    def __init__(self, args):
        self.args = args
        self.misses = []
        self.config = read_config(args.config)
        self.plan = json.loads(Path(args.floorplan).read_text())
        self.limits = tomllib.loads(Path(args.limits).read_text())
        self.lef = read_lefs(args.lef)
        self.layout = read_def(args.def_file)
        if args.move_pin:
            self.move_pin(args.move_pin)
        self.build_connectivity()

    def move_pin(self, name):
        pin = self.layout["pins"].get(name)
        if pin is None or pin["y"] is None:
            raise Unreadable(f"no placed pin {name} to move")
        die = self.layout["die"]
        pin["y"] = die[3] if abs(pin["y"] - die[1]) < abs(pin["y"] - die[3]) else die[1]

    def miss(self, text):
        self.misses.append(text)

    def master(self, component):
        name = self.layout["components"][component]["master"]
        if name not in self.lef:
            raise Unreadable(f"no LEF for {name}")
        return self.lef[name]

    def build_connectivity(self):
        self.pin_net = {}
        self.port_net = {}
        for net, pins in self.layout["nets"].items():
            for component, pin in pins:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(component, pin)] = net

    def box(self, component):
        placed = self.layout["components"][component]
        width, height = self.master(component)["size"]
        if placed["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return placed["x"], placed["y"], placed["x"] + width, placed["y"] + height

    # FLOORPLAN
    def check_outline(self):
        die = self.layout["die"]
        if any(abs(a - b) > 0.001 for a, b in zip(die, self.plan["die"])):
            self.miss(f"die {die} differs from the derived outline {self.plan['die']}")

    def check_utilization(self):
        core = self.plan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = blocks = 0.0
        for name, placed in self.layout["components"].items():
            if placed["x"] is None:
                self.miss(f"{name} is not placed")
                continue
            master = self.master(name)
            width, height = master["size"]
            if master["block"]:
                blocks += width * height
            else:
                cells += width * height
        utilization = cells / (core_area - blocks)
        limit = float(setting(self.config, "FLOORPLAN_UTILIZATION"))
        self.utilization = utilization
        if utilization > limit:
            self.miss(f"utilization {utilization:.3f} over the limit {limit}")

    def check_keepouts(self):
        core = self.plan["core"]
        halo = float(self.plan.get("halo", 0.0))
        blocks = [n for n in self.layout["components"] if self.master(n)["block"]]
        keepouts = [(n, self.box(n)) for n in blocks]
        for name in self.layout["components"]:
            if name in blocks:
                continue
            x0, y0, x1, y1 = self.box(name)
            if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
                self.miss(f"{name} lies outside the core")
            for block, (bx0, by0, bx1, by1) in keepouts:
                if x0 < bx1 + halo and x1 > bx0 - halo and y0 < by1 + halo and y1 > by0 - halo:
                    self.miss(f"{name} lies within the keep-out of {block}")
                    break

    def check_layers(self):
        top = setting(self.config, "MAX_ROUTING_LAYER")
        wanted = self.limits.get("routing", {}).get("top_layer")
        if wanted is None:
            raise Unreadable("limits have no routing.top_layer")
        if top != wanted:
            self.miss(f"MAX_ROUTING_LAYER {top}, the limits want {wanted}")
        for name, pin in self.layout["pins"].items():
            if pin["layer"] and layer_number(pin["layer"]) > layer_number(wanted):
                self.miss(f"pin {name} on {pin['layer']}, above {wanted}")
        for layer in self.layout["special_layers"]:
            if layer_number(layer) > layer_number(wanted):
                self.miss(f"supply wires on {layer}, above {wanted}")

    def edge(self, pin):
        die = self.layout["die"]
        if pin["y"] is None:
            return None
        if abs(pin["y"] - die[1]) < 1.0:
            return "south"
        if abs(pin["y"] - die[3]) < 1.0:
            return "north"
        return "side"

    def signal_pins(self):
        return {n: p for n, p in self.layout["pins"].items() if not p["special"] and p["net"] not in ("VDD", "VSS")}

    def check_channel_pins(self):
        die = self.layout["die"]
        middle = (die[0] + die[2]) / 2
        middle_width = float(setting(self.config, "CHANNEL_MIDDLE_WIDTH"))
        per_group = int(setting(self.config, "CHANNEL_PINS_PER_GROUP"))
        bits = int(setting(self.config, "CHANNEL_BITS_PER_PIN"))
        buses = setting(self.config, "CHANNEL_PHY_BUSES").split()
        for name, pin in self.signal_pins().items():
            side = self.edge(pin)
            base, bit = bus_bit(name)
            if name.startswith("phy_") or base in ("pclk", "rclk", "tclk_out", "prst_n", "rrst_n"):
                if side != "south":
                    self.miss(f"PHY pin {name} on the {side} edge, not south")
                    continue
                if base in buses:
                    group = (bit // bits) // per_group
                    if (group == 0) != (pin["x"] < middle):
                        self.miss(f"{name} of byte group {group} on the wrong half")
                if base in ("pclk", "rclk", "tclk_out") and abs(pin["x"] - middle) > middle_width / 2:
                    self.miss(f"{name} is not at the middle of the south edge")
            else:
                if side != "north":
                    self.miss(f"pin {name} on the {side} edge, not north")
                if name == "clk_mc" and abs(pin["x"] - middle) > middle_width / 2:
                    self.miss("clk_mc is not at the middle of the north edge")

    def partitions(self):
        name = setting(self.config, "TOP_PARTITION")
        found = sorted((c for c, p in self.layout["components"].items() if p["master"] == name),
                       key=lambda c: self.layout["components"][c]["x"] or 0)
        if len(found) != self.plan["partitions"]:
            self.miss(f"{len(found)} partitions placed, the plan has {self.plan['partitions']}")
        return found

    def check_top_macros(self):
        parts = self.partitions()
        low = float(setting(self.config, "FLOORPLAN_CHANNEL"))
        high = float(setting(self.config, "FLOORPLAN_CHANNEL_MAX"))
        boxes = [self.box(p) for p in parts]
        for part, box in zip(parts, boxes):
            if self.layout["components"][part]["orient"] != ORIENT_R0:
                self.miss(f"partition {part} is mirrored or turned")
            if abs(box[1] - boxes[0][1]) > 1e-3:
                self.miss(f"partition {part} is out of the row")
        for west, east in zip(boxes, boxes[1:]):
            channel = east[0] - west[2]
            if not low - 0.1 <= channel <= high:
                self.miss(f"channel of {channel:.2f} um between partitions, not {low} to {high}")
        sram = self.args.sram
        rams = [c for c, p in self.layout["components"].items() if p["master"] == sram]
        if len(rams) != 4 * len(parts):
            self.miss(f"{len(rams)} SRAMs for {len(parts)} partitions")
        top_of_partitions = max(b[3] for b in boxes) if boxes else 0.0
        wrapper = float(setting(self.config, "FLOORPLAN_WRAPPER"))
        for ram in rams:
            placed = self.layout["components"][ram]
            x0, y0, x1, _ = self.box(ram)
            if y0 < top_of_partitions:
                self.miss(f"SRAM {ram} is not north of the partitions")
            if placed["orient"] == ORIENT_MY:
                partner = [r for r in rams if self.layout["components"][r]["orient"] == ORIENT_R0
                           and abs(self.box(r)[1] - y0) < 1e-3 and abs(self.box(r)[0] - x1 - wrapper) < 0.5]
                if len(partner) != 1:
                    self.miss(f"SRAM {ram} has no partner facing it across a {wrapper} um channel")
            elif placed["orient"] == ORIENT_R0:
                partner = [r for r in rams if self.layout["components"][r]["orient"] == ORIENT_MY
                           and abs(self.box(r)[2] + wrapper - x0) < 0.5]
                if len(partner) != 1:
                    self.miss(f"SRAM {ram} has no mirrored partner to its west")
            else:
                self.miss(f"SRAM {ram} in orientation {placed['orient']}")

    def check_top_pins(self):
        parts = self.partitions()
        boxes = [self.box(p) for p in parts]
        die = self.layout["die"]
        middle = (die[0] + die[2]) / 2
        middle_width = float(setting(self.config, "TOP_MIDDLE_WIDTH"))
        for name, pin in self.signal_pins().items():
            side = self.edge(pin)
            base, bit = bus_bit(name)
            found = re.match(r"^(phy|sch)(\d+)_", name)
            if found:
                index = int(found.group(2))
                wanted = "south" if found.group(1) == "phy" else "north"
                if side != wanted:
                    self.miss(f"{name} on the {side} edge, not {wanted}")
                if index < len(boxes) and not boxes[index][0] <= pin["x"] <= boxes[index][2]:
                    self.miss(f"{name} is not over partition {index}")
            elif base in ("pclk", "rclk", "tclk_out", "prst_n", "rrst_n"):
                if side != "south" or bit is None or bit >= len(boxes) or \
                        not boxes[bit][0] <= pin["x"] <= boxes[bit][2]:
                    self.miss(f"{name} is not on the south edge under partition {bit}")
            elif side != "north":
                self.miss(f"{name} on the {side} edge, not north")
            elif name in ("clk_mc", "clk_cfg") and abs(pin["x"] - middle) > middle_width / 2:
                self.miss(f"{name} is not at the middle of the north edge")

    # SCAN
    def driver(self, net):
        for component, pin in self.layout["nets"].get(net, []):
            if component == "PIN":
                if self.layout["pins"][pin]["direction"] == "INPUT":
                    return ("port", pin)
                continue
            if self.master(component)["pins"].get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def source(self, net):
        """Register, port or other cell behind a net, through buffers and inverters."""
        for _ in range(64):
            found = self.driver(net)
            if found is None or found[0] == "port":
                return found
            component = found[0]
            if not BUFFER.match(self.layout["components"][component]["master"]):
                return found
            net = self.pin_net.get((component, "A"))
        return None

    def clock_of(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            found = self.driver(net)
            if found is None:
                return None
            if found[0] == "port":
                return found[1]
            component = found[0]
            master = self.layout["components"][component]["master"]
            net = self.pin_net.get((component, "CLK" if master.startswith("ICG") else "A"))
        return None

    def loads(self, net, pin_name):
        """Cells whose pin_name is on the net, through buffers and inverters."""
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.layout["nets"].get(net, []):
                if component == "PIN":
                    continue
                if pin == pin_name:
                    found.append(component)
                elif pin == "A" and BUFFER.match(self.layout["components"][component]["master"]):
                    out = self.pin_net.get((component, "Y"))
                    if out:
                        nets.append(out)
        return found

    def reaches_port(self, net, port):
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.layout["nets"].get(net, []):
                if component == "PIN" and pin == port:
                    return True
                if component != "PIN" and pin == "A" and BUFFER.match(self.layout["components"][component]["master"]):
                    out = self.pin_net.get((component, "Y"))
                    if out:
                        nets.append(out)
        return False

    def check_scan(self):
        chains = setting(self.config, "SCAN_CHAINS").split()
        first_bit = int(setting(self.config, "SCAN_FIRST_BIT"))
        scan_in = setting(self.config, "SCAN_IN")
        scan_out = setting(self.config, "SCAN_OUT")
        async_ports = setting(self.config, "SCAN_ASYNC_PORTS").split()
        synchronous = self.config.get("SCAN_SYNCHRONOUS", "").split()

        flops = [c for c in self.layout["components"] if "SI" in self.master(c)["pins"]]
        plain = [c for c in self.layout["components"]
                 if re.match(r"^(DFF|DHL|DLL)", self.layout["components"][c]["master"])]
        for flop in plain:
            self.miss(f"register {flop} was not swapped to a scan flop")
        domain = {f: self.clock_of(f) for f in flops}

        def related(a, b):
            return a == b or (a in synchronous and b in synchronous)

        def first_stage(flop):
            found = self.source(self.pin_net.get((flop, "D")))
            if found is None:
                return False
            if found[0] == "port":
                return bus_bit(found[1])[0] in async_ports
            return found[0] in domain and not related(domain[found[0]], domain[flop])

        on_chain = {}
        self.chain_lengths = []
        for index, clock in enumerate(chains):
            bit = first_bit + index
            port_in = f"{scan_in}[{bit}]"
            port_out = f"{scan_out}[{bit}]"
            if port_in not in self.port_net or port_out not in self.port_net:
                self.miss(f"chain {bit}: port {port_in} or {port_out} is not connected")
                continue
            net = self.port_net[port_in]
            chain = []
            while True:
                loads = [c for c in self.loads(net, "SI") if c in domain]
                if len(loads) != 1:
                    self.miss(f"chain {bit}: {len(loads)} scan inputs after {chain[-1] if chain else port_in}")
                    break
                flop = loads[0]
                if flop in on_chain:
                    self.miss(f"chain {bit}: {flop} is already on chain {on_chain[flop]}")
                    break
                on_chain[flop] = bit
                chain.append(flop)
                net = self.pin_net.get((flop, "QN"))
                if net is None:
                    self.miss(f"chain {bit}: {flop} has no output")
                    break
                if self.reaches_port(net, port_out):
                    break
            self.chain_lengths.append(len(chain))
            wrong = [f for f in chain if domain[f] != clock]
            if wrong:
                self.miss(f"chain {bit} of {clock} holds {len(wrong)} flops of other clocks, such as {wrong[0]}")
            if chain and first_stage(chain[-1]):
                self.miss(f"chain {bit} ends on the synchronizer first stage {chain[-1]}")
        missing = [f for f in flops if f not in on_chain]
        if missing:
            self.miss(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
        if not flops:
            self.miss("no scan flops")
        if self.args.longest_chain_of:
            text = Path(self.args.longest_chain_of).read_text().split()
            if not text or not all(word.isdigit() for word in text):
                raise Unreadable(f"{self.args.longest_chain_of} holds no chain lengths")
            bound = max(int(word) for word in text)
            for index, length in enumerate(self.chain_lengths):
                if length > bound:
                    bit = first_bit + index
                    self.miss(f"chain {bit} holds {length} flops, more than the partition's longest ({bound})")

    def run(self):
        self.check_outline()
        self.check_utilization()
        self.check_keepouts()
        self.check_layers()
        if self.args.level == "dlc_channel":
            self.check_channel_pins()
        else:
            self.check_top_macros()
            self.check_top_pins()
        self.check_scan()


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan plan.")
    parser.add_argument("--level", required=True, choices=["dlc_channel", "dlc_top"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--move-pin", help="move this pin to the opposite edge first, to see the check fail")
    parser.add_argument("--write-chains", help="write the chain lengths to this file")
    parser.add_argument("--longest-chain-of", help="no chain may be longer than the longest in this file")
    args = parser.parse_args()

    try:
        checker = Checker(args)
        checker.run()
    except (Unreadable, OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"{args.level}: cannot check: {error}")
        print("0 passed, 1 failed")
        return 1

    for text in checker.misses[:50]:
        print(f"{args.level}: {text}")
    if len(checker.misses) > 50:
        print(f"{args.level}: and {len(checker.misses) - 50} more")
    print(f"{args.level}: utilization {checker.utilization:.3f}, chains {checker.chain_lengths}")
    if args.write_chains:
        Path(args.write_chains).write_text("".join(f"{length}\n" for length in checker.chain_lengths))
    if checker.misses:
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
