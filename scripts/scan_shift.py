#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
OUTPUT_GATE = re.compile(r"AND2x\d+_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)stage[12]_q(\[\d+\])?(\$|$)")
CLOCK_PORTS = ("core_clk", "ring_clk")
ENABLE_PORTS = ("scan_en", "scan_mode")
RESET_PORTS = ("rst_n", "core_rst_n", "ring_rst_n")
EXTRA_CYCLES = 64


class TraceError(Exception):
    pass


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.assign_loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((instance, pin, position))
        for left, right in module.assigns:
            self.assign_loads.setdefault(right, []).append(left)
        self.chain_cache = {}
        self.stitched = {}

    def scan_width(self):
        bits = self.module.port_bits("scan_in")
        if "scan_in" not in self.module.ports or not bits:
            raise TraceError(f"{self.module.name} has no scan_in port")
        return len(bits)

    def downstream(self, net):
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if re.fullmatch(r"scan_out\[\d+\]", bit) and self.module.ports.get("scan_out") == "output":
                ends.append((("port", int(bit[9:-1])), parity))
            for left in self.assign_loads.get(bit, ()):
                pending.append((left, parity))
            for instance, pin, position in self.loads.get(bit, ()):
                master = instance.master
                if master in self.blocks:
                    if pin == "scan_in":
                        block = self.blocks[master]
                        msb, lsb = block.module.widths["scan_in"]
                        ends.append((("block", instance, msb - position if msb >= lsb else lsb + position), parity))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((instance.pins["Y"][0], parity))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((instance.pins["Y"][0], parity ^ 1))
                elif pin == "A" and OUTPUT_GATE.match(master):
                    # the scan output gate, whose other input is the scan enable that the bench holds high
                    pending.append((instance.pins["Y"][0], parity))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    ends.append((("flop", instance), parity))
        return ends

    def chain(self, index):
        if index in self.chain_cache:
            return self.chain_cache[index]
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        segments = []
        seen = set()
        while True:
            ends = self.downstream(net)
            if not ends:
                raise TraceError(f"{self.module.name} chain {index} stops at net {net} after {length} flops")
            if len(ends) > 1:
                names = ", ".join(describe(end) for end, _ in ends[:4])
                raise TraceError(f"{self.module.name} chain {index} forks at net {net} to {names}")
            (end, parity), = ends
            inversions += parity
            if end[0] == "port":
                if end[1] != index:
                    raise TraceError(f"{self.module.name} chain {index} ends on scan_out[{end[1]}]")
                break
            if end[0] == "flop":
                instance = end[1]
                if instance.name in seen:
                    raise TraceError(f"{self.module.name} chain {index} meets {instance.name} twice")
                seen.add(instance.name)
                length += 1
                inversions += 1
                if not segments or segments[-1][0] != self.module.name:
                    segments.append([self.module.name, 0])
                segments[-1][1] += 1
                net = instance.pins.get("QN", [None])[0]
                if net is None:
                    raise TraceError(f"{self.module.name} chain {index}: {instance.name} has no QN net")
            else:
                instance, block_index = end[1], end[2]
                block = self.blocks[instance.master]
                inner = block.chain(block_index)
                length += inner["length"]
                inversions += inner["inversions"]
                segments.append([f"{instance.name}.chain{block_index}", inner["length"]])
                msb, lsb = block.module.widths["scan_out"]
                bits = instance.pins.get("scan_out", [])
                position = msb - block_index if msb >= lsb else block_index - lsb
                if position >= len(bits):
                    raise TraceError(f"{self.module.name}: {instance.name} has no scan_out[{block_index}] net")
                net = bits[position]
        if length == 0:
            raise TraceError(f"{self.module.name} chain {index} holds no flop")
        result = {"index": index, "length": length, "inversions": inversions,
                  "inverted": inversions % 2 == 1, "segments": segments}
        self.chain_cache[index] = result
        self.stitched[index] = seen
        return result


def describe(end):
    if end[0] == "port":
        return f"scan_out[{end[1]}]"
    if end[0] == "flop":
        return end[1].name
    return f"{end[1].name}.scan_in[{end[2]}]"


def load_levels(netlist, blocks):
    block_levels = {}
    for path in blocks:
        modules = gate_netlist.read_netlist(path)
        for name, module in modules.items():
            block_levels[name] = Level(module, {})
    modules = gate_netlist.read_netlist(netlist)
    tops = [m for m in modules.values() if m.name not in block_levels]
    if len(tops) != 1:
        raise TraceError(f"{netlist}: expected one top module, found {len(tops)}")
    return Level(tops[0], block_levels)


def trace(options):
    level = load_levels(options.netlist, options.block)
    chains = [level.chain(index) for index in range(level.scan_width())]
    flops = [i for i in level.module.instances if FLOP.match(i.master)]
    stitched = set().union(*(level.stitched[c["index"]] for c in chains))
    off_chain = sorted(i.name for i in flops if i.name not in stitched and not SYNCHRONIZER_STAGE.search(i.name))
    for chain in chains:
        parts = " + ".join(f"{name} {count}" for name, count in chain["segments"])
        print(f"scan trace: chain {chain['index']} {chain['length']} flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'} ({parts})")
    record = {"level": level.module.name, "netlist": options.netlist, "blocks": options.block,
              "chains": chains, "off_chain": off_chain}
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(json.dumps(record, indent=1))
    if off_chain:
        print(f"FAIL off_chain: flops of {level.module.name} on no chain, other than synchronizer stages: "
              f"{len(off_chain)} ({', '.join(off_chain[:4])}{', ...' if len(off_chain) > 4 else ''})")
        return 1
    print(f"scan trace: {len(chains)} chains of {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)} flops in {level.module.name}")
    return 0


def connection(name, direction, width):
    if name in CLOCK_PORTS:
        return "clock"
    if name in ENABLE_PORTS or name in RESET_PORTS:
        return "1'b1"
    if name == "scan_in":
        return "scan_in"
    if name == "scan_out":
        return "scan_out"
    if direction == "input":
        return f"{width}'d0"
    return ""


def bench(options):
    record = json.loads(Path(options.chains).read_text())
    module = gate_netlist.read_netlist(options.netlist)[record["level"]]
    chains = len(record["chains"])
    cycles = 2 * max(c["length"] for c in record["chains"]) + EXTRA_CYCLES
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "",
             f"  localparam int CHAINS = {chains};", f"  localparam int CYCLES = {cycles};", "",
             "  logic clock = 1'b0;", "  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;",
             "  logic [31:0] pattern [CHAINS];", ""]
    connections = []
    for name in module.port_order:
        width = len(module.port_bits(name))
        connections.append(f"    .{name}({connection(name, module.ports[name], width)})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  // every chain gets its own sequence, so that crossed chains show",
              "  initial begin",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      pattern[chain] = 32'h1357_9bdf ^ (32'h9e37_79b9 * (chain + 1));",
              "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        scan_in[chain] = pattern[chain][0];",
              "        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);",
              "      end",
              "      #2 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "      #2 $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
              "      #1;",
              "    end",
              "    $display(\"SHIFT END %0d\", CYCLES);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text("\n".join(lines))
    print(f"scan bench: {options.out}, {chains} chains over {cycles} shift cycles")
    return 0


def learned_delay(inputs, outputs):
    cycles = len(outputs)
    for delay in range(0, cycles - EXTRA_CYCLES // 2):
        for inverted in (0, 1):
            if all(outputs[c] == str(int(inputs[c - delay]) ^ inverted) for c in range(delay, cycles)):
                return delay, inverted
    return None


def compare(options):
    record = json.loads(Path(options.chains).read_text())
    chains = record["chains"]
    count = len(chains)
    inputs = []
    outputs = []
    ended = None
    for line in Path(options.log).read_text().splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line.strip())
        if match:
            cycle, applied, seen = int(match.group(1)), match.group(2), match.group(3).lower()
            if cycle != len(inputs) or len(applied) != count or len(seen) != count:
                print(f"FAIL log: unexpected line '{line.strip()}' in {options.log}")
                return 1
            inputs.append(applied[::-1])
            outputs.append(seen[::-1])
            continue
        match = re.match(r"SHIFT END (\d+)$", line.strip())
        if match:
            ended = int(match.group(1))
    if ended is None or ended != len(inputs) or not inputs:
        print(f"FAIL log: {options.log} holds {len(inputs)} shift cycles and no end mark")
        return 1

    failures = 0
    for chain in chains:
        index, length = chain["index"], chain["length"]
        inverted = 1 if chain["inverted"] else 0
        stream_in = [cycle[index] for cycle in inputs]
        stream_out = [cycle[index] for cycle in outputs]
        delay = length - 1
        problem = None
        checked = 0
        for cycle in range(delay, len(stream_out)):
            seen = stream_out[cycle]
            if seen not in "01":
                problem = f"scan_out[{index}] is {seen} at shift cycle {cycle}"
                break
            if int(seen) != int(stream_in[cycle - delay]) ^ inverted:
                problem = f"scan_out[{index}] differs from the expected stream at shift cycle {cycle}"
                break
            checked += 1
        if delay >= len(stream_out):
            problem = f"the run of {len(stream_out)} cycles is shorter than the chain"
        if problem:
            failures += 1
            learned = learned_delay(stream_in, stream_out)
            if learned:
                found = f"it shifts as {learned[0] + 1} stages, {'inverting' if learned[1] else 'not inverting'}"
            else:
                found = "no shift length fits the stream"
            print(f"FAIL chain {index}: {problem}; the netlist gives {length} flops, "
                  f"{'inverting' if inverted else 'not inverting'}, and {found}")
        else:
            print(f"PASS chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"{checked} bits compared")
    if failures:
        print(f"scan shift: {failures} of {count} chains of {record['level']} failed")
        return 1
    print(f"scan shift: all {count} chains of {record['level']} shift as traced, "
          f"{min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a gate-level netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("trace", help="trace every chain from scan_in to scan_out")
    step.add_argument("--netlist", required=True)
    step.add_argument("--block", action="append", default=[], help="netlist of a partition the level instantiates")
    step.add_argument("--out", required=True)
    step = commands.add_parser("bench", help="write the shift testbench")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("compare", help="compare the simulated scan outputs with the traced chains")
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    options = parser.parse_args()
    try:
        return {"trace": trace, "bench": bench, "compare": compare}[options.command](options)
    except (TraceError, gate_netlist.NetlistError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {options.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
