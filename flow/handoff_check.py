#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import re
import sys
from pathlib import Path

from handoff_constraints import mode_constraints

GDS_HEADER = b"\x00\x06\x00\x02"
COMMIT = re.compile(r"^[0-9a-f]{40}(-dirty)?$")


def read_lef(path, level):
    pins = {}
    macro = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != level:
            continue
        elif words[0] == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL"}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] in pins:
                pin = None
            elif words[1] == macro:
                macro = None
    return pins


def read_netlist(path, level):
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        return None
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_liberty(path, level):
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
    attribute = re.compile(r"^\s*(\w+)\s*:\s*([^;]+);")
    stack = []
    cell = {"pins": {}, "pg_pins": set(), "body": []}
    found = False
    operating = {}
    current_pin = None
    for line in path.read_text().splitlines():
        opened = group.match(line)
        inside = any(kind == "cell" and name == level for kind, name in stack)
        if inside:
            cell["body"].append(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "cell" and name == level:
                found = True
                cell["body"].append(line)
            elif inside and kind == "pin":
                current_pin = name
                cell["pins"][name] = None
            elif inside and kind == "pg_pin":
                cell["pg_pins"].add(name)
            continue
        if line.strip() == "}":
            if stack:
                kind, name = stack.pop()
                if kind == "pin":
                    current_pin = None
            continue
        match = attribute.match(line)
        if not match:
            continue
        key, value = match.group(1), match.group(2).strip().strip('"')
        if len(stack) == 1 and key in ("nom_process", "nom_voltage", "nom_temperature"):
            operating[key] = value
        elif inside and current_pin is not None and stack[-1] == ("pin", current_pin) and key == "direction":
            cell["pins"][current_pin] = value
    if not found:
        return None, operating
    cell["tree"] = clock_tree_delays("\n".join(cell["body"]))
    return cell, operating


def clock_tree_delays(body):
    delays = {}
    for pin, chunk in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', body, re.S):
        match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"", chunk)
        if match:
            delays[pin] = float(match.group(1).split(",")[0])
    return delays


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration of this stepping")
    args = parser.parse_args()
    folder = Path(args.folder)
    level = args.level
    failures = 0

    def report(rule, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")

    libraries = {corner: folder / f"{level}_{corner}.lib" for corner in args.corners}
    constraints = {mode: folder / f"{level}.{mode}.sdc" for mode in args.modes}
    gds, lef, netlist, spef = (folder / f"{level}.{suffix}" for suffix in ("gds", "lef", "v", "spef"))
    manifest = folder / "manifest.txt"
    expected = [gds, lef, netlist, spef, *libraries.values(), *constraints.values(), manifest]

    # every view present
    missing = [path.name for path in expected if not path.is_file() or path.stat().st_size == 0]
    report("files", not missing, f"missing or empty: {', '.join(missing)}" if missing else f"{len(expected)} files, none empty")
    present = lambda path: path.is_file() and path.stat().st_size > 0

    # formats
    if present(gds):
        with gds.open("rb") as handle:
            report("gds", handle.read(4) == GDS_HEADER, "GDSII header record")
    else:
        report("gds", False, "no GDS to read")
    if present(spef):
        with spef.open() as handle:
            first = handle.readline().strip()
        report("spef", first.startswith("*SPEF"), f"first line {first[:40]!r}")
    else:
        report("spef", False, "no SPEF to read")
    for mode, path in constraints.items():
        if not present(path):
            report("sdc", False, f"no {mode} constraints to read")
            continue
        text = path.read_text()
        has_design = re.search(rf"^current_design\s+{re.escape(level)}\s*$", text, re.M) is not None
        clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", text, re.M)
        sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
        report("sdc", has_design and clocks and not sourced,
               f"{path.name}: design {level if has_design else 'not named'}, clocks {', '.join(clocks) or 'none'}"
               + (f", sources {', '.join(sourced)}" if sourced else ""))

    # pins of the abstract against the netlist
    lef_pins = read_lef(lef, level) if present(lef) else None
    ports = read_netlist(netlist, level) if present(netlist) else None
    if lef_pins is None or not lef_pins:
        report("lef_netlist", False, f"no pins of {level} in the LEF")
    elif ports is None:
        report("lef_netlist", False, f"no module {level} in the netlist")
    else:
        signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        only_lef = sorted(set(signals) - set(ports))
        only_netlist = sorted(set(ports) - set(signals))
        turned = sorted(name for name in set(signals) & set(ports) if signals[name] != ports[name])
        report("lef_netlist", not (only_lef or only_netlist or turned),
               f"{len(signals)} signal pins; only in the LEF {only_lef[:5]}, only in the netlist {only_netlist[:5]}, "
               f"direction differs {turned[:5]}")

    # every timing view has the cell with every pin
    cells = {}
    conditions = {}
    for corner, path in libraries.items():
        if not present(path):
            report("liberty_pins", False, f"no {corner} view to read")
            continue
        cell, conditions[corner] = read_liberty(path, level)
        if cell is None:
            report("liberty_pins", False, f"{path.name} has no cell {level}")
            continue
        cells[corner] = cell
        if lef_pins is None or ports is None:
            report("liberty_pins", False, f"{path.name}: no LEF or netlist to compare with")
            continue
        wanted = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        wanted.update(ports)
        supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        absent = sorted(set(wanted) - set(cell["pins"]))
        turned = sorted(name for name in set(wanted) & set(cell["pins"]) if cell["pins"][name] != wanted[name])
        no_supply = sorted(supplies - cell["pg_pins"])
        report("liberty_pins", not (absent or turned or no_supply),
               f"{path.name}: {len(cell['pins'])} pins, {len(cell['pg_pins'])} supply pins; missing {absent[:5]}, "
               f"direction differs {turned[:5]}, supply missing {no_supply}")

    # the corners differ, and the clock tree is slowest at the first
    if len(cells) == len(args.corners):
        for first, second in itertools.combinations(args.corners, 2):
            same_body = cells[first]["body"][1:] == cells[second]["body"][1:]
            same_conditions = conditions[first] == conditions[second]
            report("corners", not same_body and not same_conditions,
                   f"{first} against {second}: tables {'equal' if same_body else 'differ'}, "
                   f"conditions {conditions[first]} and {conditions[second]}")
        clocks = sorted(set.intersection(*(set(cells[corner]["tree"]) for corner in args.corners)))
        if not clocks:
            report("clock_tree", False, "no clock pin has a clock tree delay in every view")
        for clock in clocks:
            delays = [cells[corner]["tree"][clock] for corner in args.corners]
            ordered = all(earlier > later for earlier, later in zip(delays, delays[1:]))
            report("clock_tree", ordered, f"{clock} latest insertion delay "
                   + ", ".join(f"{corner} {delay:.1f}" for corner, delay in zip(args.corners, delays)))
    else:
        report("corners", False, f"{len(cells)} of {len(args.corners)} timing views readable")

    # the manifest covers the folder
    if present(manifest):
        lines = manifest.read_text().splitlines()
        commit = next((line.split()[1] for line in lines if line.startswith("commit ")), "")
        report("manifest", COMMIT.match(commit) is not None, f"commit {commit or 'not given'}")
        listed = {}
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[1].isdigit():
                listed[words[0]] = (int(words[1]), words[2])
        on_disk = sorted(path.name for path in folder.iterdir() if path.is_file() and path != manifest)
        unlisted = sorted(set(on_disk) - set(listed))
        vanished = sorted(set(listed) - set(on_disk))
        changed = sorted(name for name in set(on_disk) & set(listed)
                         if listed[name] != ((folder / name).stat().st_size, sha256(folder / name)))
        report("manifest", not (unlisted or vanished or changed),
               f"{len(listed)} files listed; unlisted {unlisted}, gone {vanished}, size or SHA-256 differs {changed}")
    else:
        report("manifest", False, "no manifest to read")

    # every constraint and timing view is written from the constraints that the level's sign-off
    # configuration names for its mode; the timing views serve both modes and come from func
    written = {}
    if present(manifest):
        for line in manifest.read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "constraints":
                written[words[1]] = words[2]
    try:
        wanted = {mode: mode_constraints(args.config, mode) for mode in args.modes}
    except (OSError, ValueError) as error:
        report("constraints", False, str(error))
        wanted = None
    if wanted is not None:
        if "func" not in wanted:
            report("constraints", False, "no func mode to write the timing views from")
        views = {path.name: mode for mode, path in constraints.items()}
        views.update({path.name: "func" for path in libraries.values()})
        for view, mode in sorted(views.items()):
            if mode not in wanted:
                continue
            source = written.get(view)
            report("constraints", source == wanted[mode],
                   f"{view} written from {source or 'no recorded constraints'}, {args.config} signs off {mode} "
                   f"with {wanted[mode]}")

    print(f"{'FAIL' if failures else 'PASS'}: {failures} failed, hand-off of {level} in {folder}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
