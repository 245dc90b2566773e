#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
KINDS = ["NAND2", "NOR2", "INV", "AOI22", "OAI22", "XOR2", "BUF", "SDF"]
SCAN_INPUT = "SI"


def kit_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / "lef" / "fakeram7_64x256.lef"]
    libs = []
    for flavor in ("RVT", "LVT", "SLVT"):
        libs += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_{flavor}_SS_nldm_*.lib"))
        libs += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_{flavor}_SS_nldm_*.lib.gz"))
    return [lef for lef in lefs if lef.name != "asap7sc7p5t_28_SRAM_1x_220121a.lef"], libs


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in masters:
                    macro = None
                    pin = None
    return masters


def read_liberty(paths):
    flops, clock_gates, repeaters = set(), set(), set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\bff\s*\(", chunk):
                flops.add(name)
            if "clock_gating_integrated_cell" in chunk:
                clock_gates.add(name)
            functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            if len(functions) == 1 and re.fullmatch(r"\(?!?A\)?", functions[0].replace(" ", "")):
                repeaters.add(name)
    return flops, clock_gates, repeaters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = re.sub(r"(?m)^\s*#.*$", "", Path(path).read_text())
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [entry.split() for entry in re.split(r";\s*\n", match.group(1)) if entry.strip().startswith("-")]

    components = {}
    for words in section("COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, location)

    ports = {}
    for words in section("PINS"):
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        ports[unescape(words[1])] = direction

    nets = {}
    for words in section("NETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[unescape(words[1])] = connections
    return components, ports, nets


class Design:
    def __init__(self, components, ports, nets, masters, flops, clock_gates, repeaters):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.masters = masters
        self.flops = flops
        self.clock_gates = clock_gates
        self.repeaters = repeaters
        self.pin_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.masters[self.components[inst][0]]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.master(inst)["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def outputs(self, inst):
        return [self.pin_net[(inst, pin)] for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == "OUTPUT" and (inst, pin) in self.pin_net]

    def inputs(self, inst):
        return [self.pin_net[(inst, pin)] for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (inst, pin) in self.pin_net]

    def is_register(self, inst):
        master = self.components[inst][0]
        return master in self.flops or master in self.clock_gates or self.master(inst)["class"].startswith("BLOCK")

    def center(self, inst):
        master, location = self.components[inst]
        width, height = self.masters[master]["size"]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def area(self, inst):
        width, height = self.masters[self.components[inst][0]]["size"]
        return width * height

    def endpoints(self, net):
        """Registers reached from a net through logic cells."""
        reached, seen, front = set(), set(), [net]
        while front:
            following = []
            for current in front:
                for inst, pin in self.loads(current):
                    if inst == "PIN":
                        continue
                    if self.is_register(inst):
                        reached.add(inst)
                    elif inst not in seen:
                        seen.add(inst)
                        following += self.outputs(inst)
            front = following
        return reached


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flops", help="the level's flip-flops, one instance a line; by default every flop in the DEF")
    parser.add_argument("--lef", action="append", help="cell views; by default the kit's")
    parser.add_argument("--liberty", action="append", help="sequential and buffer views; by default the kit's")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--share", type=float, default=0.03)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--pop-net", help="the stall net of the pop, for the bank")
    parser.add_argument("--pop-sinks", default="u_request_queue.")
    parser.add_argument("--pop-reach", type=float, default=10.0)
    args = parser.parse_args()

    default_lefs, default_libs = kit_files()
    masters = read_lef(args.lef or default_lefs)
    flops, clock_gates, repeaters = read_liberty(args.liberty or default_libs)
    components, ports, nets = read_def(args.def_file)
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        print(f"FAIL views: no LEF view of {', '.join(unknown[:5])}")
        return 1
    design = Design(components, ports, nets, masters, flops, clock_gates, repeaters)
    failures = 0

    def report(rule, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        failures += not passed

    unplaced = [name for name, (_, location) in components.items() if location is None]
    if unplaced:
        report("placed", False, f"{len(unplaced)} cells without a place, such as {unplaced[0]}")
        return 1

    # groups
    groups = defaultdict(list)
    for name in components:
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    if not groups:
        report("spare_groups", False, "no cell is named spare_N_ROLE")
        return 1
    centers = {group: centroid([design.center(cell) for cell in cells]) for group, cells in groups.items()}

    incomplete = []
    for group, cells in sorted(groups.items()):
        masters_here = [components[cell][0] for cell in cells]
        missing = [kind for kind in KINDS if not any(master.startswith(kind) for master in masters_here)]
        if missing:
            incomplete.append(f"group {group} lacks {' '.join(missing)}")
    report("spare_kinds", not incomplete,
           f"{len(incomplete)} of {len(groups)} groups incomplete: {'; '.join(incomplete[:3])}" if incomplete
           else f"{len(groups)} groups, each with {', '.join(KINDS)}")

    # area
    spare_cells = {cell for cells in groups.values() for cell in cells}
    standard = [name for name in components
                if masters[components[name][0]]["class"].startswith("CORE")
                and masters[components[name][0]]["class"] not in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")]
    cell_area = sum(design.area(name) for name in standard)
    spare_area = sum(design.area(name) for name in spare_cells)
    share = spare_area / cell_area if cell_area else 0.0
    report("spare_area", share >= args.share,
           f"{spare_area:.1f} um2 of spares in {cell_area:.1f} um2 of standard cells, {100 * share:.2f} % "
           f"(at least {100 * args.share:.1f} %)")

    # reach of every flop
    if args.flops:
        level_flops = [line.strip() for line in Path(args.flops).read_text().splitlines() if line.strip()]
        missing = [name for name in level_flops if name not in components]
        report("flop_list", not missing,
               f"{len(missing)} listed flops not in the DEF, such as {missing[0]}" if missing
               else f"{len(level_flops)} listed flops found")
        level_flops = [name for name in level_flops if name in components]
    else:
        level_flops = [name for name, (master, _) in components.items() if master in flops and name not in spare_cells]
    worst_flop, worst_distance = None, 0.0
    far = 0
    for flop in level_flops:
        nearest = min(distance(design.center(flop), center) for center in centers.values())
        if nearest > worst_distance:
            worst_flop, worst_distance = flop, nearest
        far += nearest > args.reach
    report("flop_reach", bool(level_flops) and far == 0,
           f"{far} of {len(level_flops)} flops farther than {args.reach:g} um from a group; "
           f"farthest {worst_flop} at {worst_distance:.1f} um")

    # pop logic
    # The pop may read the stall term from any net of the buffer and inverter chain that drives
    # the named net, so every such net is searched for loads that lead to the queue.
    if args.pop_net:
        if args.pop_net not in nets:
            report("pop_reach", False, f"no net {args.pop_net}")
        else:
            chain, chain_cells = [args.pop_net], set()
            while True:
                source = design.driver(chain[-1])
                if source is None or source[0] == "PIN" or components[source[0]][0] not in repeaters:
                    break
                above = design.inputs(source[0])
                if not above or above[0] in chain:
                    break
                chain_cells.add(source[0])
                chain.append(above[0])
            pop_cells = sorted({inst for net in chain for inst, _ in design.loads(net)
                                if inst != "PIN" and inst not in chain_cells
                                and any(end.startswith(args.pop_sinks)
                                        for output in design.outputs(inst) for end in design.endpoints(output))})
            if not pop_cells:
                report("pop_reach", False, f"no load of {' or '.join(chain)} reaches {args.pop_sinks}*")
            else:
                target = centroid([design.center(cell) for cell in pop_cells])
                group = min(centers, key=lambda g: distance(centers[g], target))
                gap = distance(centers[group], target)
                report("pop_reach", gap <= args.pop_reach,
                       f"group {group} at {gap:.1f} um from the pop logic ({', '.join(pop_cells)} at "
                       f"{target[0]:.1f} {target[1]:.1f}), at most {args.pop_reach:g} um")

    # spare flop clocks
    spare_flops = sorted(cell for cell in spare_cells if components[cell][0] in flops)
    clock_problems = []
    for flop in spare_flops:
        clock_pins = [pin for pin, info in design.master(flop)["pins"].items() if info["use"] == "CLOCK"]
        net = design.pin_net.get((flop, clock_pins[0])) if clock_pins else None
        problem = None
        for _ in range(64):
            if net is None:
                problem = "clock pin unconnected"
                break
            source = design.driver(net)
            if source is None:
                problem = f"net {net} has no driver"
            elif source[0] == "PIN":
                if source[1] != args.clock:
                    problem = f"clock from port {source[1]}, not {args.clock}"
            elif components[source[0]][0] in clock_gates:
                problem = f"net {net} is the gated output of {source[0]}"
            elif components[source[0]][0] in repeaters:
                net = (design.inputs(source[0]) or [None])[0]
                continue
            else:
                problem = f"net {net} is driven by {source[0]} ({components[source[0]][0]})"
            break
        if problem:
            clock_problems.append(f"{flop}: {problem}")
    for problem in clock_problems:
        report("spare_clock", False, problem)
    if not spare_flops:
        report("spare_clock", False, "no spare flip-flop")
    elif not clock_problems:
        report("spare_clock", True, f"{len(spare_flops)} spare flops on ungated nets of {args.clock}")

    # scan chains, followed from every scan input port through repeaters
    def scan_loads(net, depth=0):
        found = []
        for inst, pin in design.loads(net):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == SCAN_INPUT and components[inst][0] in flops:
                found.append((inst, pin))
            elif components[inst][0] in repeaters and depth < 16:
                for output in design.outputs(inst):
                    found += scan_loads(output, depth + 1)
        return found

    on_chain = set()
    chains = 0
    for port, direction in ports.items():
        if direction != "INPUT" or not port.startswith("scan_in"):
            continue
        net = design.pin_net.get(("PIN", port))
        length = 0
        while net is not None:
            following = [inst for inst, _ in scan_loads(net) if inst != "PIN" and inst not in on_chain]
            if not following:
                break
            on_chain.add(following[0])
            length += 1
            net = (design.outputs(following[0]) or [None])[0]
        chains += length > 0
    if spare_flops and not on_chain:
        report("spare_chain", False, f"the scan chains are not stitched yet, so none of the {len(spare_flops)} spare flops is on one")
    elif spare_flops:
        off_chain = [flop for flop in spare_flops if flop not in on_chain]
        for flop in off_chain:
            report("spare_chain", False, f"{flop} is on none of the {chains} chains")
        if not off_chain:
            report("spare_chain", True, f"{len(spare_flops)} spare flops on the {chains} chains ({len(on_chain)} flops)")

    print(f"{'FAIL' if failures else 'PASS'}: {failures} failed, {len(groups)} spare groups, {len(spare_flops)} spare flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
