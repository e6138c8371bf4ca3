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

The design is **not signed off**. Both levels are routed to GDS and the whole
`signoff` run has reached a verdict at both levels; the misses stand in
`signoff/pending` and under "Open" below. The RTL is frozen at commit a667ded.

## Targets and results

Figures are from the flow of commit 44e8fc8 (bank ECO of commit 26e516d) and the RTL of commit a859294, which synthesizes to the same netlists as the frozen RTL, from the runs named in the last column,
whose records are in `runs/` (table in `runs/runs.rst`). Timing is
`signoff`'s, with parasitics extracted from the routed layout, 5% OCV, 30 ps
setup and 8 ps hold uncertainty, at SS (0.63 V, 100 C), TT and FF. The SRAM
has only a typical-corner model (derated by 10%), so paths through it, its
power and the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes | 6 and 3 a cycle | 6.000 and 3.000 | `test=workload`, both whole runs |
| Read latency | at most 5 cycles | 4 cycles, every read checked | `test=workload` |
| Restore rate, full bank | 2 a cycle | 2.000 | `test=restore` |
| Bank timing, every mode, SS with OCV; hold also at FF | slack >= 0 | setup +18.7 ps (func, bist), +4,678 ps (shift); hold +1.4 ps at FF | bank_signoff_2 |
| Top timing, every mode | slack >= 0 | setup -31.1 ps in func and bist at SS (2 endpoints); removal -97.8 ps and hold -7.6 ps in shift | top_signoff_1 |
| Flat timing across the hierarchy | slack >= 0 | setup -33.9 ps (func, bist at SS), hold -4.6 ps (func, bist at FF) and -101.6 ps (shift, reset paths) | `make flat-timing` on the hand-off |
| SLVT share | at most 28% | bank 5.96%, top 9.27%, block 6.12% of logic cells | `make final-checks` |
| Bank outline | near 2:1 at 54% start | core 120.528 x 60.480 um (1.993), 53.3% start, 56.2% routed | `make final-checks` |
| Top channels | at most 10 um | 7.776 um | `make final-checks` |
| Keep-out | 20 x 20 um, between columns 3 and 4 | at (404.72, 103.12), no instance, pin or wire in it | `make final-checks` |
| IR drop, per rail | 3% at 1.25 x full load (bank 0.5%, top 1.9% at full load) | bank 0.649%, top 3.23% at full load (`signoff`); own drop at 1.25 x: top 2.06%, bank 0.81%, together 2.88% (VDD) | bank_signoff_2, top_signoff_1, `make ir` |
| Power, idle and one third | at most 15% and 45% of full load | idle 5.23% and one third 33.35% of the full load's 73.06 mW of standard cells (SAIF of the routed netlists at TT, 99.86% of pins annotated); SRAMs 32 mW apart | `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 30 markers in 209 sampled windows, 3 shorts, 167 markers | bank_signoff_2, top_signoff_1 |
| Scan | chains of one domain, at most 700 | 36 chains, longest 661, shift simulation passes on all | `make netsim-scan-bank netsim-scan-top` |
| Four-state reset check | no control output unknown | pass at both levels | `make netsim-xcheck-bank netsim-xcheck-top` |
| BIST on the final netlist | pass | `bist_pin` and `bist_axi` pass on the top netlist with the eight bank netlists, `bist_pass` high | `make netsim-bist` |
| Instances | about 222,000 | 280,644 with taps (bank 32,908, top 17,380), planned size corrected in the specification | `make final-checks` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; bank 30 and 20, top 29 and 20 | both whole runs |

## Status

Closed:

- RTL of every unit of both levels, one module per file, with `LEVELS` = 6,
  frozen at commit a667ded (section "RTL freeze" of the specification).
- Python reference model, directed vectors and the two Murphi models
  (`make model`, about 4 minutes).
- The self-checking testbench with twelve runs, passing on the RTL and, in
  `signoff`'s gate simulation, on the synthesized and final netlists of the
  bank. Coverage is 100% of lines and branches at both levels.
- The bank: scan chains, clock tree, routing, GDS, hand-off views
  (`make bank-handoff`) and the whole `signoff` run (SIGNOFF OPEN, only the IR
  drop pending).
- The top: scan chains, clock trees, routing, GDS and hand-off views
  (`make top-handoff`), and the whole `signoff` run, with the misses listed
  under "Open".
- `make signoff` and the project's own checks of what `signoff` does not
  measure (see "Use"), each seen to fail on a bad input (`make selftest`).
- CI (`.ci/run`, which calls `make ci`): vector and model checks; `signoff
  --only lock,design,bench,mutants,coverage` on both levels; the bank flow
  through global placement with its checks and the early sign-off run; and the
  early sign-off run of the top on its synthesized netlist.

Open:

- The whole `signoff` run of the top (top_signoff_1) gave SIGNOFF FAIL. Its
  misses by class, each in `signoff/pending` with figure and cause:
  router markers (167) and LVS shorts (3) from detailed routing stopped after
  two passes; setup -31.1 ps on the BIST compare path and removal -97.8 ps and
  hold -7.6 ps on the reset paths in shift, and slew on 11 spine pins, which
  the ECO stage (not run in this pass) repairs; clock slew of one register
  (106.9 ps at TT against 60 ps); IR drop 3.23% against the top's 1.9% share;
  and the levels check, which waits for the bank. Two more failures of that
  run are fixed since: gate simulation (the bank's assertions from a random
  start, RTL commit a667ded; `--only gatesim` passes 24 of 24) and a crossing
  entry that matched nothing (`--only crossings` passes).
- The bank is SIGNOFF OPEN on its IR drop (0.649% against 0.5%), which needs a
  denser grid over the SRAMs and a new route.
- The own IR drop at 1.25 times full load (`make ir`) misses each level's
  share (top 2.06%, bank 0.81%), though the sum, 2.88%, lies under 3%.
  `signoff`'s bank power takes the SRAM's Liberty power (13.8 mW for two)
  where the own script takes the 2 mW estimate, so its top drop is higher.
- Bank hold at FF is +1.4 ps alone and -4.6 ps in flat timing, below the
  margin that flat timing needs.
- The top's stage stamps do not match its routed database, which was built by
  direct flow targets with the route stopped after two passes; `make` rebuilds
  it from the committed files with the full route. No `make signoff` run from a
  clean checkout has been completed yet; the verdicts above come from the same
  steps run one by one in the working checkout.
- CI takes about 35 minutes, over the 20 minutes aimed at, mostly in the bank
  placement and the mutant runs.
- Top mutant 18 (a constant bit of the restore lookup's default level)
  survives; it is believed unreachable, since every register keeps a valid
  level-0 version, but no proof was run.
- The SRAM has only a typical-corner model, so figures through it are
  estimates.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `bank/`, `top/`, `models/` (own model of the SRAM macro) |
| `tb/` | self-checking top-level testbench (Verilator), and `netlist/` for the gate-level checks |
| `model/` | Python reference model, BIST golden signature, vector generator, Murphi models |
| `tests/cases/` | vectors and directed cases written by the project |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by stage |
| `scripts/` | the project's own checks: floorplan and scan targets, clock report, scan and four-state simulation, flat timing, power and IR drop, final checks |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | table of runs, run records, layout pictures, `signoff.csv` (written by `signoff run --record`) |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model` only, Rumur (Debian package `rumur`). The ASAP7 PDK is read
where the flow installs it; none of its files are copied here.

## Use

| Command | Effect |
|---|---|
| `make` | builds both levels to GDS and hand-off views in `build/handoff/` |
| `make signoff` | rebuilds both levels, runs `signoff` on the bank and the top, then the own checks (about five hours on 8 cores) |
| `make selftest` | runs each own check on a bad input, where it must fail |
| `make bench` | builds the testbench and runs its twelve runs |
| `make netsim`, `make power-ir`, `make analysis` | scan shift, four-state and BIST simulation of the final netlists; power of the three loads and IR drop; flat timing and final floorplan checks |
| `make vectors`, `make vectors-check` | regenerates the vectors and golden signature, or checks the committed ones |
| `make model` | runs the Murphi models (outside CI, about 4 minutes) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls |

`build/` holds every result and is not committed.
