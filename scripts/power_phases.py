#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist

PHASES = ("reset", "warmup", "hits", "tail", "rest")
MARKS = ("warmup", "hits", "tail", "rest", "end")
GROUPS = (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"), ("macro", "Macro"))
PARTS = ("internal", "switching", "leakage", "total")
UNITS_FS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}
SRAM_MASTER = "fakeram7_64x256"


class PhaseError(Exception):
    pass


# dump header
def vcd_header(path):
    lines = []
    with open(path) as dump:
        for line in dump:
            lines.append(line)
            if "$enddefinitions" in line:
                break
    return lines


def vcd_step_fs(header):
    text = " ".join(line.strip() for line in header)
    match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", text)
    if not match:
        raise PhaseError("the dump gives no $timescale")
    return int(match.group(1)) * UNITS_FS[match.group(2)]


def vcd_codes(header, wanted):
    """Codes of the wanted signals, each a (scope path, name) pair; a bus bit is found in its vector."""
    scope = []
    found = {}
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code = words[3]
            name = words[4]
            path = ".".join(scope)
            vector = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
            if vector:
                msb, lsb = int(vector.group(1)), int(vector.group(2))
                low, high = min(msb, lsb), max(msb, lsb)
                for bit in range(low, high + 1):
                    key = (path, f"{name}[{bit}]")
                    if key in wanted:
                        found[key] = (code, msb - bit if msb >= lsb else bit - msb)
            elif (path, name) in wanted:
                found[(path, name)] = (code, None)
    missing = [f"{path}.{name}" for path, name in wanted if (path, name) not in found]
    if missing:
        raise PhaseError(f"the dump lacks {', '.join(missing[:5])}")
    return found


# phase windows
def read_marks(log):
    marks = {}
    for line in Path(log).read_text().splitlines():
        match = re.fullmatch(r"PHASE (\w+) (\d+)", line.strip())
        if match and match.group(1) not in marks:
            marks[match.group(1)] = int(match.group(2))
    missing = [mark for mark in MARKS if mark not in marks]
    if missing:
        raise PhaseError(f"{log} gives no time for {', '.join(missing)}")
    times = [0] + [marks[mark] for mark in MARKS]
    if any(later <= earlier for earlier, later in zip(times, times[1:])):
        raise PhaseError(f"the phase marks in {log} are out of order: {times}")
    return times


def windows(options):
    times = read_marks(options.log)
    step = vcd_step_fs(vcd_header(options.vcd))
    rows = [(phase, begin, end) for phase, begin, end in zip(PHASES, times, times[1:])] + [("run", 0, times[-1])]
    with open(options.out, "w") as out:
        for phase, begin, end in rows:
            if (begin * 1000) % step or (end * 1000) % step:
                raise PhaseError(f"phase {phase} does not fall on the dump's {step} fs steps")
            out.write(f"{phase} {begin * 1000 // step} {end * 1000 // step}\n")
    print(f"power phases: {len(rows)} windows in steps of {step} fs written to {options.out}")


def read_windows(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            phase, begin, end = line.split()
            rows.append((phase, int(begin), int(end)))
    return rows


# bench verdict
def verdict_lines(log):
    lines = Path(log).read_text().splitlines()
    kept = [line for line in lines if line.startswith("FIGURE ") or line.startswith("BENCH ")]
    last = [line for line in lines if not line.startswith("- ") and not line.startswith("FIGURE ") and not line.startswith("PHASE ")]
    passed = "BENCH FAIL" not in "\n".join(lines) and last and last[-1] == "BENCH PASS"
    return kept, passed


def verdict(options):
    rtl, rtl_passed = verdict_lines(options.rtl)
    gate, gate_passed = verdict_lines(options.gate)
    if not rtl_passed:
        raise PhaseError(f"the RTL run did not pass: {options.rtl}")
    if not gate_passed:
        raise PhaseError(f"the netlist run did not pass: {options.gate}")
    if rtl != gate:
        raise PhaseError(f"the netlist run reports {gate}, the RTL run {rtl}")
    print(f"power phases: the netlist run gives the RTL verdict: {'; '.join(gate)}")


# sram accesses
def sram_pins(netlist):
    modules = gate_netlist.read_netlist(netlist)
    rams = []
    for module in modules.values():
        for instance in module.instances:
            if instance.master != SRAM_MASTER:
                continue
            nets = {}
            for pin in ("clk", "ce_in", "we_in"):
                bits = instance.pins.get(pin, [])
                if len(bits) != 1 or bits[0].startswith("1'b"):
                    raise PhaseError(f"{instance.name}.{pin} is not a single net")
                nets[pin] = bits[0]
            rams.append((instance.name, nets))
    if not rams:
        raise PhaseError(f"{netlist} holds no {SRAM_MASTER}")
    return sorted(rams)


def way_name(instance):
    match = re.search(r"u_way(\d+)", instance)
    return f"way{match.group(1)}" if match else instance


def count_accesses(vcd, scope, clock, rams, rows):
    """Clock edges of each window, and per SRAM the edges of the bank clock with ce high and the
    edges of its own clock pin that read or write. Values are sampled as they stood before the
    time step of the edge."""
    header = vcd_header(vcd)
    wanted = {(scope, clock)}
    for _, nets in rams:
        wanted.update((scope, net) for net in nets.values())
    codes = vcd_codes(header, wanted)
    signals = {}
    for key, (code, bit) in codes.items():
        signals.setdefault(code, []).append((key[1], bit))
    value = {net: "x" for _, net in wanted}
    edges = []

    def close_step(time, changes):
        rose = {net for net, level in changes.items() if level == "1" and value[net] == "0"}
        if rose:
            edges.append((time, rose, dict(value)))
        value.update(changes)

    time = 0
    changes = {}
    with open(vcd) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
        for line in dump:
            first = line[0]
            if first == "#":
                close_step(time, changes)
                changes = {}
                time = int(line[1:])
            elif first in "01xzXZ":
                code = line[1:].rstrip("\n")
                for net, _ in signals.get(code, ()):
                    changes[net] = first.lower()
            elif first in "bB":
                bits, code = line[1:].split()
                for net, bit in signals.get(code, ()):
                    bits = bits.rjust(bit + 1, "0" if bits[0] in "01" else bits[0])
                    changes[net] = bits[-1 - bit].lower()
        close_step(time, changes)

    counts = {}
    for phase, begin, end in rows:
        in_window = [(time, rose, held) for time, rose, held in edges if begin <= time < end]
        cycles = sum(1 for _, rose, _ in in_window if clock in rose)
        ways = {}
        for instance, nets in rams:
            ways[way_name(instance)] = {
                "ce_cycles": sum(1 for _, rose, held in in_window if clock in rose and held[nets["ce_in"]] == "1"),
                "reads": sum(1 for _, rose, held in in_window
                             if nets["clk"] in rose and held[nets["ce_in"]] == "1" and held[nets["we_in"]] == "0"),
                "writes": sum(1 for _, rose, held in in_window
                              if nets["clk"] in rose and held[nets["ce_in"]] == "1" and held[nets["we_in"]] == "1"),
            }
        counts[phase] = (cycles, ways)
    return counts


# power tables
def read_power(path):
    report = json.loads(Path(path).read_text())
    row = {part: report["Total"][part] * 1e3 for part in PARTS}
    for name, key in GROUPS:
        row[name] = report[key]["total"] * 1e3
    return row


def sram_count(netlist):
    return sum(1 for module in gate_netlist.read_netlist(netlist).values()
               for instance in module.instances if instance.master == SRAM_MASTER)


def partition_count(netlist, masters):
    text = Path(netlist).read_text()
    return {master: len(re.findall(rf"^\s*{master}\s+\S+\s*\(", text, flags=re.M)) for master in masters}


def tables(options):
    rows = read_windows(options.windows)
    limits = tomllib.loads(Path(options.limits).read_text())
    sram_mw = limits["power"]["macro_mw"][SRAM_MASTER]
    srams = sram_count(options.bank_netlist)
    step = vcd_step_fs(vcd_header(options.vcd)) / 1e6

    levels = []
    for spec in options.level:
        level, folder = spec.split("=", 1)
        levels.append((level, Path(folder)))

    power = []
    for level, folder in levels:
        for phase, _, _ in rows:
            report = folder / f"{phase}.json"
            if not report.exists():
                raise PhaseError(f"no power report {report}")
            row = read_power(report)
            # The top's partitions have no power in their timing views, and what the tool charges
            # them is the switching of the top's nets that their outputs drive. Sign-off counts
            # that to neither level, so it is kept apart from the top's own cells.
            if level == options.top:
                row["partition_outputs"] = row["macro"]
                for part in ("switching", "total"):
                    row[part] -= row["macro"]
                row["macro"] = 0.0
            counted = srams * sram_mw if level == options.bank else 0.0
            row["counted_sram"] = counted
            row["total_with_counted"] = row["total"] + counted
            power.append((level, phase, row))

    rams = sram_pins(options.bank_netlist)
    counts = count_accesses(options.vcd, options.bank_scope, "core_clk", rams, rows)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    classes = list(PARTS) + [name for name, _ in GROUPS] + ["partition_outputs", "counted_sram", "total_with_counted"]
    with open(out / "power_phases.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "phase", "class", "mw"])
        for level, phase, row in power:
            for name in classes:
                if name in row:
                    writer.writerow([level, phase, name, f"{row[name]:.4f}"])
    with open(out / "phases.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["phase", "begin_ns", "end_ns", "duration_ns", "cycles"])
        for phase, begin, end in rows:
            writer.writerow([phase, f"{begin * step:.3f}", f"{end * step:.3f}",
                             f"{(end - begin) * step:.3f}", counts[phase][0]])
    with open(out / "sram_accesses.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["phase", "way", "ce_cycles", "reads", "writes"])
        for phase, _, _ in rows:
            for way, figures in counts[phase][1].items():
                writer.writerow([phase, way, figures["ce_cycles"], figures["reads"], figures["writes"]])

    write_rst(out / "power_phases.rst", rows, step, counts, power, srams, sram_mw)
    print(f"power phases: tables written to {out}")


def rst_table(header, body):
    cells = [header] + body
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_rst(path, rows, step, counts, power, srams, sram_mw):
    text = []
    body = [[phase, f"{begin * step:.3f}", f"{end * step:.3f}", f"{(end - begin) * step:.3f}",
             counts[phase][0]] for phase, begin, end in rows]
    text.append(rst_table(["Phase", "Begin (ns)", "End (ns)", "Length (ns)", "Cycles"], body))
    columns = ["internal", "switching", "leakage", "total", "clock", "sequential", "combinational", "macro",
               "partition_outputs", "counted_sram", "total_with_counted"]
    body = [[level, phase] + [f"{row[name]:.3f}" if name in row else "" for name in columns] for level, phase, row in power]
    text.append(rst_table(["Level", "Phase", "Internal", "Switching", "Leakage", "Total", "Clock", "Sequential",
                           "Combinational", "Macro", "Partition outputs", f"Counted SRAM ({srams} x {sram_mw:g})",
                           "Total with counted SRAM"], body))
    body = []
    for phase, _, _ in rows:
        for way, figures in counts[phase][1].items():
            body.append([phase, way, figures["ce_cycles"], figures["reads"], figures["writes"]])
    text.append(rst_table(["Phase", "Way", "CE cycles", "Reads", "Writes"], body))
    Path(path).write_text("\n".join(text))


# whole run against sign-off
def reference_figures(source, names):
    path = Path(source)
    figures = {}
    if path.is_dir():
        for name in names:
            report = json.loads((path / name / "report.json").read_text())["figures"]
            figures[name] = {"power_mw": report["power_mw"], "macro_power_mw": report["macro_power_mw"]}
    else:
        with open(path) as table:
            for row in csv.DictReader(table):
                if row["figure"] == "power_mw":
                    figures.setdefault(row["name"], {})["power_mw"] = float(row["value"])
    missing = [name for name in names if name not in figures]
    if missing:
        raise PhaseError(f"{source} gives no power_mw for {', '.join(missing)}")
    return figures


def expected_totals(options):
    """Sign-off's figure of each level as the power tool gives it from the views alone: the bank
    without its counted SRAMs, and the top without its partitions."""
    limits = tomllib.loads(Path(options.limits).read_text())
    sram_mw = limits["power"]["macro_mw"][SRAM_MASTER]
    srams = sram_count(options.bank_netlist)
    partitions = partition_count(options.top_netlist, [options.bank, options.coalescer])
    names = {level: level + options.step for level in (options.bank, options.coalescer, options.top)}
    figures = reference_figures(options.reference, list(names.values()))
    bank = figures[names[options.bank]]["power_mw"]
    coalescer = figures[names[options.coalescer]]["power_mw"]
    top = figures[names[options.top]]
    blocks = partitions[options.bank] * bank + partitions[options.coalescer] * coalescer
    return {
        options.bank: bank - srams * sram_mw,
        options.coalescer: coalescer,
        options.top: top["power_mw"] - top.get("macro_power_mw", blocks),
    }


def check(options):
    table = {}
    with open(options.table) as source:
        for row in csv.DictReader(source):
            table[(row["level"], row["phase"], row["class"])] = float(row["mw"])
    lengths = {}
    with open(Path(options.table).parent / "phases.csv") as source:
        for row in csv.DictReader(source):
            lengths[row["phase"]] = (float(row["begin_ns"]), float(row["end_ns"]))
    expected = expected_totals(options)
    levels = options.levels or list(expected)

    failed = []

    # the phases must tile the run, and their average must be the run's
    edges = [lengths[phase] for phase in PHASES if phase in lengths]
    run = lengths.get("run")
    tiled = run and len(edges) == len(PHASES) and edges[0][0] == run[0] and edges[-1][1] == run[1] \
        and all(first[1] == second[0] for first, second in zip(edges, edges[1:]))
    if not tiled:
        failed.append(f"power phases: the phases {edges} do not tile the run {run}")
    else:
        for level in levels:
            if (level, "run", "total") not in table:
                continue
            average = sum(table[(level, phase, "total")] * (end - begin)
                          for phase, (begin, end) in zip(PHASES, edges)) / (run[1] - run[0])
            whole = table[(level, "run", "total")]
            deviation = 100.0 * (average - whole) / whole
            line = f"{level} phases average {average:.3f} mW, whole run {whole:.3f} mW, {deviation:+.2f} %"
            if abs(deviation) > options.phase_tolerance:
                failed.append(f"power phases: {line}, beyond {options.phase_tolerance:g} %")
            else:
                print(f"power phases: {line}")

    # whole run against sign-off
    for level in levels:
        key = (level, "run", "total")
        if key not in table:
            failed.append(f"power phases: {level} has no whole-run total")
            continue
        measured = table[key]
        figure = expected[level]
        deviation = 100.0 * (measured - figure) / figure
        line = f"{level} whole run {measured:.3f} mW, sign-off {figure:.3f} mW, {deviation:+.2f} %"
        if abs(deviation) > options.tolerance:
            failed.append(f"power phases: {line}, beyond {options.tolerance:g} %")
        else:
            print(f"power phases: {line}")

    if failed:
        for line in failed:
            print(line)
        raise PhaseError(f"{len(failed)} of the power checks failed")
    print("POWER PHASES PASS")


def main():
    parser = argparse.ArgumentParser(description="Power of the workload run by phase.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("windows")
    command.add_argument("--log", required=True)
    command.add_argument("--vcd", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--rtl", required=True)
    command.add_argument("--gate", required=True)

    command = commands.add_parser("tables")
    command.add_argument("--windows", required=True)
    command.add_argument("--vcd", required=True)
    command.add_argument("--level", action="append", required=True, help="LEVEL=REPORT_FOLDER")
    command.add_argument("--bank", default="tex_bank")
    command.add_argument("--top", default="tex_cache")
    command.add_argument("--bank-netlist", required=True)
    command.add_argument("--bank-scope", required=True, help="the bank's scope in the dump, dotted")
    command.add_argument("--limits", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--table", required=True)
    command.add_argument("--reference", required=True, help="sign-off's record (CSV) or its output folder")
    command.add_argument("--limits", required=True)
    command.add_argument("--bank-netlist", required=True)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--bank", default="tex_bank")
    command.add_argument("--coalescer", default="tex_coalescer")
    command.add_argument("--top", default="tex_cache")
    command.add_argument("--step", default="_b0")
    command.add_argument("--levels", nargs="*", help="the levels to check, by default all three")
    command.add_argument("--tolerance", type=float, default=3.0, help="percent of sign-off's figure")
    command.add_argument("--phase-tolerance", type=float, default=1.0, help="percent of the whole run")

    options = parser.parse_args()
    try:
        {"windows": windows, "verdict": verdict, "tables": tables, "check": check}[options.command](options)
    except (PhaseError, gate_netlist.NetlistError, OSError, KeyError) as error:
        print(f"power phases: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
