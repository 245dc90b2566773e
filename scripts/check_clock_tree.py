#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A built tree drives a few tens of sinks from each net. Before the tree is built the port or
# a clock gate drives hundreds of registers directly.
LEAF_LIMIT = 64
TARGET_CLOCK = "core_clk"


def numeric_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+([-+0-9.eE]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_report(path):
    networks = {}
    registers = {}
    problems = []
    complete = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] in ("parasitics", "virtual"):
            continue
        try:
            if words[0] == "network":
                fields = dict(zip(words[2::2], words[3::2]))
                networks[words[1]] = {"port": fields["port"], "repeaters": int(fields["repeaters"]),
                                      "gates": int(fields["gates"]), "widest": int(fields["widest"]),
                                      "widest_net": fields["net"]}
            elif words[0] == "register":
                # midway between the early and the late arrival, as the flow's own reports count it
                early, late = float(words[3]), float(words[4])
                registers.setdefault(words[1], []).append((words[2], (early + late) / 2.0))
            elif words[0] in ("untimed", "error"):
                problems.append(" ".join(words))
            elif words[0] == "end":
                complete = True
            else:
                problems.append(f"unread line in {path}: {line}")
        except (KeyError, IndexError, ValueError):
            problems.append(f"unread line in {path}: {line}")
    if not complete:
        problems.append(f"{path} ends before its end mark")
    return networks, registers, problems


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of a level's clock trees.")
    parser.add_argument("--report", required=True, help="register clock arrivals written by clock_tree.tcl")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="allowed distance of the insertion delay from its target, in percent of the target")
    options = parser.parse_args()

    if not Path(options.report).is_file():
        print(f"FAIL clock_tree: no report {options.report}")
        return 1
    try:
        settings = numeric_settings(options.settings)
        networks, registers, problems = read_report(options.report)
    except OSError as error:
        print(f"FAIL clock_tree: {error}")
        return 1
    if problems:
        for problem in problems[:10]:
            print(f"FAIL clock_tree: {problem}")
        return 1
    if not networks:
        print(f"FAIL clock_tree: {options.report} lists no clock")
        return 1

    unbuilt = []
    for clock, network in sorted(networks.items()):
        if network["repeaters"] == 0 or network["widest"] > LEAF_LIMIT:
            unbuilt.append(f"{clock}: {network['repeaters']} repeaters, net {network['widest_net']} drives "
                           f"{network['widest']} sinks")
    if unbuilt:
        print(f"FAIL clock_tree: no clock tree yet ({'; '.join(unbuilt)})")
        return 1

    failures = 0
    skew_limit = settings.get("cts_max_skew")
    target = settings.get("clock_insertion_delay")
    for clock in sorted(networks):
        arrivals = registers.get(clock, [])
        if not arrivals:
            print(f"FAIL clock_tree: {clock} reaches no register")
            failures += 1
            continue
        times = [time for _, time in arrivals]
        mean = sum(times) / len(times)
        earliest = min(arrivals, key=lambda item: item[1])
        latest = max(arrivals, key=lambda item: item[1])
        skew = latest[1] - earliest[1]
        print(f"clock_tree: {clock} insertion delay {mean:.1f} ps, registers {earliest[1]:.1f} to {latest[1]:.1f} ps, "
              f"skew {skew:.1f} ps over {len(times)} registers")
        print(f"clock_tree: {clock} earliest {earliest[0]}, latest {latest[0]}")

        if skew_limit is None:
            print(f"FAIL clock_skew: {options.settings} states no skew target (cts_max_skew)")
            failures += 1
        elif skew > skew_limit:
            print(f"FAIL clock_skew: {clock} skew {skew:.1f} ps, the target is {skew_limit:g} ps")
            failures += 1
        else:
            print(f"PASS clock_skew: {clock} skew {skew:.1f} ps, the target is {skew_limit:g} ps")

        if clock != TARGET_CLOCK:
            continue
        if target is None:
            print(f"FAIL insertion_delay: {options.settings} states no insertion-delay target (clock_insertion_delay)")
            failures += 1
            continue
        allowed = target * options.tolerance / 100.0
        if abs(mean - target) > allowed:
            print(f"FAIL insertion_delay: {clock} {mean:.1f} ps, the target is {target:g} ps within {allowed:.1f} ps")
            failures += 1
        else:
            print(f"PASS insertion_delay: {clock} {mean:.1f} ps, the target is {target:g} ps within {allowed:.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
