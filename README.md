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

**Release 1.1 is commit 658594d** (tag `v1.1`). One `make signoff` from
a fresh clone of that commit, with an empty `build/`, gave **SIGNOFF PASS**
at `vrf_bank` and at `vrf_top`, and every one of its 14 steps passed: both
flows with the hand-off views and constraints, both sign-off runs, the clock
reports, scan, four-state reset and BIST simulation of the final netlists,
power of the three loads, IR drop, flat timing in every mode at SS and FF,
the final size, threshold, floorplan and hold-buffer checks, the view arcs
of both levels' late and early views, the comparison of the hand-off SDCs
with `constraints/`, and the hand-off folder with its manifest. The run took
3 h 10 min on this machine (run record release_4). Release 1.1 orders each
bank scan chain by clock gate and repairs hold with smaller margins, which
takes a bank from 4,552 hold buffers to 423 and the block from 290,274 logic
cells to 256,846 (section Release 1.1 against release 1.0.1). The RTL is frozen at commit
a667ded. Release 1.0.1 (commit 3459300, tag `v1.0.1`) is unchanged; run
record release_3 built it from a fresh clone of that commit.

## Targets and results

Figures are from release_4 (release 1.1, commit 658594d). `runs/signoff.csv`
holds the main figures of both levels, written by `signoff run --record` on a
development build of the same flow whose final databases, netlists and
sign-off figures are the same as release_4's (SHA-256 of `6_final.odb` and
`6_final.v` of both levels), and release_4's record check passed against it.
Timing is `signoff`'s, with extracted parasitics, 5% OCV, 30 ps setup and 8
ps hold uncertainty, at SS (0.63 V, 100 C), TT and FF. The SRAM has only a
typical-corner model, so paths through it, its power and the IR drop are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes; read latency; restores | 6 and 3; 5 cycles; 2 | 6.000 and 3.000; 4 cycles; 2.000 | bench, release_4 |
| Bank timing, every mode and corner | slack >= 0 | setup +17.7 ps (func, bist SS), hold +2.5 ps (FF), TNS 0 | release_4 |
| Top timing, every mode and corner | slack >= 0 | setup +27.3 ps (func, bist SS), hold +2.6 ps (FF), removal +12.3 ps (shift, FF), TNS 0 | release_4 |
| Flat timing across the hierarchy | slack >= 0 | setup +27.3 ps (SS), hold +18.2 ps (SS), +2.5 ps (FF), +11.6 ps (shift, FF) | release_4, `make flat-timing` |
| IR drop at full load | bank 0.5%, top 1.9% | bank 0.416% (VSS), top 1.449% (VDD) | release_4 |
| IR drop at 1.25 x full load (own) | 3% | 1.385% VDD, 1.270% VSS | release_4, `make ir` |
| Power, idle and one third | 15% and 45% | 5.47% and 34.23% of 69.09 mW of standard cells | release_4, `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 0, pass, 0 | release_4 |
| Clock slew; port skew | 60 ps; 55.6 ps | bank 28.0 ps, 26.2 ps; top 34.3 ps, 16.4 ps | release_4 |
| Slew, capacitance | 320 ps | met; worst bank 289.5 ps, top 308.2 ps | release_4 |
| Outline | bank 7,500 um2, top 100,800 um2 | 7,499.5 and 100,791.9 um2 | release_4 |
| SLVT share | at most 28% | bank 6.27%, top 9.09%, block 6.43% | release_4, `make final-checks` |
| Instances | routed plan +-15% | 268,119 with taps, -4.5% against the plan of 280,644 that the run read; the specification's plan is now this count | release_4, `make final-checks` |
| Hold buffers of a bank | at most 1,138, and 311 on scan hops | 423, 7 on scan hops | release_4, `make hold-count` |
| Scan, four-state reset, BIST on the final netlist | pass | pass (36 top and 4 bank chains; BIST signature 13f092183e124c34) | release_4, `make netsim` |
| Coverage, mutants | 90% | 100% lines and branches; mutants 29 of 30 top (survivor proved unreachable), 30 of 30 bank | release_4 |

## Release 1.1 against release 1.0.1

Release 1.0.1 (release_3) has the layout and figures of release 1.0
(release_2). Power is the project's (`make power`, standard cells at TT from
the testbench's activity, SRAMs apart) unless named as sign-off's; leakage
is sign-off's at TT. The block is eight banks and the top.

| Figure | Release 1.0.1 | Release 1.1 | Change |
|---|---|---|---|
| Hold buffers, bank (on scan hops) | 4,552 (3,113) | 423 (7) | -90.7% (-99.8%) |
| Hold buffers, top (on scan hops) | 2,197 (321) | 2,000 (159) | -9.0% |
| Hold buffers, block | 38,613 | 5,384 | -86.1% |
| Logic cells, bank / top / block | 34,345 / 15,514 / 290,274 | 30,213 / 15,142 / 256,846 | -12.0% / -2.4% / -11.5% |
| Instances with taps, block, against the routed plan of 280,644 | 301,547 (+7.4%) | 268,119 (-4.5%) | -11.1% |
| Cell area, bank / top (um2) | 3,961.4 / 1,835.7 | 3,662.9 / 1,778.6 | -7.5% / -3.1% |
| Standard-cell power at full load, TT: banks / top / block (mW) | 57.53 / 16.03 / 73.56 | 53.78 / 15.30 / 69.09 | -6.5% / -4.5% / -6.1% |
| Idle and one third, of full load | 5.11%, 34.13% | 5.47%, 34.23% | limits 15%, 45% |
| Leakage at TT, bank / top / block (mW) | 0.2986 / 0.0457 / 2.434 | 0.2982 / 0.0320 / 2.417 | -0.1% / -30.0% / -0.7% |
| Sign-off power at the workload, bank / top (mW) | 20.99 / 183.91 | 20.52 / 179.44 | -2.2% / -2.4% |
| Setup WNS at SS, bank / top (ps) | +21.6 / +11.7 | +17.7 / +27.3 | -3.9 / +15.6 |
| Hold WNS at FF, bank / top (ps) | +7.5 / +4.9 | +2.5 / +2.6 | -5.0 / -2.3 |
| Flat timing, setup at SS / hold at FF (ps) | +11.7 / +4.9 | +27.3 / +2.5 | |
| Wire length, bank / top (um) | 196,599 / 834,705 | 191,704 / 835,130 | -2.5% / +0.1% |

The idle power stays (3.76 and 3.78 mW), so its ratio rises as full load
falls. Bank setup at SS lost 3.9 ps on the same path through the same cells
(run record release_4), inside the record check's 2% of the period (22.2
ps). Hold at FF fell to +2.5 ps in the bank, as the repair's smaller margin
of 3 ps allows.

## Status

Closed:

- RTL of both levels, frozen at commit a667ded; reference model, vectors,
  Murphi models; testbench with coverage of 100% at both levels.
- Release 1.1: both levels SIGNOFF PASS in one clean `make signoff`, with
  every own check passing (release_4). Each bank scan chain is ordered by
  clock gate and then by location, and crosses from one gate's registers to
  the next only once (`scripts/check_floorplan.py` holds the placed bank to
  that rule in CI); hold is repaired with 3 ps on every path and 10 ps at the
  bank's ports, and the bank's broadcast and scan inputs count on a minimum
  delay of 40 ps, which the top delivers with at least 56.1 ps at FF (`make
  hold-budget`). `make final-checks` counts the hold buffers of both levels
  by cause and holds a bank to its limits (run records hold_1 and release_4).
- Release 1.0.1 (release_3): the layout and figures of release 1.0
  (release_2), from one clean `make signoff` of commit 3459300. The top's
  flow includes the routed repair stage (`make top-eco`), which in release_4
  swapped 5 slew drivers, inserted 1 hold buffer and routed 2 nets again.
- Bank views that are not optimistic: the views hold one clock-to-output
  table from the late analysis, while the early analysis takes the low end
  of the kit's pin capacitance ranges. The top's constraints derate the bank
  views' cell delays early by 0.86 (at most 0.871 allowed at SS in
  release_4, `make view-arcs`; run record views_2). In release_4 the views
  read hold from every bank output group 5.6 to 19.3 ps worse than flat
  timing, and the bank inputs within 3.6 ps of it.
- Top mutant 18, an inverted bit of the restore lookup's default in the bank
  (`rtl/bank/vrf_tags.sv`, line 102), is proved unreachable by induction
  (`make formal-restore`, 78 s, run record mutant_18). `signoff` still lists it
  as its one survivor, because its own proof does not finish on the flat top.
- The hand-off folder (`make handoff`, below) and the integration notes
  (*Versioned Speculation Register File: Integration*).
- Hand-off views and constraints that chip integration reads as they stand
  (integration notes, sections Hand-off views and Constraints), made and
  checked in release_4 (first on release_2's build, run record handoff_1):
  late and early Liberty views of each level and corner, with the footprint
  as area, `pg_pin` groups, related supply pins and leakage; early clock-to-output tables fitted to the earliest
  arrival, so the chip needs no derate of its own; late tables raised where
  the timer leaves a port net's wire out (75 of the top's 930 at SS, by up
  to 59.9 ps); and SDCs per mode and corner with the sign-off's reference
  register written out, which time to the same slack as `constraints/` at
  every port (`make handoff-sdc-check`).
- Flow stages hash their inputs' names relative to the checkout
  (`flow/common/stage.sh`, after release 1.1), so a checkout in another
  folder keeps its stamps: the top's synthesis stage of release_4's build
  hashes the same in its own clone and in a second clone on the same build,
  and every bank stage keeps its stamp. A build made before the change
  reruns the top's stages once.
- The own checks of what `signoff` does not measure, each seen to fail on a
  bad input (`make selftest`), and CI (`.ci/run`, which calls `make ci`).

Open:

- The SRAM has only a typical-corner model and no layout: its timing at SS
  and FF, its power (2 mW a macro) and the IR drop that rests on it are
  estimates.
- Hold at FF is +2.5 ps in the bank and +2.6 ps at the top (release_4),
  on repair margins of 3 ps; flat timing reads +2.5 ps. Setup at SS in the
  bank is 3.9 ps below release 1.0.1's, on the same path (run record
  release_4).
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
| `make signoff` | rebuilds both levels, runs `signoff` on the bank and the top, then the own checks (view arcs and the hand-off constraints among them, 14 steps) and last `make handoff` (3 h 10 min for the 14 steps of release_4) |
| `make top-eco`, `make top-clocks-cts` | the top's routed repair stage; the clock report after the tree on the placement estimate |
| `make selftest` | runs each own check on a bad input, where it must fail |
| `make bench` | builds the testbench and runs its twelve runs |
| `make netsim`, `make power-ir`, `make analysis` | scan shift, four-state and BIST simulation of the final netlists; power of the three loads and IR drop; flat timing, final floorplan checks and the view arcs |
| `make view-arcs` | times each level as its views are written and judges the hand-off's early and late views of both levels, and the bank views' early derate in the top's constraints, against the output arrivals |
| `make handoff-sdc-check` | times both levels in every mode at SS and FF with `constraints/` and with the hand-off SDCs, and requires the same slack at every port |
| `make bist-enable` | times every path from the BIST enable register in func and bist, with `constraints/` and with the hand-off SDCs, on the routed top at SS (setup) and FF (hold), and fails if an endpoint that the register reaches is not checked one core period after a rise and after a fall (part of `make final-checks`; `make bist-enable-early` runs it on the synthesized top in CI) |
| `make hold-count`, `make hold-diagnosis`, `make hold-budget` | hold buffers of both final databases by cause, judged against the bank's limits; the bank's clock-tree database with its hold buffers taken out, with the slack and skew that called each; the minimum input delay that the top delivers to each bank, against the bank's budget (the first and last are part of `make final-checks`) |
| `make vectors`, `make vectors-check` | regenerates the vectors and golden signature, or checks the committed ones |
| `make model` | runs the Murphi models (outside CI, about 4 minutes) |
| `make formal-restore` | proves the restore lookup's default unreachable (outside CI, about 2 minutes) |
| `make top-floorplan-check` | places the top and holds it to `flow/vrf_top/targets.toml` (utilization, keep-out, pin sides, bank positions and orientations, chains, routing layers), and the bump feed points in `signoff/vrf_top.toml` to those that `flow/vrf_top/bumps.py` derives from the floorplan (`make top-bumps` rewrites them) |
| `make ci` | the CI checks `ci-model`, `ci-lock-bench`, `ci-bank-place`, `ci-top-early` (with `make bist-enable-early`) and `ci-top-floorplan` (`make top-floorplan-check` on the placed bank's views); this is the test command that `.ci/run` calls |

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
