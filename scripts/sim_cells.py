#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist

FLAVORS = ("R", "L", "SL")
FLOP_MODULE = re.compile(r"^(DFF|SDF)\w+_ASAP7_75t_R$")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", flags=re.M)


def flavored(text, flavor):
    return re.sub(r"\b(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)


def delay_flops(text, delay):
    pieces = re.split(r"(?=\bmodule\s)", text)
    result = []
    for piece in pieces:
        match = re.match(r"module\s+(\w+)", piece)
        if match and FLOP_MODULE.match(match.group(1)):
            piece, count = FLOP_OUTPUT.subn(rf"\1buf #({delay}) (\2, \3);", piece)
            if count != 1:
                raise SystemExit(f"sim_cells: no single output buffer found in {match.group(1)}")
        result.append(piece)
    return "".join(result)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every threshold flavor into one file.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop-delay", default="0.1",
                        help="clock-to-output delay of the flops, in the models' ns")
    options = parser.parse_args()

    sources = gate_netlist.kit_model_files()
    if len(sources) != 5:
        raise SystemExit(f"sim_cells: expected the kit's five RVT model files, found {len(sources)}")
    parts = []
    for flavor in FLAVORS:
        for source in sources:
            text = source.read_text()
            if "SEQ" in source.name:
                text = delay_flops(text, options.flop_delay)
            parts.append(f"// {source.name}, flavor {flavor}\n")
            parts.append(flavored(text, flavor))
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(parts))
    print(f"sim_cells: {out} from {len(sources)} model files in {len(FLAVORS)} flavors")


if __name__ == "__main__":
    main()
