#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares

# targets of the specification, per level
TARGETS = {
    "tex_bank": {
        "utilization": 0.54,
        "top_layer": "M6",
        "grid_layers": {"M1", "M2", "M5", "M6"},
        "supply_pin_layer": "M6",
    },
    "tex_coalescer": {
        "utilization": 0.50,
        "top_layer": "M6",
        "grid_layers": {"M1", "M2", "M5", "M6"},
        "supply_pin_layer": "M6",
    },
    "tex_cache": {
        "utilization": None,
        "top_layer": "M7",
        "grid_layers": {"M1", "M2", "M5", "M6", "M7"},
        "supply_pin_layer": "M7",
    },
}
UTILIZATION_TOLERANCE = 0.02
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}, "south": {"M5"}}
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
LEAST_PIN_SIDE_HALO = 2.0
LEAST_HALO = 0.5
LEAST_CHANNEL_ROWS = 2.0
MAX_PLAIN_CHANNEL = 12.0
SRAM_PATTERN = re.compile(r"^fakeram")
DEFAULT_SRAM_MASTER = "fakeram7_64x256"
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
FLOP_PATTERN = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ASYNC)")
SCAN_FLOP_PATTERN = re.compile(r"^SDFH")
SYNCHRONIZER_PATTERN = re.compile(r"(^|\.)stage[12]_q(\$|\\?\[)")
TAP_PATTERN = re.compile(r"^TAPCELL")
TIE_PATTERN = re.compile(r"^TIE(LO|HI)")
CLOCK_GATE_PATTERN = re.compile(r"^ICG")
SPARE_PATTERN = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
SPARE_ROLES = {"nand2": "NAND2", "nor2": "NOR2", "inv0": "INV", "inv1": "INV", "aoi22": "AOI22",
               "oai22": "OAI22", "xor2": "XOR2", "buf": "BUF", "flop": "SDFH"}


class Failures:
    def __init__(self):
        self.count = 0

    def report(self, rule, problems, summary):
        if problems:
            self.count += 1
            print(f"FAIL {rule}: {len(problems)} problem(s)")
            for problem in problems[:12]:
                print(f"    {problem}")
            if len(problems) > 12:
                print(f"    and {len(problems) - 12} more")
        else:
            print(f"PASS {rule}: {summary}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def tcl_list(text):
    return re.findall(r"[^\s{}]+", text)


def tcl_dict(text):
    result = {}
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    for key, value in re.findall(r"([^\s{}]+)\s+\{([^}]*)\}", text):
        result[key] = value.split()
    return result


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
            class_match = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if class_match:
                macro["class"] = class_match.group(1).strip()
            size_match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size_match:
                macro["size"] = (float(size_match.group(1)), float(size_match.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                pin_body = pin.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = []
                layer = None
                for item in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin_body):
                    if item.group(1):
                        layer = item.group(1)
                    else:
                        values = [float(v) for v in item.group(2).split()]
                        rects.append((layer, values))
                macro["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = macro
    return macros


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "regions": {},
              "special_wires": set(), "special_vias": set(), "signal_wire_layers": set(), "tracks": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        width = count_x * (step_x or SITE_WIDTH * units) / units
        height = count_y * (step_y or ROW_HEIGHT * units) / units if count_y > 1 else ROW_HEIGHT
        design["rows"].append((x / units, y / units, x / units + width, y / units + height))

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), (int(start) / units, int(step) / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for item in statements(section.group(1)) if section else []:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "status": "UNPLACED", "origin": None, "orient": "N"}
        if place:
            component["status"] = place.group(1)
            component["origin"] = (int(place.group(2)) / units, int(place.group(3)) / units)
            component["orient"] = place.group(4)
        design["components"][name] = component

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for item in statements(section.group(1)) if section else []:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            shapes.append((layer, [int(v) / units for v in (x1, y1, x2, y2)]))
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "origin": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "shapes": shapes,
        }

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for item in statements(section.group(1)) if section else []:
        kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", item)
        if not kind:
            continue
        for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            layer = kind.group(1).split()[1] if kind.group(1).startswith("LAYER") else "PLACEMENT"
            design["blockages"].append((layer, [int(v) / units for v in (x1, y1, x2, y2)]))

    section = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    for item in statements(section.group(1)) if section else []:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            design["regions"][match.group(1)] = [[int(v) / units for v in box] for box in boxes]

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for item in statements(section.group(1)) if section else []:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = terminals
        design["signal_wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)", section.group(1)):
            if int(width) > 0 and shape != "DRCFILL":
                design["special_wires"].add(layer)
        design["special_vias"].update(re.findall(r"\bVIA(\d)(\d)", section.group(1)))
    return design


def transform(point, origin, orient, size):
    px, py = point
    x, y = origin
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    return None


def bbox(component, macros):
    master = macros.get(component["master"])
    if master is None or component["origin"] is None:
        return None
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b, eps=1e-6):
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def inside(inner, outer, eps=1e-6):
    return (inner[0] >= outer[0] - eps and inner[1] >= outer[1] - eps
            and inner[2] <= outer[2] + eps and inner[3] <= outer[3] + eps)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def center(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def point_in_polygon(x, y, polygon):
    result = False
    count = len(polygon)
    for index in range(count):
        x1, y1 = polygon[index]
        x2, y2 = polygon[(index + 1) % count]
        if (y1 > y) != (y2 > y):
            crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < crossing:
                result = not result
    return result


def polygon_area(polygon):
    total = 0.0
    for index in range(len(polygon)):
        x1, y1 = polygon[index]
        x2, y2 = polygon[(index + 1) % len(polygon)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def pin_box(pin):
    if not pin["shapes"] or pin["origin"] is None:
        return None
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    x, y = pin["origin"]
    return layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def pin_edge(box, die_box, eps=0.01):
    if abs(box[0] - die_box[0]) < eps:
        return "west"
    if abs(box[2] - die_box[2]) < eps:
        return "east"
    if abs(box[1] - die_box[1]) < eps:
        return "south"
    if abs(box[3] - die_box[3]) < eps:
        return "north"
    return "inside"


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, terminals in design["nets"].items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT"
        master = self.macros.get(self.design["components"][inst]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def trace_back(self, inst, pin, through):
        path = []
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None, path
            driver = self.driver(net)
            if driver is None:
                return None, path
            if driver[0] == "PIN":
                return driver[1], path
            master = self.master(driver[0])
            path.append(master)
            next_pin = None
            for candidate in through:
                if (driver[0], candidate) in self.net_of:
                    next_pin = candidate
                    break
            if next_pin is None:
                return None, path
            net = self.net_of[(driver[0], next_pin)]
        return None, path


def downstream(netlist, net, depth=16):
    """terminals on the net and on nets behind the buffers and inverters that it drives"""
    found = []
    frontier = [net]
    for _ in range(depth + 1):
        following = []
        for current in frontier:
            for inst, pin in netlist.design["nets"].get(current, []):
                found.append((inst, pin))
                if inst != "PIN" and pin == "A" and re.match(r"^(BUF|HB|INV|CKINV|CKBUF)", netlist.master(inst)):
                    following.append(netlist.net_of.get((inst, "Y")))
        frontier = [n for n in following if n is not None]
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top-settings", default="flow/settings/tex_cache.tcl")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened partition")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE",
                        help="a partition's chain lengths, one 'chain flops' line each, as its placement wrote them")
    parser.add_argument("--pop-sources", help="name prefix of the registers that make the bank's stall term, from "
                        "which the pop logic is found where its stall net is gone")
    parser.add_argument("--pop-sinks", default="u_request_queue.", help="name prefix of the registers that take the pop")
    args = parser.parse_args()

    block_chains = {}
    for entry in args.block_chains:
        master, _, path = entry.partition("=")
        with open(path) as handle:
            block_chains[master] = dict(line.split() for line in handle if line.strip())
        block_chains[master] = {key: int(value) for key, value in block_chains[master].items()}

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL setup: FLOW_HOME is not set")
        return 1
    for path in [args.def_file, args.settings, args.top_settings]:
        if not os.path.isfile(path):
            print(f"FAIL setup: {path} is missing")
            return 1

    targets = TARGETS[args.level]
    settings = read_settings(args.settings)
    top_settings = read_settings(args.top_settings)
    design = read_def(args.def_file)

    # the banks' memory as the level's settings name it, and any other memory that the layout
    # holds, so that a wrong one fails its rule rather than the setup
    sram_master = settings.get("sram_master", DEFAULT_SRAM_MASTER)
    sram_masters = {sram_master} | {c["master"] for c in design["components"].values() if SRAM_PATTERN.match(c["master"])}
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.join(lef_dir, f"{name}.lef") for name in sorted(sram_masters)] \
        + args.lef
    for path in lefs:
        if not os.path.isfile(path):
            print(f"FAIL setup: {path} is missing")
            return 1
    macros = read_lefs(lefs)
    netlist = Netlist(design, macros)
    failures = Failures()

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if unknown:
        print(f"FAIL setup: masters without a LEF: {' '.join(unknown[:8])}")
        return 1

    die = design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    die_box = (min(xs), min(ys), max(xs), max(ys))
    rows = design["rows"]

    placed = {}
    for name, component in design["components"].items():
        box = bbox(component, macros)
        if box is not None:
            placed[name] = box
    srams = [n for n, c in design["components"].items() if SRAM_PATTERN.match(c["master"])]

    # the core is known by its rows and the SRAMs that stand in it, since a memory as tall as
    # the core (C0) cuts every row short of the edge it stands against
    core_parts = rows + [placed[n] for n in srams if n in placed]
    core_box = (min(r[0] for r in core_parts), min(r[1] for r in core_parts), max(r[2] for r in core_parts),
                max(r[3] for r in core_parts)) if rows else die_box
    blocks = [n for n, c in design["components"].items() if macros[c["master"]]["class"].startswith("BLOCK")]
    cells = [n for n in placed if n not in blocks]

    # placement status
    problems = [f"{name} is not placed" for name, c in design["components"].items() if c["origin"] is None]
    failures.report("placed", problems, f"{len(design['components'])} instances placed")

    # utilization
    problems = []
    target = targets["utilization"]
    if target is not None:
        setting = float(settings.get("target_utilization", "nan"))
        if abs(setting - target) > 1e-9:
            problems.append(f"the flow aims at {setting}, the specification's target is {target}")
        used = sum(area(placed[n]) for n in placed)
        utilization = used / area(core_box)
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            problems.append(f"{utilization:.3f} of the core, target {target:.2f} +- {UTILIZATION_TOLERANCE}")
        failures.report("utilization", problems,
                        f"{utilization:.3f} of the core {core_box[2] - core_box[0]:.2f} x {core_box[3] - core_box[1]:.2f} um")

    # outline
    problems = []
    if args.level == "tex_cache":
        side = float(top_settings["die_side"])
        notch = (side / 2, 0.3 * side, side, side)
        expected = {(0.0, 0.0), (side, 0.0), (side, 0.3 * side), (side / 2, 0.3 * side), (side / 2, side), (0.0, side)}
        found = {(round(x, 3), round(y, 3)) for x, y in die}
        if len(die) != 6 or any(min(abs(x - ex) + abs(y - ey) for ex, ey in expected) > 0.01 for x, y in found):
            problems.append(f"die {die} is not the L of side {side} with its notch at the north-east")
        for name, box in placed.items():
            if overlaps(box, notch) or not inside(box, die_box):
                problems.append(f"{name} at {box} leaves the L")
        for row in rows:
            if overlaps(row, notch):
                problems.append(f"a row at {row} lies in the notch")
                break
        metal_layers = [f"M{n}" for n in range(1, 10)]
        for layer in metal_layers + ["PLACEMENT"]:
            covered = sum(area(b) for l, b in design["blockages"] if l == layer and inside(b, notch))
            if covered < area(notch) * 0.999:
                problems.append(f"the notch is not blocked on {layer}")
        # every partition stands R0 but u_bank0, which is mirrored unless the stepping's settings
        # name its orientation
        bank0_orientation = top_settings.get("bank0_orientation", "MX")
        for name in blocks:
            component = design["components"][name]
            if component["orient"] not in ("N", "FS", "S", "FN"):
                problems.append(f"{name} is turned ({component['orient']})")
                continue
            wanted = bank0_orientation if name == "u_bank0" else "R0"
            if component["orient"] != ORIENTATIONS.get(wanted):
                problems.append(f"{name} stands {component['orient']}, the floorplan places it {wanted}")
        summary = f"L of side {side} um, {len(placed)} instances inside it"

        # A box without the response opening (C0) keeps the crossbar region below the coalescer
        # at its stepping's area, and its west column bounds the side.
        if "crossbar_area" in top_settings:
            if "u_bank2" in placed and "u_coalescer" in placed:
                width, height = placed["u_bank2"][0], placed["u_coalescer"][1]
                least_area = float(top_settings["crossbar_area"])
                if width * height < least_area - 1e-6:
                    problems.append(f"the crossbar region takes {width:.2f} x {height:.2f} um, "
                                    f"under the {least_area:g} um2 of the settings")
                l2_height = side - placed["u_coalescer"][3]
                least_l2 = float(top_settings.get("least_l2_region", "0"))
                if l2_height < least_l2 - 1e-6:
                    problems.append(f"the L2 region above u_coalescer is {l2_height:.2f} um high, "
                                    f"under the {least_l2:g} um of the settings")
                summary += f", crossbar region {width:.2f} x {height:.2f} um, {l2_height:.2f} um above the coalescer"
            else:
                problems.append("no u_bank2 or u_coalescer to bound the crossbar region")
    else:
        height = die_box[3] - die_box[1]
        limit = 0.3 * float(top_settings["die_side"]) - 6.0
        if args.level == "tex_bank" and height > limit + 1e-6:
            problems.append(f"bank height {height:.2f} um is over 0.3 S - 6 = {limit:.2f} um")
        for name, box in placed.items():
            if not inside(box, die_box):
                problems.append(f"{name} at {box} leaves the die")
        summary = f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um"
    failures.report("outline", problems, summary)

    # sram keep-outs and orientation
    halo = float(settings.get("sram_halo", "0"))
    pin_halo = float(settings.get("sram_halo_pin_side", "0"))
    keepout_problems = []
    orientation_problems = []
    if srams:
        if pin_halo < LEAST_PIN_SIDE_HALO:
            keepout_problems.append(f"pin-side keep-out {pin_halo} um is under {LEAST_PIN_SIDE_HALO} um")
        if halo < LEAST_HALO:
            keepout_problems.append(f"keep-out {halo} um is under {LEAST_HALO} um")
    sram_boxes = {name: placed[name] for name in srams if name in placed}
    for name, box in sram_boxes.items():
        component = design["components"][name]
        master = macros[component["master"]]
        orient = component["orient"]
        if orient not in ("N", "S", "FN", "FS"):
            orientation_problems.append(f"{name} is turned ({orient}), so its M4 pins leave the horizontal tracks")
            continue
        signal_x = [rect[1][0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        master_edge = "west" if max(signal_x) < master["size"][0] / 2 else "east"
        flipped = orient in ("S", "FN")
        edge = master_edge if not flipped else ("east" if master_edge == "west" else "west")
        x1, y1, x2, y2 = box
        sides = {"west": halo, "east": halo, "south": halo, "north": halo}
        sides[edge] = pin_halo
        keepout = (x1 - sides["west"], y1 - sides["south"], x2 + sides["east"], y2 + sides["north"])
        intruders = [n for n in cells if overlaps(placed[n], keepout)]
        if intruders:
            keepout_problems.append(f"{len(intruders)} cells inside the keep-out of {name}, such as {intruders[0]}")
        cut_rows = [r for r in rows if overlaps(r, keepout)]
        if cut_rows:
            keepout_problems.append(f"{len(cut_rows)} rows reach into the keep-out of {name}")

        depth = pin_halo + 10.0
        if edge == "west":
            facing = (x1 - depth, y1, x1 - pin_halo, y2)
        else:
            facing = (x2 + pin_halo, y1, x2 + depth, y2)
        if not inside(facing, core_box):
            orientation_problems.append(f"{name} ({orient}) has its pins on its {edge} edge, against the core boundary")
            continue
        blocked = [n for n in sram_boxes if n != name and overlaps(sram_boxes[n], facing)]
        if blocked:
            orientation_problems.append(f"{name} ({orient}) has its pins facing {blocked[0]}")
        row_area = sum(area((max(r[0], facing[0]), max(r[1], facing[1]), min(r[2], facing[2]), min(r[3], facing[3])))
                       for r in rows if overlaps(r, facing))
        if row_area < LEAST_CHANNEL_ROWS * (y2 - y1):
            orientation_problems.append(f"{name} ({orient}) faces no rows on its {edge} edge")
        logic = [n for n in cells if overlaps(placed[n], facing) and not TAP_PATTERN.match(design["components"][n]["master"])]
        if not logic:
            orientation_problems.append(f"{name} ({orient}) faces no logic on its {edge} edge")

        layer, rect = [(rect[0], rect[1]) for pin in master["pins"].values() if pin["use"] == "SIGNAL"
                       for rect in pin["rects"]][0]
        pin_y = (rect[1] + rect[3]) / 2
        placed_y = transform((0.0, pin_y), component["origin"], orient, master["size"])[1]
        track = design["tracks"].get((layer, "Y"))
        if track is None:
            orientation_problems.append(f"no {layer} tracks in the DEF")
        else:
            offset = (placed_y - track[0]) / track[1]
            if abs(offset - round(offset)) > 0.01:
                orientation_problems.append(f"{name} pins are off the {layer} tracks by {offset - round(offset):.2f} pitch")
    if srams or args.level == "tex_bank":
        # the bank holds four memories in two columns, or one where its settings place a single one
        bank_srams = 1 if settings.get("sram_placement") == "single" else 4
        if args.level == "tex_bank" and len(srams) != bank_srams:
            orientation_problems.append(f"{len(srams)} SRAMs, the bank holds {bank_srams}")
        for name in srams:
            if design["components"][name]["master"] != sram_master:
                orientation_problems.append(f"{name} is a {design['components'][name]['master']}, "
                                            f"the settings name {sram_master}")
        failures.report("keepouts", keepout_problems,
                        f"{len(srams)} SRAMs clear by {pin_halo} um on the pin side and {halo} um elsewhere")
        failures.report("macro_orientation", orientation_problems,
                        f"every SRAM faces placed logic with its pins on the M4 tracks")

    # pins
    problems = []
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    edges = {}
    vertical = set(tcl_list(settings.get("pin_layers_vertical_edges", "")))
    horizontal = set(tcl_list(settings.get("pin_layers_horizontal_edges", "")))
    if not vertical or not horizontal or not vertical <= EDGE_LAYERS["west"] or not horizontal <= EDGE_LAYERS["north"]:
        problems.append(f"the flow puts pins on {sorted(vertical)} east and west and {sorted(horizontal)} north and south")
    for name, pin in signal_pins.items():
        shape = pin_box(pin)
        if shape is None:
            problems.append(f"{name} is not placed")
            continue
        layer, box = shape
        edge = pin_edge(box, die_box)
        if args.level == "tex_cache" and edge == "inside":
            side = float(top_settings["die_side"])
            if abs(box[2] - side) < 0.01 or abs(box[3] - side) < 0.01 or abs(box[0] - side / 2) < 0.01 \
                    or abs(box[1] - 0.3 * side) < 0.01:
                edge = "notch"
        edges[name] = (edge, box)
        if edge in EDGE_LAYERS and layer not in EDGE_LAYERS[edge]:
            problems.append(f"{name} on {layer} at the {edge} edge")
    if args.level in ("tex_bank", "tex_coalescer"):
        rules = [(r".*", {"west"})] if args.level == "tex_bank" else [
            (r"^req_", {"west"}), (r"^(issue_|rec_)", {"east", "south"}), (r".*", {"west", "east", "south"})]
    else:
        side = float(top_settings["die_side"])
        rules = [(r"^(req_|texel_)", {"west"}), (r"^l2_", {"north_west_leg"}), (r".*", {"south"})]
    for name, (edge, box) in edges.items():
        for pattern, allowed in rules:
            if re.match(pattern, name):
                if "north_west_leg" in allowed:
                    ok = edge == "north" and box[2] <= side / 2 + 1e-6
                else:
                    ok = edge in allowed
                if not ok:
                    problems.append(f"{name} on the {edge} edge, wanted {' or '.join(sorted(allowed))}")
                break
    if args.level == "tex_bank":
        response = [edges[n][1][1] for n in edges if n.startswith("resp_")]
        others = [edges[n][1][1] for n in edges if not n.startswith("resp_")]
        if response and others and max(response) > min(others):
            problems.append(f"response pins reach y {max(response):.2f}, above the lowest other pin at {min(others):.2f}")
    failures.report("pin_sides", problems, f"{len(signal_pins)} signal pins on their edges and layers")

    # routing layers
    problems = []
    top_layer = targets["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        match = re.match(r"^(M\d+)-(M\d+)$", value)
        if not match:
            problems.append(f"the flow sets {key} to '{value}'")
        elif layer_number(match.group(2)) > layer_number(top_layer) or layer_number(match.group(1)) < 1:
            problems.append(f"the flow routes {key} on {value}, the specification allows M1 to {top_layer}")
    if settings.get("top_layer") != top_layer:
        problems.append(f"the flow's top layer is {settings.get('top_layer')}, the specification's is {top_layer}")
    for name, pin in signal_pins.items():
        for layer, _ in pin["shapes"]:
            if layer_number(layer) > layer_number(top_layer):
                problems.append(f"pin {name} on {layer}")
    extra = sorted(design["special_wires"] - targets["grid_layers"])
    if extra:
        problems.append(f"the grid has wires on {' '.join(extra)}, planned on {' '.join(sorted(targets['grid_layers']))}")
    for lower, upper in design["special_vias"]:
        if int(upper) > layer_number(top_layer):
            problems.append(f"the grid has vias up to M{upper}")
            break
    supply_layers = {layer for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") for layer, _ in p["shapes"]}
    if supply_layers != {targets["supply_pin_layer"]}:
        problems.append(f"supply pins on {' '.join(sorted(supply_layers)) or 'no layer'}, wanted {targets['supply_pin_layer']}")
    high = sorted(l for l in design["signal_wire_layers"] if layer_number(l) > layer_number(top_layer))
    if high:
        problems.append(f"signal wires on {' '.join(high)}")
    failures.report("routing_layers", problems,
                    f"signals {settings.get('signal_layers')}, grid {' '.join(sorted(design['special_wires']))}, supply pins on {targets['supply_pin_layer']}")

    # scan chains
    problems = []
    chains = tcl_dict(settings.get("scan_chains", ""))
    scan_flops = {n for n, c in design["components"].items() if SCAN_FLOP_PATTERN.match(c["master"])}
    for name, component in design["components"].items():
        if FLOP_PATTERN.match(component["master"]) and name not in scan_flops and not SYNCHRONIZER_PATTERN.search(name):
            problems.append(f"{name} ({component['master']}) is not a scan flop")
        if name in scan_flops and SYNCHRONIZER_PATTERN.search(name):
            problems.append(f"synchronizer flop {name} is scanned")
    stitched = set()
    lengths = []
    domain_lengths = {}
    for clock, indices in chains.items():
        for index in indices:
            start = f"scan_in[{index}]"
            end = f"scan_out[{index}]"
            net = netlist.net_of.get(("PIN", start))
            chain = []
            block_flops = 0
            closed = False
            for _ in range(len(scan_flops) + 8):
                if net is None:
                    break
                terminals = downstream(netlist, net)
                if ("PIN", end) in terminals:
                    closed = True
                    break
                # the port may take the chain through an AND with the scan enable
                for gate, pin in terminals:
                    if gate == "PIN" or pin != "A" or not netlist.master(gate).startswith("AND2"):
                        continue
                    enable, _ = netlist.trace_back(gate, "B", ("A",))
                    output = netlist.net_of.get((gate, "Y"))
                    if enable == "scan_en" and output is not None and ("PIN", end) in downstream(netlist, output):
                        closed = True
                if closed:
                    break
                # a partition's chain k runs from its scan_in[k] to its scan_out[k]
                entries = [(inst, pin) for inst, pin in terminals
                           if inst != "PIN" and netlist.master(inst) in block_chains and pin.startswith("scan_in[")]
                if entries:
                    inst, pin = entries[0]
                    block_index = pin[len("scan_in["):-1]
                    block_lengths = block_chains[netlist.master(inst)]
                    if len(entries) > 1 or block_index not in block_lengths:
                        problems.append(f"chain {index} enters {inst}/{pin}, which has no single chain of known length")
                        break
                    block_flops += block_lengths[block_index]
                    net = netlist.net_of.get((inst, f"scan_out[{block_index}]"))
                    continue
                loads = [inst for inst, pin in terminals if pin == "SI" and inst in scan_flops]
                if len(loads) > 1:
                    problems.append(f"chain {index} forks at net {net}")
                    break
                if not loads:
                    break
                flop = loads[0]
                if flop in stitched:
                    problems.append(f"chain {index} meets {flop} a second time")
                    break
                chain.append(flop)
                stitched.add(flop)
                net = netlist.net_of.get((flop, "QN"))
            if not closed:
                problems.append(f"chain {index} from {start} does not reach {end} ({len(chain)} flops traced)")
            roots = set()
            for flop in chain:
                root, _ = netlist.trace_back(flop, "CLK", ("CLK", "A"))
                roots.add(root)
            if roots and roots != {clock}:
                problems.append(f"chain {index} runs on {' '.join(sorted(str(r) for r in roots))}, planned on {clock}")
            lengths.append(len(chain) + block_flops)
            domain_lengths.setdefault(clock, []).append(len(chain) + block_flops)
    if not chains:
        problems.append("the flow plans no scan chains")
    missing = scan_flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    enables = set()
    for flop in sorted(scan_flops):
        root, _ = netlist.trace_back(flop, "SE", ("A",))
        enables.add(root)
        if root != "scan_en":
            problems.append(f"{flop} SE comes from {root}, not scan_en")
            break
    # the longest chain sets the shift time, so it may exceed an even split by 2% at most
    for clock, counts in domain_lengths.items():
        even = -(-sum(counts) // len(counts))
        if max(counts) - even > max(2, 0.02 * even):
            problems.append(f"chains on {clock} hold {min(counts)} to {max(counts)} flops, "
                            f"the longest over the even split of {even}")
    failures.report("scan_chains", problems,
                    f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops"
                    f"{' with the partitions' if block_chains else ''}, "
                    f"{len(stitched)} scan flops of this level, enables from scan_en")

    # spares
    problems = []
    groups = {}
    for name in design["components"]:
        match = SPARE_PATTERN.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    spare_names = {name for group in groups.values() for name in group.values()}
    spare_area = sum(area(placed[n]) for n in spare_names)
    logic_area = sum(area(placed[n]) for n in cells if n not in spare_names
                     and not TAP_PATTERN.match(design["components"][n]["master"]))
    share = float(settings.get("spare_share", "0"))
    reach = float(settings.get("spare_reach", "0"))
    if share < 0.03 or reach > 25.0:
        problems.append(f"the flow plans {share} of the area within {reach} um, the specification wants 0.03 within 25 um")
    if logic_area and spare_area < 0.03 * logic_area:
        problems.append(f"spares take {spare_area / logic_area:.4f} of the cell area")
    centers = []
    for number, group in sorted(groups.items()):
        for role, kind in SPARE_ROLES.items():
            if role not in group or not netlist.master(group[role]).startswith(kind):
                problems.append(f"spare group {number} lacks its {role}")
        for name in group.values():
            if TIE_PATTERN.match(netlist.master(name)):
                continue
            for pin, info in macros[netlist.master(name)]["pins"].items():
                if info["direction"] != "INPUT" or info["use"] != "SIGNAL" or pin in ("CLK", "SE", "SI"):
                    continue
                driver = netlist.driver(netlist.net_of.get((name, pin), ""))
                if driver is None or driver[0] == "PIN" or not TIE_PATTERN.match(netlist.master(driver[0])):
                    problems.append(f"{name}/{pin} is not tied")
        if "flop" in group:
            root, path = netlist.trace_back(group["flop"], "CLK", ("CLK", "A"))
            if root is None or any(CLOCK_GATE_PATTERN.match(m) for m in path):
                problems.append(f"{group['flop']} is not on an ungated leaf of a clock port")
        boxes = [placed[n] for n in group.values() if n in placed]
        if boxes:
            centers.append((sum(center(b)[0] for b in boxes) / len(boxes), sum(center(b)[1] for b in boxes) / len(boxes)))
    uncovered = []
    for name in cells:
        master = design["components"][name]["master"]
        if FLOP_PATTERN.match(master) and name not in spare_names:
            x, y = center(placed[name])
            if not centers or min(abs(x - cx) + abs(y - cy) for cx, cy in centers) > 25.0:
                uncovered.append(name)
    if uncovered:
        problems.append(f"{len(uncovered)} flops farther than 25 um from a spare group, such as {uncovered[0]}")
    anchor_net = settings.get("spare_anchor_net")
    anchor_note = ""
    if args.level == "tex_bank":
        loads = []
        found_by = ""
        if anchor_net is not None and anchor_net in design["nets"]:
            loads = [center(placed[i]) for i, p in design["nets"][anchor_net]
                     if i != "PIN" and netlist.direction(i, p) == "INPUT"]
            if not loads:
                problems.append(f"the tag loop's stall net '{anchor_net}' drives no cell")
        elif args.pop_sources:
            # Repair may rebuild the stall net under another name (C0's placement did), so the
            # pop logic is then found from the registers at its ends, as the spare check finds it.
            spare_design, problem = check_spares.load_design(args.def_file, args.lef)
            if problem is None:
                pop_cells, problem = check_spares.pop_logic(spare_design, args.pop_sources, args.pop_sinks)
            if problem:
                problems.append(f"the tag loop's stall net '{anchor_net}' is not in the design, and {problem}")
            else:
                loads = [center(placed[cell]) for cell in pop_cells]
                found_by = " (found from its registers)"
        else:
            problems.append(f"the tag loop's stall net '{anchor_net}' is not in the design")
        if loads:
            ax = sum(x for x, _ in loads) / len(loads)
            ay = sum(y for _, y in loads) / len(loads)
            nearest = min(abs(ax - cx) + abs(ay - cy) for cx, cy in centers) if centers else 1e9
            if nearest > 10.0:
                problems.append(f"the nearest spare group is {nearest:.1f} um from the pop logic at ({ax:.1f}, {ay:.1f})")
            anchor_note = f", one {nearest:.1f} um from the pop logic{found_by}"
    failures.report("spares", problems,
                    f"{len(groups)} groups, {100 * spare_area / max(logic_area, 1e-9):.2f} % of the cell area, "
                    f"every flop within 25 um{anchor_note}")

    # channels between partitions at the top
    if args.level == "tex_cache":
        problems = []
        regions = [box for boxes in design["regions"].values() for box in boxes]
        partitions = [n for n in blocks if not SRAM_PATTERN.match(design["components"][n]["master"])]
        for index, first in enumerate(partitions):
            for second in partitions[index + 1:]:
                a, b = placed[first], placed[second]
                if min(a[3], b[3]) - max(a[1], b[1]) > 0:
                    gap = max(a[0], b[0]) - min(a[2], b[2])
                    channel = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                elif min(a[2], b[2]) - max(a[0], b[0]) > 0:
                    gap = max(a[1], b[1]) - min(a[3], b[3])
                    channel = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                else:
                    continue
                between = [n for n in partitions if n not in (first, second) and overlaps(placed[n], channel)]
                if between or gap <= MAX_PLAIN_CHANNEL + 1e-6:
                    continue
                if not any(inside(channel, region) for region in regions):
                    problems.append(f"{gap:.2f} um between {first} and {second} is neither a plain channel nor a top region")
        failures.report("channels", problems, f"channels between {len(partitions)} partitions at most {MAX_PLAIN_CHANNEL} um")

    if failures.count:
        print(f"check_floorplan {args.level}: {failures.count} rule(s) failed")
        return 1
    print(f"check_floorplan {args.level}: all rules hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
