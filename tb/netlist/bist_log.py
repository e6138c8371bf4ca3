#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_log.py  BIST runs on the final netlists, one log
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True)
parser.add_argument("--netlist", action="append", default=[])
parser.add_argument("--good", action="append", default=[], metavar="RUN=LOG")
parser.add_argument("--stuck", action="append", default=[], metavar="RUN=LOG")
parser.add_argument("--output", required=True)
args = parser.parse_args()

match = re.search(r"GOLDEN_SIGNATURE\s*=\s*64'h([0-9a-fA-F_]+)", Path(args.golden).read_text())
if not match:
    sys.exit(f"bist_log: no GOLDEN_SIGNATURE in {args.golden}")
golden = match.group(1).replace("_", "").lower().zfill(16)

bist_line = re.compile(
    r"^NETSIM bist (\d+) start_cycle (\d+) cycles (\d+) ended ([01]) "
    r"signature (\S+) fail_map (\S+) bist_pass (-?\d+)$")


def read_run(log_path):
    """Exit code, bench verdict, bist_pass rises and BIST records of one log"""
    path = Path(log_path)
    if not path.is_file():
        sys.exit(f"bist_log: missing run log {log_path}")
    exit_code = verdict = rises = None
    records = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("NETSIM exit "):
            exit_code = int(line.split()[2])
        elif re.match(r"^BENCH (PASS|FAIL)", line):
            verdict = line.split()[1]
        elif line == "NETSIM bist_enable missing":
            sys.exit(f"bist_log: {log_path}: the driver found no BIST enable at u_bank0, so it timed no BIST")
        elif line.startswith("NETSIM bist_pass_rises "):
            rises = int(line.split()[2])
        elif line.startswith("NETSIM bist "):
            fields = bist_line.match(line)
            if not fields:
                sys.exit(f"bist_log: unparsed line in {log_path}: {line}")
            records.append(fields.groups())
    if exit_code is None:
        sys.exit(f"bist_log: {log_path} has no exit line, the run did not finish")
    if rises is None:
        sys.exit(f"bist_log: {log_path} has no bist_pass count, the driver did not finish")
    return exit_code, verdict or "none", rises, records


def split(pair):
    run, _, log = pair.partition("=")
    if not log:
        sys.exit(f"bist_log: expected RUN=LOG, got {pair}")
    return run, log


rows = []
unexpected = []
for model, pairs in (("good", args.good), ("stuck", args.stuck)):
    for run, log in map(split, pairs):
        exit_code, verdict, rises, records = read_run(log)
        signatures = [record[4] for record in records]
        complete = bool(records) and all(record[3] == "1" and record[4] != "none" for record in records)
        # The good model must pass as netsim-bist judges it, with the golden
        # signature read back after every run. The stuck cell must fail as
        # netsim-bist-stuck judges it, and change every signature read back.
        if model == "good":
            expected = "pass"
            met = (exit_code == 0 and verdict == "PASS" and rises >= 1 and complete
                   and all(signature == golden for signature in signatures))
        else:
            expected = "fail"
            met = ((exit_code != 0 or verdict != "PASS") and rises == 0 and complete
                   and all(signature != golden for signature in signatures))
        if not met:
            unexpected.append(f"{run} ({model})")
        rows.append((run, model, exit_code, verdict, rises, records, expected, met, log))

# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

lines = [
    "BIST on the final netlists",
    "",
    f"Netlists          {', '.join(args.netlist) if args.netlist else '-'}",
    f"Golden signature  {golden} ({args.golden})",
    "Stuck-cell model  word 21 of every SRAM reads bit 17 as 1",
    "",
    "Cycles are clk cycles with the SRAMs under test, counted at the BIST enable of u_bank0",
    "(W0, R0, W1, R1 and the flush, 4 x 64 + 5 = 261). The signature and fail map are the",
    "SIGNATURE, SIG_HIGH and FAIL registers as the testbench read them over AXI after each run,",
    "and bist_pass is the pin at that read. Start is the clk cycle, from time 0, of the first",
    "test cycle. A run repeats BIST after each rst_n.",
    "",
    f"{'run':<9} {'SRAMs':<6} {'exit':>4} {'bench':<6} {'rises':>5} {'BIST':>4} {'start':>6} "
    f"{'cycles':>6} {'signature':<16} {'fail':<5} {'pass':>4}  {'expected':<8} result",
]
for run, model, exit_code, verdict, rises, records, expected, met, log in rows:
    result = "as expected" if met else "NOT AS EXPECTED"
    head = f"{run:<9} {model:<6} {exit_code:>4} {verdict:<6} {rises:>5}"
    if not records:
        lines.append(f"{head} {'none':>4} {'':>6} {'':>6} {'':<16} {'':<5} {'':>4}  {expected:<8} {result}")
    for index, (number, start, cycles, ended, signature, fail_map, bist_pass) in enumerate(records):
        lead = head if index == 0 else " " * len(head)
        tail = f"  {expected:<8} {result}" if index == 0 else ""
        lines.append(f"{lead} {number:>4} {start:>6} {cycles:>6} {signature:<16} {fail_map:<5} {bist_pass:>4}{tail}")
lines.append("")
for run, model, *_, log in rows:
    lines.append(f"Log of {run} with {model} SRAMs: {log}")
lines.append("")
if unexpected:
    lines.append(f"BIST FAIL: not as expected: {', '.join(unexpected)}")
else:
    lines.append("BIST PASS: every run with good SRAMs passed with the golden signature, "
                 "every run with the stuck cell failed")

Path(args.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if unexpected else 0)
