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

**Release 1.0.1 is commit 3459300** (tag `v1.0.1`). One `make signoff`
from a fresh clone of that commit, with an empty `build/`, gave **SIGNOFF
PASS** at `vrf_bank` and at `vrf_top`, and every one of its 14 steps passed:
both flows with the hand-off views and constraints, both sign-off runs, the
clock reports, scan, four-state reset and BIST simulation of the final
netlists, power of the three loads, IR drop, flat timing in every mode at SS
and FF, the final size, threshold and floorplan checks, the view arcs of both
levels' late and early views, the comparison of the hand-off SDCs with
`constraints/`, and the hand-off folder with its manifest. The run took 2 h
57 min on this machine (run record release_3). Its layout is release 1.0's
(commit 05e6446, tag `v1.0`, run record release_2) byte for byte, and every
sign-off figure is the same. The RTL is frozen at commit a667ded.

## Targets and results

Figures are from release_3 (release 1.0.1, commit 3459300), which repeats
release_2's (release 1.0) to the last digit; `runs/signoff.csv` holds the
main figures of both levels, written by `signoff run --record` on release_2's
build, and release_3's record check passed against it. Timing is `signoff`'s, with
extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty, at SS
(0.63 V, 100 C), TT and FF. The SRAM has only a typical-corner model, so
paths through it, its power and the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes; read latency; restores | 6 and 3; 5 cycles; 2 | 6.000 and 3.000; 4 cycles; 2.000 | bench, release_3 |
| Bank timing, every mode and corner | slack >= 0 | setup +21.6 ps (func, bist SS), hold +7.5 ps (FF), TNS 0 | release_3 |
| Top timing, every mode and corner | slack >= 0 | setup +11.7 ps (func, bist SS), hold +4.9 ps (FF), removal +6.5 ps (shift, FF), TNS 0 | release_3 |
| Flat timing across the hierarchy | slack >= 0 | setup +11.7 ps (SS), hold +9.2 ps (SS), +4.9 ps (FF), +3.7 ps (shift, FF) | release_3, `make flat-timing` |
| IR drop at full load | bank 0.5%, top 1.9% | bank 0.448%, top 1.483% (VDD) | release_3 |
| IR drop at 1.25 x full load (own) | 3% | 1.466% VDD, 1.336% VSS | release_3, `make ir` |
| Power, idle and one third | 15% and 45% | 5.11% and 34.13% of 73.56 mW of standard cells | release_3, `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 0, pass, 0 | release_3 |
| Clock slew; port skew | 60 ps; 55.6 ps | bank 29.1 ps, 30.8 ps; top 41.9 ps, 23.0 ps | release_3 |
| Slew, capacitance | 320 ps | met; worst bank 307.1 ps, top 293.0 ps | release_3 |
| Outline | bank 7,500 um2, top 100,800 um2 | 7,499.5 and 100,791.9 um2 | release_3 |
| SLVT share | at most 28% | bank 5.55%, top 13.63%, block 5.98% | release_3, `make final-checks` |
| Instances | routed plan 280,644 +-15% | 301,547 with taps (+7.4%) | release_3, `make final-checks` |
| Scan, four-state reset, BIST on the final netlist | pass | pass (36 top and 4 bank chains; BIST signature 13f092183e124c34) | release_3, `make netsim` |
| Coverage, mutants | 90% | 100% lines and branches; mutants 29 of 30 top (survivor proved unreachable), 30 of 30 bank | release_3 |

## Status

Closed:

- RTL of both levels, frozen at commit a667ded; reference model, vectors,
  Murphi models; testbench with coverage of 100% at both levels.
- Release 1.0.1: both levels SIGNOFF PASS in one clean `make signoff`, with
  every own check passing, the hand-off views and SDCs among them
  (release_3); the same layout and figures as release 1.0 (release_2). The top's flow includes the routed
  repair stage (`make top-eco`), which in release_2 swapped 10 cells to SLVT
  and 6 slew drivers and routed no net again.
- Bank views that are not optimistic: the views hold one clock-to-output
  table from the late analysis, while the early analysis takes the low end
  of the kit's pin capacitance ranges. The top's constraints derate the bank
  views' cell delays early by 0.86 (at most 0.873 allowed at SS, `make
  view-arcs`, run record views_2). In release_2 the views read hold from
  every bank output group 4.9 to 19.8 ps worse than flat timing, and the bank
  inputs within 2.6 ps of it.
- Top mutant 18, an inverted bit of the restore lookup's default in the bank
  (`rtl/bank/vrf_tags.sv`, line 102), is proved unreachable by induction
  (`make formal-restore`, 78 s, run record mutant_18). `signoff` still lists it
  as its one survivor, because its own proof does not finish on the flat top.
- The hand-off folder (`make handoff`, below) and the integration notes
  (*Versioned Speculation Register File: Integration*).
- Hand-off views and constraints that chip integration reads as they stand
  (integration notes, sections 8.4 and 8.5), made and checked in release_3
  (first on release_2's build, run record handoff_1): late and early Liberty views of each level
  and corner, with the footprint as area, `pg_pin` groups, related supply
  pins and leakage; early clock-to-output tables fitted to the earliest
  arrival, so the chip needs no derate of its own; late tables raised where
  the timer leaves a port net's wire out (86 of the top's 930 at SS, by up
  to 64.9 ps); and SDCs per mode and corner with the sign-off's reference
  register written out, which time to the same slack as `constraints/` at
  every port (`make handoff-sdc-check`).
- The own checks of what `signoff` does not measure, each seen to fail on a
  bad input (`make selftest`), and CI (`.ci/run`, which calls `make ci`).

Open:

- The SRAM has only a typical-corner model and no layout: its timing at SS
  and FF, its power (2 mW a macro) and the IR drop that rests on it are
  estimates.
- Release 1.1, hold buffers of the bank (run record hold_1): main's flow now
  orders each scan chain by clock gate, repairs hold with 3 ps on every path
  and 10 ps at the ports, and counts on a minimum input delay of 40 ps at the
  bank's broadcast and scan inputs, under the 44.8 ps that the top delivers
  at FF. A bank rebuilt so held 423 hold buffers against 4,552 (7 on scan
  hops against 3,113) and 30,213 instances against 34,345, and passed every
  sign-off check but the record of release 1.0's figures; its setup at SS
  fell from +21.6 to +17.7 ps and its hold at FF from +7.5 to +2.5 ps. The
  top has not been rebuilt on these banks, and `make signoff` of main has not
  run: the figures above are release 1.0.1's, whose flow is commit 3459300.
  `runs/signoff.csv`, the planned size and the size figures of the
  specification follow in release 1.1.
- The top's flow stages hash the bank's LEF by its absolute path, so a
  checkout in another folder rebuilds the top although nothing changed.
- `signoff/pending` is empty.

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
| `make signoff` | rebuilds both levels, runs `signoff` on the bank and the top, then the own checks (view arcs and the hand-off constraints among them, 14 steps) and last `make handoff` (2 h 57 min for the 14 steps of release_3) |
| `make top-eco`, `make top-clocks-cts` | the top's routed repair stage; the clock report after the tree on the placement estimate |
| `make selftest` | runs each own check on a bad input, where it must fail |
| `make bench` | builds the testbench and runs its twelve runs |
| `make netsim`, `make power-ir`, `make analysis` | scan shift, four-state and BIST simulation of the final netlists; power of the three loads and IR drop; flat timing, final floorplan checks and the view arcs |
| `make view-arcs` | times each level as its views are written and judges the hand-off's early and late views of both levels, and the bank views' early derate in the top's constraints, against the output arrivals |
| `make handoff-sdc-check` | times both levels in every mode at SS and FF with `constraints/` and with the hand-off SDCs, and requires the same slack at every port |
| `make hold-count`, `make hold-diagnosis`, `make hold-budget` | hold buffers of both final databases by cause, judged against the bank's limits; the bank's clock-tree database with its hold buffers taken out, with the slack and skew that called each; the minimum input delay that the top delivers to each bank, against the bank's budget (the first and last are part of `make final-checks`) |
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
| `*_slow.lib`, `*_typical.lib`, `*_fast.lib` | late timing views at SS, TT and FF, tables over the input transition with the SDC's derates, footprint area, supplies and leakage (the chip's max library) |
| `*_slow_early.lib`, `*_typical_early.lib`, `*_fast_early.lib` | early timing views, clock-to-output tables fitted to the earliest arrival (the chip's min library) |
| `vrf_bank.v`, `vrf_top.v` | final netlist |
| `vrf_bank.spef`, `vrf_top.spef` | parasitics of the platform's one extraction corner (OpenRCX rules of the ASAP7 platform) |
| `*_MODE_CORNER.sdc` | constraints of each mode (`func`, `shift`, `bist`) and corner (`slow`, `typical`, `fast`), every delay resolved, generated by `scripts/handoff_sdc.tcl` |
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
