#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTIONS = ["parasitics", "slack", "boundaries", "segments", "setup paths", "hold paths"]
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[+-]?\d+)?)"
SLACK = rf"(?:{NUMBER} ps|none)"

SPEF_LINE = re.compile(r"spef (\S+) design (\S*) level (\S+) at (\S+)$")
COUNT_LINE = re.compile(r"drivers (without parasitics|with partial parasitics|without load) (\d+)$")
SLACK_LINE = re.compile(rf"(setup|hold) wns {NUMBER} ps tns {NUMBER} ps$")
BOUNDARY_LINE = re.compile(rf"boundary (\S+) (\S+) setup {SLACK} hold {SLACK}$")
SEGMENT_FIELDS = ["launch", "start", "inside", "outside", "capture", "crpr", "skew", "uncertainty", "margin", "slack"]
SEGMENT_LINE = re.compile(
    r"segment (\S+) (\S+) (in|out) (setup|hold) (?:none|"
    + " ".join(f"{field} {NUMBER}" for field in SEGMENT_FIELDS)
    + r" from (\S+) to (\S+))$"
)


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.summary = {}

    def fail(self, text):
        self.failures.append(text)


def split_sections(lines):
    sections = {}
    current = None
    for line in lines:
        if line.startswith("section "):
            current = line[len("section "):].strip()
            if current in sections:
                return None, current
            sections[current] = []
        elif current is not None:
            sections[current].append(line.rstrip("\n"))
    return sections, None


def check_parasitics(report, lines, level, instances):
    read = {}
    counts = {}
    for line in lines:
        if line.startswith("spef "):
            match = SPEF_LINE.match(line)
            if not match:
                report.fail(f"unparsed line in parasitics: '{line}'")
                continue
            path, design, spef_level, where = match.groups()
            read[where] = spef_level
            if design != spef_level:
                report.fail(f"{path} describes design '{design}', read onto {spef_level} at {where}")
        elif line.startswith("drivers "):
            match = COUNT_LINE.match(line)
            if not match:
                report.fail(f"unparsed line in parasitics: '{line}'")
                continue
            counts[match.group(1)] = int(match.group(2))
    if read.get("top") != level:
        report.fail(f"no SPEF of {level} was read at the top")
    for instance in instances:
        if instance not in read:
            report.fail(f"no SPEF was read for {instance}")
    for key in ("without parasitics", "with partial parasitics"):
        if key not in counts:
            report.fail(f"no count of drivers {key}")
        elif counts[key] > 0:
            report.fail(f"{counts[key]} loaded drivers {key}")
    report.summary["unannotated"] = counts.get("without parasitics", "?")


def check_slack(report, lines):
    found = {}
    for line in lines:
        if line.startswith(("setup ", "hold ")):
            match = SLACK_LINE.match(line)
            if not match:
                report.fail(f"unparsed line in slack: '{line}'")
                continue
            side, wns, tns = match.group(1), float(match.group(2)), float(match.group(3))
            found[side] = (wns, tns)
            if wns < 0:
                report.fail(f"{side} worst slack {wns:.2f} ps")
            if tns < 0:
                report.fail(f"{side} total negative slack {tns:.2f} ps")
    for side in ("setup", "hold"):
        if side not in found:
            report.fail(f"no {side} slack")
    report.summary.update(found)


def check_boundaries(report, lines, instances):
    seen = {}
    for line in lines:
        if not line.startswith("boundary "):
            continue
        if line == "boundary none":
            seen["none"] = None
            continue
        match = BOUNDARY_LINE.match(line)
        if not match:
            report.fail(f"unparsed line in boundaries: '{line}'")
            continue
        instance, _, setup, hold = match.groups()
        seen[instance] = (setup, hold)
        for side, value in (("setup", setup), ("hold", hold)):
            if value is None:
                report.fail(f"no timed {side} path crosses the boundary of {instance}")
            elif float(value) < 0:
                report.fail(f"{side} slack {float(value):.2f} ps across the boundary of {instance}")
    if instances:
        for instance in instances:
            if instance not in seen:
                report.fail(f"no boundary line for {instance}")
        for instance in seen:
            if instance not in instances:
                report.fail(f"boundary of {instance}, which is not a partition instance of this level")
    elif list(seen) != ["none"]:
        report.fail("a level without partitions must report 'boundary none'")
    report.summary["boundaries"] = {name: value for name, value in seen.items() if value}


def check_segments(report, lines, instances):
    seen = set()
    for line in lines:
        if not line.startswith("segment "):
            continue
        if line == "segment none":
            seen.add("none")
            continue
        match = SEGMENT_LINE.match(line)
        if not match:
            report.fail(f"unparsed line in segments: '{line}'")
            continue
        instance, group, direction, check = match.groups()[:4]
        seen.add(instance)
        if match.group(5) is None:
            continue
        slack = float(match.group(14))
        if slack < 0:
            report.fail(f"{check} slack {slack:.2f} ps on {instance} {group} {direction}")
    if instances:
        for instance in instances:
            if instance not in seen:
                report.fail(f"no segments for {instance}")
    elif seen != {"none"}:
        report.fail("a level without partitions must report 'segment none'")


def check_report(path, level, mode, corner, instances):
    report = Report(f"{mode} {corner}")
    if not path.is_file():
        report.fail(f"no report {path}")
        return report
    lines = path.read_text().splitlines()
    header = f"flat timing {level} mode {mode} corner {corner}"
    if not lines or lines[0] != header:
        report.fail(f"the first line is not '{header}'")
    partitions = next((line for line in lines if line.startswith("partitions ")), None)
    expected = "partitions " + (" ".join(instances) if instances else "none")
    if partitions is None:
        report.fail("no list of partition instances")
    elif partitions.split() != expected.split():
        report.fail(f"'{partitions}' where '{expected}' was expected")
    # with partitions read as netlists, the port delays must count from the block's own
    # reference registers, which the report names
    if instances and not any(line.startswith("reference ") for line in lines):
        report.fail("no reference pin of the block's clocks")
    sections, repeated = split_sections(lines)
    if sections is None:
        report.fail(f"section {repeated} appears twice")
        return report
    for name in SECTIONS:
        if name not in sections:
            report.fail(f"no section {name}")
    if "parasitics" in sections:
        check_parasitics(report, sections["parasitics"], level, instances)
    if "slack" in sections:
        check_slack(report, sections["slack"])
    if "boundaries" in sections:
        check_boundaries(report, sections["boundaries"], instances)
    if "segments" in sections:
        check_segments(report, sections["segments"], instances)
    for name in ("setup paths", "hold paths"):
        if name in sections and not any("slack" in line for line in sections[name]):
            report.fail(f"section {name} holds no path")
    if not any(line.startswith("run time ") for line in lines):
        report.fail("the report ends early, without its run time")
    return report


def describe(report):
    parts = []
    for side in ("setup", "hold"):
        if side in report.summary:
            wns, tns = report.summary[side]
            parts.append(f"{side} wns {wns:.2f} tns {tns:.2f} ps")
    for instance, (setup, hold) in report.summary.get("boundaries", {}).items():
        parts.append(f"{instance} {setup or 'none'}/{hold or 'none'} ps")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="flat timing reports of one level, one for each mode and corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="*", default=[])
    args = parser.parse_args()

    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            path = args.reports / f"{mode}_{corner}.rpt"
            report = check_report(path, args.level, mode, corner, args.instances)
            if report.failures:
                failed += 1
                for text in report.failures:
                    print(f"FAIL {report.name}: {text}")
            else:
                print(f"PASS {report.name}: {describe(report)}")
    total = len(args.modes) * len(args.corners)
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"flat timing {args.level}: {verdict}, {total - failed} of {total} reports pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
