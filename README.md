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

The design is **not signed off**. One `make signoff` run from a clean
checkout of commit 6be2a12 (run record `runs/release_1.rst`) built both levels
to GDS and reached a verdict at both levels in every mode and corner. The bank
is signed off: the whole `signoff` run on that layout, at commit 6756e23, gave
**SIGNOFF PASS** (bank_signoff_3). The top gave SIGNOFF FAIL; its misses stand
in `signoff/pending` and under "Open" below. The RTL is frozen at commit
a667ded.

## Targets and results

Figures are from release_1 (flow of commit 6be2a12, RTL a667ded) and, for the
bank's verdict, bank_signoff_3 on the same layout. Timing is `signoff`'s, with
extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty, at SS
(0.63 V, 100 C), TT and FF. The SRAM has only a typical-corner model, so paths
through it, its power and the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads, writes; read latency; restores | 6 and 3; 5 cycles; 2 | 6.000 and 3.000; 4 cycles; 2.000 | bench in both whole runs |
| Bank timing, every mode and corner | slack >= 0 | setup +21.6 ps (func, bist SS), hold +7.5 ps (FF) | release_1, bank_signoff_3 |
| Top timing, every mode and corner | slack >= 0 | setup +5.2 ps (func, bist SS); hold +5.0 ps; removal -89.5 ps in shift (open) | release_1 |
| Flat timing across the hierarchy | slack >= 0 | setup -49.2 ps, hold -10.5 ps (func, bist), shift hold -96.4 ps (open) | release_1, `make flat-timing` |
| IR drop at full load | bank 0.5%, top 1.9% | bank 0.448%, top 1.465% (VDD) | release_1 |
| IR drop at 1.25 x full load (own) | 3% | 1.467% VDD, 1.368% VSS | release_1, `make ir` |
| Power, idle and one third | 15% and 45% | 5.15% and 33.94% of 72.03 mW of standard cells | release_1, `make power` |
| DRC, LVS, router | none | bank 0, pass, 0; top 465 M7.W.2 markers (open), pass, 0 | release_1 |
| Clock slew | 60 ps | bank 29.1 ps; top 78.0 ps at one register (open) | release_1 |
| SLVT share | at most 28% | bank 5.55%, top 9.44%, block 5.72% | `make final-checks` on release_1 |
| Instances | planned 252,050 +-15% | 299,184 with taps (+18.7%, open) | `make final-checks` on release_1 |
| Scan, four-state reset, BIST on the final netlist | pass | pass (36 top and 4 bank chains) | release_1, `make netsim` |
| Coverage, mutants | 90% | 100% lines and branches | both whole runs |

## Status

Closed:

- RTL of both levels, frozen at commit a667ded; reference model, vectors,
  Murphi models; testbench with coverage of 100% at both levels.
- The bank: SIGNOFF PASS (bank_signoff_3, whole run, lock compared).
- `make signoff` from a clean checkout to a verdict at both levels
  (release_1, 4 h 24 min on 12 threads), and the own checks of what `signoff`
  does not measure, each seen to fail on a bad input (`make selftest`).
- CI (`.ci/run`, which calls `make ci`).

Open (each in `signoff/pending` with figure and cause):

- Top removal in shift (-89.5 ps, reset synchronizers), slew on 16 spine pins,
  one clock leaf at 78.0 ps. The global-route hook of commit bfd50ee repairs all
  three at global route (run record top_grt_1) but has not run in a whole flow.
- Top DRC: M7 straps of 1.6 um broke M7.W.2 (465 markers); narrowed to 0.544 um
  every 2.7 um in commit 6756e23 (1.48% drop on the rebuilt grid), not yet
  through a whole flow.
- Top `levels`: release_1's bank run was FAIL on a stale pending row and its
  recorded figures; the bank now passes, and the top needs a whole rerun.
- Flat timing: broadcast setup -49.2 ps and scan-in hold -10.5 ps, which the
  bank views read 85 and 18 ps more optimistically.
- Instance count +18.7% on the placed plan; the final-checks script reads the
  placed table, not the routed correction of the specification.
- The own IR script compares the 1.25-times drop with the full-load bank
  share (0.562% against 0.5%), stricter than the specification.
- Top mutant 18 survives (believed unreachable, no proof run); the SRAM has
  only a typical-corner model.
- The top's routed picture (`runs/vrf_top_routed.png`) shows cells and macros
  of release_1 without wires.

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
| `make signoff` | rebuilds both levels, runs `signoff` on the bank and the top, then the own checks (4 h 24 min on 12 threads in release_1) |
| `make selftest` | runs each own check on a bad input, where it must fail |
| `make bench` | builds the testbench and runs its twelve runs |
| `make netsim`, `make power-ir`, `make analysis` | scan shift, four-state and BIST simulation of the final netlists; power of the three loads and IR drop; flat timing and final floorplan checks |
| `make vectors`, `make vectors-check` | regenerates the vectors and golden signature, or checks the committed ones |
| `make model` | runs the Murphi models (outside CI, about 4 minutes) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls |

`build/` holds every result and is not committed.
