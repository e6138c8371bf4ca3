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

**Release 1.2 is commit e53d60f** (tag `v1.2`). One `make signoff` from
a fresh clone of that commit, with an empty `build/`, gave **SIGNOFF PASS**
at `vrf_bank` and at `vrf_top`, and every one of its 14 steps passed: both
flows with the hand-off views and constraints, both sign-off runs, the clock
reports, scan, four-state reset and BIST simulation of the final netlists,
power of the three loads, IR drop, flat timing in every mode at SS and FF,
the final size, threshold, floorplan, hold-buffer and BIST enable checks,
the view arcs of both levels' late and early views, the comparison of the
hand-off SDCs with `constraints/`, and the hand-off folder with its
manifest. The run took 2 h 54 min on this machine (run record release_5).
Release 1.2 times the BIST enable register's switch at the core period in
every mode and `scan_en`'s at the top in shift (section Release 1.2 against
release 1.1), and CI holds the
placed top to its floorplan targets and the committed bump list. The RTL is
frozen at commit a667ded. Release 1.1 (commit 658594d, tag `v1.1`, run
record release_4) and release 1.0.1 (commit 3459300, tag `v1.0.1`, run
record release_3) are unchanged. Commit 034d099, after release 1.2, changes
only how `make bist-enable` reads a path's capture edge, which CI needed on
the placed bank's views; on release_5's build it gives the release's result.
The commits after it change no design, constraint, flow or test file: the
interface document now also gives the `clk` cycle from which a read shows an
ERROR clear, and that the last AXI transaction after `rst_n` is asserted can
be taken on the second `aclk` edge and is answered SLVERR.

## Targets and results

Figures are from release_5 (release 1.2, commit e53d60f). `runs/signoff.csv`
holds the main figures of both levels, written by `signoff run --record` on a
development build of the same flow whose final databases, netlists and
sign-off figures are the same as release_5's (SHA-256 of `6_final.odb` and
`6_final.v` of both levels), and release_5's record check passed against it.
Timing is `signoff`'s, with extracted parasitics, 5% OCV, 30 ps setup and 8
ps hold uncertainty, at SS (0.63 V, 100 C), TT and FF. The SRAM has only a
typical-corner model, so paths through it, its power and the IR drop are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes; read latency; restores | 6 and 3; 5 cycles; 2 | 6.000 and 3.000; 4 cycles; 2.000 | bench, release_5 |
| Bank timing, every mode and corner | slack >= 0 | setup +17.7 ps (func, bist SS), hold +2.5 ps (FF), TNS 0 | release_5 |
| Top timing, every mode and corner | slack >= 0 | setup +27.3 ps (func, bist SS), hold +2.6 ps (FF), removal +12.3 ps (shift, FF), TNS 0 | release_5 |
| Flat timing across the hierarchy | slack >= 0 | setup +27.3 ps (SS), hold +18.2 ps (SS), +2.5 ps (FF, every mode) | release_5, `make flat-timing` |
| Paths from the BIST enable register (own) | every endpoint checked at SS and FF from a rise and a fall | 80 of 80 in func and bist; setup +170.1 ps (SS), hold +46.6 ps (FF) | release_5, `make bist-enable` |
| IR drop at full load | bank 0.5%, top 1.9% | bank 0.416% (VSS), top 1.449% (VDD) | release_5 |
| IR drop at 1.25 x full load (own) | 3% | 1.385% VDD, 1.270% VSS | release_5, `make ir` |
| Power, idle and one third | 15% and 45% | 5.47% and 34.23% of 69.09 mW of standard cells | release_5, `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 0, pass, 0 | release_5 |
| Clock slew; port skew | 60 ps; 55.6 ps | bank 28.0 ps, 26.2 ps; top 34.3 ps, 16.4 ps | release_5 |
| Slew, capacitance | 320 ps | met; worst bank 289.5 ps, top 308.2 ps | release_5 |
| Outline | bank 7,500 um2, top 100,800 um2 | 7,499.5 and 100,791.9 um2 | release_5 |
| SLVT share | at most 28% | bank 6.27%, top 9.09%, block 6.43% | release_5, `make final-checks` |
| Instances | routed plan +-15% | 268,119 with taps, +0.0% against the specification's plan | release_5, `make final-checks` |
| Hold buffers of a bank | at most 1,138, and 311 on scan hops | 423, 7 on scan hops | release_5, `make hold-count` |
| Scan, four-state reset, BIST on the final netlist | pass | pass (36 top and 4 bank chains; BIST signature 13f092183e124c34) | release_5, `make netsim` |
| Coverage, mutants | 90% | 100% lines and branches; mutants 29 of 30 top (survivor proved unreachable), 30 of 30 bank | release_5 |

## Release 1.2 against release 1.1

Release 1.2 changes constraints, checks and documents, and no RTL,
floorplan or flow setting. The bank's flow reads the same inputs as in
release 1.1. The top's flow differs in its routed repair, which now times
the BIST enable register's paths, and it made the same changes as in
release 1.1 (5 slew drivers swapped, 1 hold buffer, 2 nets routed again).
Release 1.1's figures are release_4's and release 1.2's are release_5's.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Modes that time the BIST enable register's switch | none: func held it low and bist high, at both levels | func and bist at both levels, and the hand-off SDCs |
| Endpoints that the register reaches, checked from a rise and a fall at SS and FF (`make bist-enable`) | 0 of 80 in func and bist (release 1.1's case analysis on release 1.2's synthesized top, `make bist-enable-bad`) | 80 of 80 in func and bist |
| Worst slack from the register, setup at SS / hold at FF (ps) | not timed | +170.1 (into `u_bank7`) / +46.6 (into `u_bank0`) |
| Modes that time `scan_en`'s switch at the top | none: func and bist held it low, shift high | shift, at 10 ns |
| Worst slack from `scan_en` in shift, setup at SS / hold at FF (ps) | not timed | +6,004.0 (into `u_bank7`) / +32.3 |
| Sign-off exceptions, bank / top | 3 / 14 | 2 / 11 |
| Timed endpoints, top | 13,934 | 15,004 |
| Setup at SS / hold at FF, bank (ps) | +17.7 / +2.5 | +17.7 / +2.5 |
| Setup at SS / hold at FF, top (ps) | +27.3 / +2.6 | +27.3 / +2.6 |
| CI checks | 4; the placed bank's floorplan only | 5; the placed top's floorplan and the bump list too |

Every other main figure of `runs/signoff.csv` is unchanged. Release 1.1
against release 1.0.1 is in run record release_4.

## Status

Closed:

- RTL of both levels, frozen at commit a667ded; reference model, vectors,
  Murphi models; testbench with coverage of 100% at both levels.
- Release 1.2: both levels SIGNOFF PASS in one clean `make signoff`, with
  every own check passing (release_5). No mode holds the BIST enable
  register (`u_bist/bc_bist_en`) by case analysis at either level, because
  it switches with the clocks running when a run starts and ends, so
  sign-off, flat timing, the top's routed repair and the hand-off SDCs time
  its paths at the core period. `make bist-enable` (part of `make
  final-checks`, and on the synthesized top in CI) fails if an endpoint
  that the register reaches is not checked from a rise and a fall at SS and
  FF; release 1.1's constraints leave all 80 unchecked (`make
  bist-enable-bad`). The top's shift mode leaves `scan_en` free for the
  same reason, since the tester switches it between shift and capture with
  both clocks at 10 ns, so its tree and the capture cycle are timed there.
- The interface document gives, cycle by cycle, when the AXI ready outputs
  rise and when they fall after `rst_n`, which `clk` cycle a register read
  returns and an ERROR clear covers, when the BIST status fields change,
  when a late `bist_start` may still start a run, and the restore length.
- CI holds the placed top to its floorplan targets (utilization, keep-out,
  pin sides, bank positions and orientations, chains, routing layers) and
  the bump feed points in `signoff/vrf_top.toml` to the floorplan (`make
  top-floorplan-check` in `ci-top-floorplan`). `make top-keepout-bad`,
  `make top-pin-side-bad` and `make top-bumps-stale` (part of `make
  selftest`) show each failing on a keep-out moved 4 um, on `rd_valid[0]`
  moved to the north edge and on one altered feed point.
- Release 1.1 (release_4): each bank scan chain is ordered by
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
- Hold at FF is +2.5 ps in the bank and +2.6 ps at the top (release_5),
  on repair margins of 3 ps; flat timing reads +2.5 ps. Setup at SS in the
  bank is 3.9 ps below release 1.0.1's, on the same path (run record
  release_4).
- CI took 1,258 s (21 minutes) on commit 0f121c0 with the machine
  otherwise idle, and 1,602 and 1,667 s beside a release run (run record
  release_5, section 4), over the requirements' aim of 20 minutes. The new check of the top's floorplan took about 3.5
  minutes of it in a run of its own at four threads.
- CI's floorplan check of the top requires four chains that hold every top
  flop, but not their scan port indices (32 to 35), which only the scan
  simulation of the final netlists checks (`make netsim`). The top's placed
  check of supplies, macro legality and grid (`placed_check.tcl`, about 100
  s) stays out of CI and runs in `make top-ci`.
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
| `make signoff` | rebuilds both levels, runs `signoff` on the bank and the top, then the own checks (view arcs and the hand-off constraints among them, 14 steps) and last `make handoff` (2 h 54 min for the 14 steps of release_5) |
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
