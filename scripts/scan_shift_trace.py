#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_trace.py  Scan chain tracing in gate netlists
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from scan_shift_netlist import Design, cell_kind, fail, read_cell_outputs, read_netlists

SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Tracer:
    def __init__(self, design):
        self.design = design
        self.segments = {}
        self.clock_roots = {}

    def single_input(self, instance):
        inputs = [pin for pin in instance.pins if not self.design.is_output(instance.cell, pin)]
        if len(inputs) != 1:
            fail(f"{instance.name} ({instance.cell}) has {len(inputs)} inputs")
        return instance.pins[inputs[0]][0]

    def clock_root(self, module, net):
        """Port that clocks a net, through buffers and clock gates."""
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        drivers, _ = self.design.index(module)
        seen = set()
        root = None
        while root is None:
            if net in seen:
                root = f"loop at {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                root = f"undriven {net}"
            elif driver[0] == "port":
                root = re.sub(r"\[\d+\]$", "", driver[1])
            elif driver[0] == "assign":
                net = driver[1]
            else:
                instance = driver[1]
                kind = cell_kind(instance.cell)
                if CLOCK_GATE.match(kind):
                    net = instance.pins["CLK"][0]
                elif BUFFER.match(kind) or INVERTER.match(kind):
                    net = self.single_input(instance)
                else:
                    root = f"{instance.cell} {instance.name}"
        self.clock_roots[key] = root
        return root

    def segment(self, module, output_bit):
        """Walk back from an output port bit to the input port bit that starts its chain."""
        key = (module.name, output_bit)
        if key in self.segments:
            return self.segments[key]
        drivers, _ = self.design.index(module)
        flops = []
        inverters = 0
        length = 0
        clocks = set()
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                fail(f"{module.name}: chain to {output_bit} loops at net {net}")
            seen.add(net)
            if net.startswith("const"):
                fail(f"{module.name}: chain to {output_bit} reaches constant {net[5:]}")
            driver = drivers.get(net)
            if driver is None:
                fail(f"{module.name}: chain to {output_bit} reaches undriven net {net}")
            if driver[0] == "port":
                start = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            kind = cell_kind(instance.cell)
            if instance.cell in self.design.modules:
                inner = self.segment(self.design.modules[instance.cell], pin)
                flops.extend(f"{instance.name}/{flop}" for flop in inner["flops"])
                length += inner["length"]
                inverters += inner["inverters"]
                clocks.update(inner["clocks"])
                net = instance.pins[re.sub(r"\[\d+\]$", "", inner["start"])]
                bits = self.design.modules[instance.cell].bits(re.sub(r"\[\d+\]$", "", inner["start"]))
                net = net[bits.index(inner["start"])]
                continue
            if SCAN_FLOP.match(kind):
                if instance.name in flops:
                    fail(f"{module.name}: chain to {output_bit} passes {instance.name} twice (SI not stitched)")
                flops.append(instance.name)
                length += 1
                inverters += 1
                clocks.add(self.clock_root(module, instance.pins["CLK"][0]))
                net = instance.pins["SI"][0]
                continue
            if BUFFER.match(kind):
                net = self.single_input(instance)
                continue
            if INVERTER.match(kind):
                inverters += 1
                net = self.single_input(instance)
                continue
            fail(f"{module.name}: chain to {output_bit} reaches {instance.cell} {instance.name} pin {pin} (net {net})")
        result = {"start": start, "length": length, "inverters": inverters, "flops": flops, "clocks": clocks}
        self.segments[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file (repeat for blocks)")
    parser.add_argument("--models", action="append", required=True, help="cell or macro model file")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--max-length", type=int, default=700)
    parser.add_argument("--include", help="write the chain table as a SystemVerilog include")
    parser.add_argument("--table", help="write the chain table as text")
    parser.add_argument("--cut", help="CHAIN:POSITION, tie that flop's SI low in a copy of the top netlist")
    parser.add_argument("--cut-output", help="file for the cut copy")
    arguments = parser.parse_args()

    modules, texts = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"module {arguments.top} not found in {', '.join(arguments.netlist)}")
    design = Design(modules, read_cell_outputs(arguments.models))
    top = modules[arguments.top]
    tracer = Tracer(design)

    # Chains by scan output
    outputs = [bit for bit in top.port_bits("output") if re.match(r"^scan_out\[\d+\]$", bit)]
    if len(outputs) != arguments.chains:
        fail(f"{top.name} has {len(outputs)} scan_out bits, expected {arguments.chains}")
    chains = []
    for output in sorted(outputs, key=lambda bit: int(re.search(r"\d+", bit).group())):
        segment = tracer.segment(top, output)
        index = int(re.search(r"\d+", output).group())
        start = segment["start"]
        if start != f"scan_in[{index}]":
            fail(f"chain to {output} starts at {start}, expected scan_in[{index}]")
        chains.append((index, segment))

    # Every scan flop on exactly one chain, at every level
    problems = []
    for index, segment in chains:
        if segment["length"] == 0:
            problems.append(f"chain {index} holds no flop")
        if segment["length"] > arguments.max_length:
            problems.append(f"chain {index} holds {segment['length']} flops, more than {arguments.max_length}")
        if len(segment["clocks"]) != 1:
            problems.append(f"chain {index} is clocked by {sorted(segment['clocks'])}")
    placed = [flop for _, segment in chains for flop in segment["flops"]]
    if len(placed) != len(set(placed)):
        problems.append("a flop lies on two chains")
    expected = 0
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for instance in module.instances:
            if instance.cell in modules:
                pending.append((modules[instance.cell], f"{prefix}{instance.name}/"))
            elif SCAN_FLOP.match(cell_kind(instance.cell)):
                expected += 1
    if len(set(placed)) != expected:
        problems.append(f"{expected} scan flops in the netlist, {len(set(placed))} on chains")
    other = sum(1 for instance in top.instances if FLOP.match(cell_kind(instance.cell))
                and not SCAN_FLOP.match(cell_kind(instance.cell)))

    # Report
    lines = [f"{'chain':>5} {'scan_in':>8} {'scan_out':>9} {'length':>7} {'inverters':>10} {'inverting':>10}  clock"]
    for index, segment in chains:
        inverting = segment["inverters"] % 2
        clock = ",".join(sorted(segment["clocks"]))
        lines.append(f"{index:>5} {index:>8} {index:>9} {segment['length']:>7} {segment['inverters']:>10}"
                     f" {inverting:>10}  {clock}")
    lines.append(f"{len(chains)} chains, {len(placed)} scan flops on chains, {expected} in the netlist, "
                 f"{other} flops without scan in {top.name}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text)

    if arguments.include:
        count = len(chains)
        width = 16
        fields = {
            "CHAIN_LENGTH": [segment["length"] for _, segment in chains],
            "CHAIN_INVERT": [segment["inverters"] % 2 for _, segment in chains],
        }
        with open(arguments.include, "w") as handle:
            handle.write(f"// Generated by scripts/scan_shift_trace.py from {', '.join(arguments.netlist)}\n")
            handle.write(f"localparam int CHAINS = {count};\n")
            handle.write(f"localparam int MAX_LENGTH = {max(fields['CHAIN_LENGTH'])};\n")
            for name, values in fields.items():
                packed = ", ".join(f"{width}'d{value}" for value in reversed(values))
                handle.write(f"localparam logic [{count * width - 1}:0] {name} = {{{packed}}};\n")

    if arguments.cut:
        chain, position = (int(value) for value in arguments.cut.split(":"))
        segment = dict(chains)[chain]
        flop = list(reversed(segment["flops"]))[position]
        if "/" in flop:
            fail(f"flop {flop} lies inside a block; cut a chain of the top module's own netlist")
        instance = next(instance for instance in top.instances if instance.name == flop)
        start, end = instance.spans["SI"]
        text = texts[top.path]
        with open(arguments.cut_output, "w") as handle:
            handle.write(text[:start] + "1'b0" + text[end:])
        print(f"cut: SI of {flop} (chain {chain}, flop {position} from scan_in) tied low in {arguments.cut_output}")

    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
