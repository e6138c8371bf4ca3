# VRF: versioned speculation register file

The VRF holds the 128 architectural 64-bit registers of one core of a server
processor that runs translated regions speculatively and nests them. Every
register keeps one version for each open nesting level. Opening a level copies
nothing, a commit folds the innermost level into its parent, and an abort
discards levels and restores the registers whose visible version it freed.
Six reads and three writes are taken every cycle, and read data returns four
cycles after the address.

The block is built in the ASAP7 PDK at 900 MHz as eight identical bank
partitions (`vrf_bank`, hardened once and placed eight times) and a top level
(`vrf_top`) with the core ports, the read-data spine, nesting control, an
AXI4-Lite slave and the memory BIST controller. Each bank holds 16 registers
in flip-flops and every version in two `fakeregfile_64x64` SRAM macros.

![Routed top level](runs/vrf_top_routed.png)

The design is **not signed off**. The bank is signed off: the whole `signoff`
run on the layout of release_1 (a clean `make signoff` of commit 6be2a12, run
record `runs/release_1.rst`), at commit 6756e23, gave **SIGNOFF PASS**
(bank_signoff_3). The top was routed again in top_route_5 (flow of commit
e2fdb42, with the bank views of tables over the input transition) and gave
SIGNOFF OPEN: 27 checks passed, and slack and electrical are open on three
small misses, which stand in `signoff/pending` and under "Open" below.
No clean `make signoff` has run since release_1: top_route_5 and its own
checks ran from the working checkout. The RTL is frozen at commit a667ded.

## Targets and results

Bank figures are from release_1 and bank_signoff_3; top and block figures
from top_route_5 and its own checks, on the routed bank of release_1. Timing is
`signoff`'s, with extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold
uncertainty, at SS (0.63 V, 100 C), TT and FF. The SRAM has only a
typical-corner model, so paths through it, its power and the IR drop are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes; read latency; restores | 6 and 3; 5 cycles; 2 | 6.000 and 3.000; 4 cycles; 2.000 | bench in every whole run |
| Bank timing, every mode and corner | slack >= 0 | setup +21.6 ps (func, bist SS), hold +7.5 ps (FF) | release_1, bank_signoff_3 |
| Top timing, every mode and corner | slack >= 0 | setup -11.2 ps (func, bist SS, one input path, open); hold +3.7 ps; removal -3.5 ps in shift at FF (open) | top_route_5 |
| Flat timing across the hierarchy | slack >= 0 | setup -11.2 ps (the same top path, open), hold +2.8 ps; every bank boundary met | top_route_5, `make flat-timing` |
| IR drop at full load | bank 0.5%, top 1.9% | bank 0.448%, top 1.481% (VDD) | bank_signoff_3, top_route_5 |
| IR drop at 1.25 x full load (own) | 3% | 1.520% VDD, 1.502% VSS | top_route_5, `make ir` |
| Power, idle and one third | 15% and 45% | 5.14% and 34.00% of 72.94 mW of standard cells | top_route_5, `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 0, pass, 0 | bank_signoff_3, top_route_5 |
| Clock slew | 60 ps | bank 29.1 ps; top 32.7 ps | bank_signoff_3, top_route_5 |
| Slew, capacitance | 320 ps | bank met; top 5 pins over at SS, worst 371 ps (open) | top_route_5 |
| SLVT share | at most 28% | bank 5.55%, top 11.28%, block 5.83% | `make final-checks` on top_route_5 |
| Instances | routed plan 280,644 +-15% | 300,469 with taps (+7.1%) | `make final-checks` on top_route_5 |
| Scan, four-state reset, BIST on the final netlist | pass | pass (36 top and 4 bank chains) | top_route_5, `make netsim` |
| Coverage, mutants | 90% | 100% lines and branches | every whole run |

## Status

Closed:

- RTL of both levels, frozen at commit a667ded; reference model, vectors,
  Murphi models; testbench with coverage of 100% at both levels.
- The bank: SIGNOFF PASS (bank_signoff_3, whole run, lock compared).
- The top's M7 width DRC, reset removal at SS and TT, the clock leaf and the
  levels check (top_route_4 and top_route_5).
- Bank timing views that agree with flat timing at the inputs within 4 ps
  (tables over the input transition, with the SDC's derates; run record
  views_1), and flat timing of every bank boundary.
- `make signoff` from a clean checkout to a verdict at both levels
  (release_1, 4 h 24 min on 12 threads), and the own checks of what `signoff`
  does not measure, each seen to fail on a bad input (`make selftest`).
- CI (`.ci/run`, which calls `make ci`).
- Top mutant 18, an inverted bit of the restore lookup's default in the bank
  (`rtl/bank/vrf_tags.sv`, line 102), is proved unreachable by induction
  (`make formal-restore`, 78 s, run record mutant_18). `signoff` still lists it
  as its one survivor, because its own proof does not finish on the flat top.

Open (each in `signoff/pending` with figure and cause):

- Top setup -11.2 ps at SS on the core-port input wr_addr[9] to
  u_port.rf_ready, where three hold buffers take 134 ps; the global-route
  repair could not reach its margin there.
- Top removal -3.5 ps in shift at FF on two reset synchronizer flops, met at
  global route (+11.7 ps) and lost in detailed routing.
- Top slew over 320 ps on 5 spine pins at SS (worst 371 ps) and 1 at TT.
- Threshold swaps on the routed top (`make top-eco-vt`, run record
  top_eco_2) close the setup miss in sign-off (+10.4 ps) and three of the slew
  pins; the removal and two slew pins need buffers, so a repair with routing.
  The one tried so far rerouted the whole design (top_eco_1).
- The SRAM has only a typical-corner model. The bank views read hold from the
  bank's outputs up to 38 ps too well (one table for both analyses); flat
  timing covers it (read data hold +2.8 ps flat at SS).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `bank/`, `top/`, `models/` (own model of the SRAM macro) |
| `tb/` | self-checking top-level testbench (Verilator), and `netlist/` for the gate-level checks |
| `model/` | Python reference model, BIST golden signature, vector generator, Murphi models |
| `tests/cases/` | vectors and directed cases written by the project |
| `tests/formal/` | proof bench of the bank's restore lookup (SymbiYosys) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by stage |
| `scripts/` | the project's own checks: floorplan and scan targets, clock report, scan and four-state simulation, flat timing, power and IR drop, final checks |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | table of runs, run records, layout pictures, `signoff.csv` (written by `signoff run --record`) |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator, Icarus Verilog, KLayout, Python 3,
for `make model` only Rumur (Debian package `rumur`), and for the proof only
SymbiYosys (`sby`) with Yices. The ASAP7 PDK is read
where the flow installs it; none of its files are copied here.

## Use

| Command | Effect |
|---|---|
| `make` | builds both levels to GDS and hand-off views, then the hand-off reports and manifest, in `build/handoff/` |
| `make handoff` | collects the power, IR and BIST reports beside the views and writes the manifest |
| `make signoff` | rebuilds both levels, runs `signoff` on the bank and the top, then the own checks and last `make handoff` (4 h 24 min on 12 threads in release_1, before the hand-off step) |
| `make selftest` | runs each own check on a bad input, where it must fail |
| `make bench` | builds the testbench and runs its twelve runs |
| `make netsim`, `make power-ir`, `make analysis` | scan shift, four-state and BIST simulation of the final netlists; power of the three loads and IR drop; flat timing and final floorplan checks |
| `make vectors`, `make vectors-check` | regenerates the vectors and golden signature, or checks the committed ones |
| `make model` | runs the Murphi models (outside CI, about 4 minutes) |
| `make formal-restore` | proves the restore lookup's default unreachable (outside CI, about 2 minutes) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls |

`build/` holds every result and is not committed.

## Hand-off

Chip integration takes the block from `build/handoff/` alone. The folder
holds the files listed below for each level (`vrf_bank/`, `vrf_top/`), with
the reports in `reports/`.

| File | Content |
|---|---|
| `vrf_bank.gds`, `vrf_top.gds` | layout; the top's holds the bank's layout merged, and both place the SRAM (`fakeregfile_64x64`) by name only, because the kit has no layout for it |
| `vrf_bank.lef`, `vrf_top.lef` | abstract of the level |
| `*_slow.lib`, `*_typical.lib`, `*_fast.lib` | timing views at SS, TT and FF, tables over the input transition with the SDC's derates |
| `vrf_bank.v`, `vrf_top.v` | final netlist |
| `vrf_bank.spef`, `vrf_top.spef` | parasitics of the platform's one extraction corner (OpenRCX rules of the ASAP7 platform) |
| `*_func.sdc`, `*_shift.sdc`, `*_bist.sdc` | constraints of each mode |
| `reports/power_workload.rpt`, `power_third.rpt`, `power_idle.rpt` | power of each load at TT by level and by group (clock tree, registers, combinational), the SRAM estimate apart, and the load's share of full load |
| `reports/power.rpt` | the three loads with the idle and one-third ratios against their limits |
| `reports/ir.rpt`, `reports/ir_top_drop.png` | static IR drop at 1.25 times full load by rail and level, each level's share of the limit, the worst node of each rail, and a drop map of the top |
| `reports/bist.log` | bist_pin and bist_axi on the final netlists with good SRAMs and with a stuck cell: verdict, test cycles and signature of every BIST |
| `MANIFEST` | size, sha256, make target, stage and input stamp of every file, with the commit and state of the checkout |

The manifest step fails, naming the file, when a listed file is missing or
empty, and `make handoff-bad` (part of `make selftest`) shows it failing on
a copy of the folder. The power and IR reports are collected whatever their
verdicts, which `make power-ir` judges, and the manifest repeats each
verdict line. The step also fails when the BIST log does not show every run
with good SRAMs passing and every run with the stuck cell failing.
