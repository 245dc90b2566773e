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
SCAN_PINS = ("SE", "SI")
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)stage[12]_q(\[\d+\])?(\$|$)")


def kit_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted((platform / "lef").glob("fakeram7_*.lef"))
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
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS line")
    units = float(units.group(1))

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

    def logic_after(self, nets):
        """Logic cells driven from the nets, up to the registers."""
        cells, front = set(), list(nets)
        while front:
            following = []
            for net in front:
                for inst, _ in self.loads(net):
                    if inst != "PIN" and inst not in cells and not self.is_register(inst):
                        cells.add(inst)
                        following += self.outputs(inst)
            front = following
        return cells

    def logic_before(self, nets, within=None):
        """Logic cells that drive the nets, back to registers and ports, or only inside a set of cells."""
        cells, front = set(), list(nets)
        while front:
            following = []
            for net in front:
                source = self.driver(net)
                if source is None or source[0] == "PIN" or source[0] in cells or self.is_register(source[0]):
                    continue
                if within is None or source[0] in within:
                    cells.add(source[0])
                    following += self.inputs(source[0])
            front = following
        return cells

    def clock_net(self, inst):
        pins = [pin for pin, info in self.master(inst)["pins"].items() if info["use"] == "CLOCK"]
        return self.pin_net.get((inst, pins[0])) if pins else None

    def clock_port(self, inst, through_gates):
        """The port at the root of a cell's clock, through repeaters and, if asked, clock gates."""
        net = self.clock_net(inst)
        for _ in range(64):
            if net is None:
                return None, "clock pin unconnected"
            source = self.driver(net)
            if source is None:
                return None, f"net {net} has no driver"
            if source[0] == "PIN":
                return source[1], None
            master = self.components[source[0]][0]
            if master in self.clock_gates and through_gates:
                net = self.clock_net(source[0])
            elif master in self.clock_gates:
                return None, f"net {net} is the gated output of {source[0]}"
            elif master in self.repeaters:
                net = (self.inputs(source[0]) or [None])[0]
            else:
                return None, f"net {net} is driven by {source[0]} ({master})"
        return None, f"net {net} is more than 64 cells from a port"

    def spare_use(self, inst, tie_nets):
        """How a spare is wired into the function, or None while it is free."""
        for pin, info in self.master(inst)["pins"].items():
            net = self.pin_net.get((inst, pin))
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and pin not in SCAN_PINS:
                if net not in tie_nets:
                    return f"{pin} on {net or 'no net'}"
            elif info["direction"] == "OUTPUT" and net is not None:
                load = self.function_load(net)
                if load:
                    return f"{pin} reaches {load}"
        return None

    def function_load(self, net):
        """The first load beyond the scan path, which may run through buffers and the scan-out gate."""
        seen, front = {net}, [net]
        while front:
            following = []
            for current in front:
                for inst, pin in self.loads(current):
                    if inst == "PIN":
                        if not pin.startswith("scan_out"):
                            return f"port {pin}"
                    elif pin == SCAN_INPUT and self.components[inst][0] in self.flops:
                        continue
                    elif self.is_register(inst) or not self.outputs(inst):
                        return f"{inst} {pin}"
                    else:
                        following += [output for output in self.outputs(inst) if output not in seen]
                        seen.update(following)
            front = following
        return None


def load_design(def_file, block_lefs=()):
    """A placed level read with the kit's views, or why it cannot be read."""
    cell_lefs, liberties = kit_files()
    absent = [str(path) for path in [def_file, *cell_lefs, *block_lefs, *liberties] if not Path(path).is_file()]
    if absent:
        return None, f"no file {', '.join(absent)}"
    masters = read_lef(cell_lefs)
    masters.update(read_lef(block_lefs))
    flops, clock_gates, repeaters = read_liberty(liberties)
    components, ports, nets = read_def(def_file)
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        return None, f"no LEF view of {', '.join(unknown[:5])}"
    return Design(components, ports, nets, masters, flops, clock_gates, repeaters), None


def pop_logic(design, source_prefix, sink_prefix):
    """Cells of the pop, found from the registers at its ends."""
    components = design.components
    sources = {name for name in components if name.startswith(source_prefix) and design.is_register(name)}
    sinks = {name for name in components if name.startswith(sink_prefix) and design.is_register(name)}
    full_cells = design.logic_after(net for source in sources for net in design.outputs(source))
    paths = full_cells & design.logic_before(net for sink in sinks for net in design.inputs(sink))
    full_side = full_cells | sources

    def driver_of(net):
        driver = design.driver(net)
        return driver[0] if driver else None

    joins = {cell for cell in paths if any(driver_of(net) not in full_side for net in design.inputs(cell))}
    pop_cells = sorted(cell for cell in joins if not design.logic_before(design.inputs(cell), paths) & joins)
    if not sources or not sinks:
        absent = [prefix for prefix, found in ((source_prefix, sources), (sink_prefix, sinks)) if not found]
        return [], f"no register {' or '.join(prefix + '*' for prefix in absent)}"
    if not paths:
        return [], f"no path from {source_prefix}* reaches {sink_prefix}*"
    if not pop_cells:
        return [], f"the {len(paths)} cells between {source_prefix}* and {sink_prefix}* take no other signal"
    return pop_cells, None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flops", help="the level's flip-flops, one instance a line; by default every flop in the DEF")
    parser.add_argument("--lef", action="append", help="cell views; by default the kit's")
    parser.add_argument("--block-lef", action="append", default=[], help="views of hardened blocks, added to the cell views")
    parser.add_argument("--liberty", action="append", help="sequential and buffer views; by default the kit's")
    parser.add_argument("--clock", action="append", help="clock ports a spare flop may hang on; core_clk by default")
    parser.add_argument("--clock-margin", type=float, default=5.0,
                        help="flops this much farther than the nearest also give a spare flop's clock, um")
    parser.add_argument("--share", type=float, default=0.03)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--pop-sources", help="name prefix of the registers that make the stall term, for the bank")
    parser.add_argument("--pop-sinks", default="u_request_queue.", help="name prefix of the registers that take the pop")
    parser.add_argument("--pop-reach", type=float, default=10.0)
    parser.add_argument("--left", action="store_true",
                        help="after a change made from spares: judge only the share of spares still unused")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk"]

    # views
    default_lefs, default_libs = kit_files()
    cell_lefs = args.lef or default_lefs
    liberties = args.liberty or default_libs
    absent = [str(path) for path in [args.def_file, *cell_lefs, *args.block_lef, *liberties, *filter(None, [args.flops])]
              if not Path(path).is_file()]
    if absent:
        print(f"FAIL views: no file {', '.join(absent)}")
        return 1
    masters = read_lef(cell_lefs)
    blocks = read_lef(args.block_lef)
    not_blocks = sorted(name for name, macro in blocks.items() if not macro["class"].startswith("BLOCK"))
    if not_blocks:
        print(f"FAIL views: {', '.join(not_blocks)} in the block views is not of CLASS BLOCK")
        return 1
    masters.update(blocks)
    flops, clock_gates, repeaters = read_liberty(liberties)
    try:
        components, ports, nets = read_def(args.def_file)
    except ValueError as error:
        print(f"FAIL views: {error}")
        return 1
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
    spare_cells = {cell for cells in groups.values() for cell in cells}
    standard = [name for name in components
                if masters[components[name][0]]["class"].startswith("CORE")
                and masters[components[name][0]]["class"] not in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")]
    cell_area = sum(design.area(name) for name in standard)

    # spares left after a change
    # A change takes spares where they stand and wires them into the function, so a spare is
    # counted as left only while its inputs sit on its group's tie net and its output feeds no
    # more than the scan chain. A tie counts while its group keeps an unused cell.
    if args.left:
        used = {}
        for group, cells in sorted(groups.items()):
            tie_nets = {net for cell in cells if components[cell][0].startswith("TIE") for net in design.outputs(cell)}
            for cell in sorted(cells):
                if not components[cell][0].startswith("TIE"):
                    use = design.spare_use(cell, tie_nets)
                    if use:
                        used[cell] = use
            if all(cell in used for cell in cells if not components[cell][0].startswith("TIE")):
                used.update({cell: "its group is used up" for cell in cells if cell not in used})
        for cell, use in used.items():
            print(f"used {cell} ({components[cell][0]}): {use}")
        left_area = sum(design.area(cell) for cell in spare_cells if cell not in used)
        share = left_area / cell_area if cell_area else 0.0
        report("spare_left", share >= args.share,
               f"{left_area:.1f} um2 of spares unused in {cell_area:.1f} um2, {100 * share:.2f} % "
               f"(at least {100 * args.share:.1f} %), {len(used)} of {len(spare_cells)} spare cells used")
        print(f"{'FAIL' if failures else 'PASS'}: {failures} failed, {len(groups)} spare groups, "
              f"{len(spare_cells) - len(used)} spare cells unused")
        return 1 if failures else 0

    # kinds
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
    # Repair on the global routes rebuilds and renames the pop's nets, so the pop is found from
    # the registers at its ends, whose names survive. Its cells are the first on the paths from
    # the fill table's entry states to the request queue that take another signal, where the
    # full condition meets the lookup.
    if args.pop_sources:
        pop_cells, problem = pop_logic(design, args.pop_sources, args.pop_sinks)
        if problem:
            report("pop_reach", False, problem)
        else:
            target = centroid([design.center(cell) for cell in pop_cells])
            group = min(centers, key=lambda g: distance(centers[g], target))
            gap = distance(centers[group], target)
            report("pop_reach", gap <= args.pop_reach,
                   f"group {group} at {gap:.1f} um from the pop logic ({', '.join(pop_cells)} at "
                   f"{target[0]:.1f} {target[1]:.1f}), at most {args.pop_reach:g} um")

    # spare flop clocks
    # A spare flop must hang on an ungated leaf of its region's clock, the clock of the nearest
    # functional flop, gated or not. Synchronizer stages take no change and set no region. Flops up to the margin farther count as nearest too, because
    # ring and core flops stand side by side and legalization moves them after the spare flop
    # has taken its clock.
    spare_flops = sorted(cell for cell in spare_cells if components[cell][0] in flops)
    flop_centers = [(flop, design.center(flop)) for flop in level_flops if not SYNCHRONIZER_STAGE.search(unescape(flop))]
    region_clocks = {}
    clock_problems = []
    spare_clocks = defaultdict(int)
    for flop in spare_flops:
        port, problem = design.clock_port(flop, through_gates=False)
        if problem is None and port not in clocks:
            problem = f"clock from port {port}, not {' or '.join(clocks)}"
        if problem is None and flop_centers:
            center = design.center(flop)
            gaps = sorted((distance(center, place), name) for name, place in flop_centers)
            near = [(gap, name) for gap, name in gaps if gap <= gaps[0][0] + args.clock_margin]
            for _, name in near:
                if name not in region_clocks:
                    region_clocks[name] = design.clock_port(name, through_gates=True)
            if all(region_clocks[name][0] != port for _, name in near):
                gap, nearest = near[0]
                region_port, region_problem = region_clocks[nearest]
                if region_problem:
                    problem = f"the nearest flop {nearest} ({gap:.1f} um) has no clock port: {region_problem}"
                else:
                    problem = f"clock from port {port}, but the nearest flop {nearest} ({gap:.1f} um) is on {region_port}"
        if problem:
            clock_problems.append(f"{flop}: {problem}")
        else:
            spare_clocks[port] += 1
    for problem in clock_problems:
        report("spare_clock", False, problem)
    if not spare_flops:
        report("spare_clock", False, "no spare flip-flop")
    elif not flop_centers:
        report("spare_clock", False, "no functional flop gives the clock of a region")
    elif not clock_problems:
        counts = ", ".join(f"{count} on {port}" for port, count in sorted(spare_clocks.items()))
        report("spare_clock", True, f"{len(spare_flops)} spare flops on ungated nets of their region's clock ({counts})")

    # scan chains, followed from every scan input port through repeaters and partitions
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
            elif masters[components[inst][0]]["class"].startswith("BLOCK") and depth < 16:
                # a partition's chain k runs from its scan_in[k] to its scan_out[k]
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                output = design.pin_net.get((inst, f"scan_out[{match.group(1)}]")) if match else None
                if output:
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
