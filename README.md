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

Both levels reach **SIGNOFF PASS** in whole `signoff` runs of this session's
build: the bank on the layout that release_1 gave and that an empty build
reproduced (bank_signoff_4), and the top in top_route_6 (flow of commit
863740e, with the routed repair stage). One own check is still open: flat
timing finds a hold miss of 10.4 ps at SS from bank 0's read data into the
BIST signature, which the bank views read too well. The routed repair now
covers it, and its rerun on the same layout (top_route_6b, at the commit that
adds the derate) passes the flat sessions that were run (see "Open"). The runs
came from the working checkout, so the design is **not yet signed off**: that
needs one clean `make signoff` with every own script passing, which is the
release run. The RTL is frozen at commit a667ded.

## Targets and results

Bank figures are from bank_signoff_4, top and block figures from top_route_6
and its own checks. Timing is `signoff`'s, with extracted parasitics, 5% OCV,
30 ps setup and 8 ps hold uncertainty, at SS (0.63 V, 100 C), TT and FF. The
SRAM has only a typical-corner model, so paths through it, its power and the
IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes; read latency; restores | 6 and 3; 5 cycles; 2 | 6.000 and 3.000; 4 cycles; 2.000 | bench in every whole run |
| Bank timing, every mode and corner | slack >= 0 | setup +21.6 ps (func, bist SS), hold +7.5 ps (FF) | bank_signoff_4 |
| Top timing, every mode and corner | slack >= 0 | setup +20.0 ps (func, bist SS), hold +4.7 ps (FF), removal +8.3 ps (shift, FF) | top_route_6 |
| Flat timing across the hierarchy | slack >= 0 | top_route_6: setup +21.7 ps, hold -10.4 ps at SS on 5 BIST signature bits from bank 0; top_route_6b (repair with the bank-output derate): hold +12.8 ps SS, +4.6 ps FF, setup +20.2 ps, in four of six flat sessions | `make flat-timing` |
| IR drop at full load | bank 0.5%, top 1.9% | bank 0.448%, top 1.483% (VDD) | bank_signoff_4, top_route_6 |
| IR drop at 1.25 x full load (own) | 3% | 1.466% VDD, 1.344% VSS | top_route_6, `make ir` |
| Power, idle and one third | 15% and 45% | 5.11% and 34.06% of 73.44 mW of standard cells | top_route_6, `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 0, pass, 0 | bank_signoff_4, top_route_6 |
| Clock slew; port skew | 60 ps; 55.6 ps | bank 29.1 ps, 30.8 ps; top 33.4 ps, 21.3 ps | bank_signoff_4, top_route_6 |
| Slew, capacitance | 320 ps | bank met; top met, worst 279.9 ps | top_route_6 |
| Outline | bank 7,500 um2, top 100,800 um2 | 7,499.5 and 100,791.9 um2 | bank_signoff_4, top_route_6 |
| SLVT share | at most 28% | bank 5.55%, top 12.88%, block 5.94% | `make final-checks` on top_route_6 |
| Instances | routed plan 280,644 +-15% | 301,566 with taps (+7.5%) | `make final-checks` on top_route_6 |
| Scan, four-state reset, BIST on the final netlist | pass | pass (36 top and 4 bank chains) | top_route_6, `make netsim` |
| Coverage, mutants | 90% | 100% lines and branches; mutants 29 of 30 top (survivor proved unreachable), 30 of 30 bank | every whole run |

## Status

Closed:

- RTL of both levels, frozen at commit a667ded; reference model, vectors,
  Murphi models; testbench with coverage of 100% at both levels.
- The bank: SIGNOFF PASS (bank_signoff_4, whole run, lock compared, outline
  goal met).
- The top: SIGNOFF PASS (top_route_6, whole run with `--record`, lock
  compared, 29 checks). The setup miss at u_port.rf_ready came from hold
  buffers that the repairs put on the shared start of the core inputs' fanout
  without a setup guard, while every input path is derated over the whole
  700 ps of insertion. Hold buffers now keep 80 ps of setup slack on the paths
  through them. The spine slew is closed by repeaters spaced at 120 um, and
  reset removal in shift by a 25 ps margin at global route.
- A routed repair stage in the chain of `make` (`make top-eco`): extraction in
  a session of its own, threshold swaps, sizing, buffers and hold repair, then
  incremental global and detailed routing of the touched nets only. In
  top_route_6 it swapped six drivers and routed nothing.
- Top mutant 18, an inverted bit of the restore lookup's default in the bank
  (`rtl/bank/vrf_tags.sv`, line 102), is proved unreachable by induction
  (`make formal-restore`, 78 s, run record mutant_18). `signoff` still lists it
  as its one survivor, because its own proof does not finish on the flat top.
- Bank timing views that agree with flat timing at the inputs within 4 ps
  (run record views_1); the top's hand-off views now carry the SDC's derates
  and leave the sensor keep-out free in their LEF.
- `make signoff` from a clean checkout to a verdict at both levels
  (release_1), the own checks of what `signoff` does not measure, each seen to
  fail on a bad input (`make selftest`), and CI (`.ci/run`, which calls
  `make ci`).

Open (each in `signoff/pending` with figure and cause):

- Flat timing: hold -10.4 ps at SS in func and bist in top_route_6, from bank
  0's read data through one gate into five bits of u_bist.signature (TNS -39.7
  ps). The bank views read hold from every bank's read data 35 ps too well, so
  sign-off on the views passes it. The routed repair derates the views'
  output arcs for its hold pass; on the same layout (top_route_6b) it added 12
  hold buffers, routed 25 nets again, and flat hold rose to +12.8 ps at SS,
  with slack, electrical and clocks passing in sign-off. Not yet in a whole
  run.
- No clean `make signoff` has run on this flow yet; it is the release run.
- The SRAM has only a typical-corner model.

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
| `make top-eco`, `make top-clocks-cts` | the top's routed repair stage; the clock report after the tree on the placement estimate |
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
