#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path


def without_ports(text, ports):
    """Turn output ports of the netlist's module into plain wires."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header[1].split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declared_wire = re.search(rf"^\s*wire\s+(\[[^\]]+\]\s*)?{port}\s*;", text, flags=re.M)
        output = re.compile(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?{port}\s*;)", flags=re.M)
        text = output.sub("" if declared_wire else r"\1wire\2", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # inputs one folder below the job, as plain copies
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    shutil.copy(args.reference, inputs / "reference.v")
    shutil.copy(args.reference + ".boxes", inputs / "reference.v.boxes")
    netlist = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(without_ports(netlist, args.remove_port))
    shutil.copytree(args.stages, inputs / "stages")

    # job file
    constants = ", ".join(f"{name}: {value}" for name, value in (one.split("=") for one in args.constant))
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: equivalence.log",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
