#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_pins.py  Cell pin activity from netlist net activity
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_shift_netlist import fail, read_netlists  # noqa: E402

RECORD = re.compile(r"^(\s*)\((\S+) (\(T0 .*\))\)\s*$")
TOGGLES = re.compile(r"\(TC (\d+)\)")


def plain(name):
    """Vector bits are written with escaped brackets, escaped names without."""
    return name.replace("\\[", "[").replace("\\]", "]")


def read_saif(path):
    """Net records of every scope, and the header lines."""
    scopes = {}
    header = []
    stack = []
    in_net = False
    duration = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if not stack and not text.startswith("(INSTANCE"):
                if text.startswith("(DURATION"):
                    duration = int(text.split()[1].rstrip(")"))
                if text != ")":
                    header.append(line.rstrip("\n"))
                continue
            if text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
                scopes.setdefault("/".join(stack), {})
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                else:
                    stack.pop()
            elif in_net:
                match = RECORD.match(line)
                if not match:
                    fail(f"{path}: cannot read net line {text!r}")
                scopes["/".join(stack)][plain(match.group(2))] = match.group(3)
            else:
                fail(f"{path}: cannot read line {text!r}")
    if duration is None:
        fail(f"{path}: no DURATION")
    if stack:
        fail(f"{path}: file ends inside {'/'.join(stack)}")
    return header, scopes, duration


def main():
    parser = argparse.ArgumentParser(description="Add cell instances with pin activity to a net SAIF")
    parser.add_argument("--saif", required=True, help="SAIF of the window")
    parser.add_argument("--start", required=True, help="SAIF of zero duration written as the window opened")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scope", required=True, help="SAIF path of the top netlist, for example vrf_tb/dut")
    parser.add_argument("--top", required=True, help="module of the top netlist")
    parser.add_argument("--netlist", action="append", required=True)
    arguments = parser.parse_args()

    header, scopes, duration = read_saif(arguments.saif)
    _, start_scopes, start_duration = read_saif(arguments.start)
    if start_duration != 0:
        fail(f"{arguments.start} has duration {start_duration}, expected 0")

    # The writer counts a toggle for every bit that is 1 as it opens, and the
    # file of zero duration holds exactly those toggles.
    for scope, nets in scopes.items():
        start_nets = start_scopes.get(scope)
        if start_nets is None or start_nets.keys() != nets.keys():
            fail(f"scope {scope} differs between {arguments.saif} and {arguments.start}")
        for net, record in nets.items():
            extra = int(TOGGLES.search(start_nets[net]).group(1))
            toggles = int(TOGGLES.search(record).group(1)) - extra
            if toggles < 0:
                fail(f"{scope}/{net} has fewer toggles than at the start")
            nets[net] = TOGGLES.sub(f"(TC {toggles})", record)
    modules, _ = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"module {arguments.top} not in the netlists")
    constants = {
        "const0": f"(T0 {duration}) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0)",
        "const1": f"(T0 0) (T1 {duration}) (TZ 0) (TX 0) (TB 0) (TC 0)",
    }

    # Cell scopes under each netlist scope
    added = {}
    pins = 0
    missing = []
    pending = [(arguments.scope, modules[arguments.top])]
    while pending:
        scope, module = pending.pop()
        if scope not in scopes:
            fail(f"scope {scope} is not in {arguments.saif}")
        nets = scopes[scope]
        cells = []
        for instance in module.instances:
            if instance.cell in modules:
                pending.append((f"{scope}/{instance.name}", modules[instance.cell]))
                continue
            records = []
            for pin, bits in instance.pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                for name, net in zip(names, bits):
                    record = constants.get(net) or nets.get(net)
                    if record is None:
                        missing.append(f"{scope}/{instance.name}/{name} (net {net})")
                        continue
                    records.append((name, record))
            if records:
                cells.append((instance.name, records))
                pins += len(records)
        added[scope] = cells

    # Copy with the cell scopes after each netlist scope's own nets
    with open(arguments.saif) as source, open(arguments.output, "w") as target:
        target.write(f"// Cell pins added by tb/netlist/saif_pins.py from {', '.join(arguments.netlist)}\n")
        stack = []
        in_net = False
        for line in source:
            text = line.strip()
            match = RECORD.match(line) if in_net else None
            if match:
                record = scopes["/".join(stack)][plain(match.group(2))]
                target.write(f"{match.group(1)}({match.group(2)} {record})\n")
            else:
                target.write(line)
            if text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
            elif text == "(NET":
                in_net = True
            elif text == ")" and stack:
                if in_net:
                    in_net = False
                    scope = "/".join(stack)
                    indent = " " * (len(stack) + 1)
                    for name, records in added.pop(scope, []):
                        target.write(f"{indent}(INSTANCE {name}\n{indent} (NET\n")
                        for pin, record in records:
                            target.write(f"{indent}  ({pin} {record})\n")
                        target.write(f"{indent} )\n{indent})\n")
                else:
                    stack.pop()
    if added:
        fail(f"scopes without a NET section: {', '.join(added)}")

    print(f"saif_pins: {pins} cell pins written, {len(missing)} pins without a traced net")
    for name in missing[:20]:
        print(f"  no activity: {name}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
