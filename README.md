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

![Placed top level](runs/vrf_top_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the whole sign-off run are still open (section "Status").

## Targets and results

Figures are from commit 11d9575. The bank was placed by the flow of commit
e4b5a62 on the same RTL and bank flow. Each figure names the run that gave it,
and the run records are in `runs/`.

The table below gives each target of the specification against the latest
measured figure. "Placed" figures are read after global placement and timing
repair at SS (0.63 V, 100 C) with placement parasitics, an ideal clock, 5% OCV
and 30 ps setup uncertainty. They are estimates of the routed result, and the
SRAM has only a typical-corner model (derated by 10%), so its figures are
estimates too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained reads | 6 a cycle | 6.000 | `test=workload`, `make bench` |
| Sustained writes | 3 a cycle | 3.000 | `test=workload` |
| Read latency | at most 5 cycles | 4 cycles, every read checked | `test=workload` |
| Restore rate, full bank | 2 a cycle | 2.000 (16 registers in 8 cycles after a fixed start) | `test=restore` |
| Bank timing, placed | WNS no worse than -56 ps in every mode | func +155.3 ps, bist +155.3 ps, shift +4,605.5 ps, TNS 0 | bank_place_1 |
| Top timing, placed | WNS no worse than -56 ps in every mode | func +119.1 ps, bist +121.1 ps, shift +1,031.2 ps, TNS 0; read data back +30.6 ps on an estimated bank view | top_place_2 |
| Core clock, routed, SS with OCV; hold at FF | 900 MHz, slack >= 0 | not run | open |
| SLVT share | at most 28% | bank 6.3%, top 7.6% of instances | bank_place_1, top_place_2 |
| Bank outline | near 2:1 at 54% start | core 120.528 x 60.480 um (1.99), 53.3% start | bank_place_1 |
| Top channels | at most 10 um | 7.776 um | top_place_2 |
| Keep-out | 20 x 20 um between columns 3 and 4 | placed and routing blockage at (404.72, 103.12), 40.48 um of spine beside it | top_place_2 |
| Instances | about 222,000 | 29,623 a bank and 15,066 at the top placed (taps included), 252,050 in all; the estimate is corrected in the specification | bank_place_1, top_place_2 |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20; bank 30 of 30 and 20 of 20 | CI run of commit 11d9575 |
| IR drop, power ratios, DRC, LVS, BIST on the final netlist | specification section 10 | not run | open |

Bench figures come from `make bench` and `signoff run signoff/vrf_top.toml
--only lock,design,bench` (PASS, 16 of 16 bench items). The
commit-fold vectors were added for survivors of earlier mutant runs (top 28
of 30, bank 28 of 30 and 19 of 20).

## Status

Closed:

- RTL of every unit of both levels, one module per file, with `LEVELS` = 6
  (the value from 6 to 8 nearest the bank estimate; counts in the
  specification, section "Size").
- Python reference model with the BIST golden signature and directed vectors,
  and the two Murphi models (`make model`, about 4 minutes).
- The self-checking testbench with twelve runs (5.1 s in Verilator), passing
  on the RTL, and the same bench on each bank where it stands.
- Constraints by mode (`func`, `shift`, `bist`) for both levels, the flow of
  both levels through global placement and timing repair, and the floorplan
  and scan target check (`scripts/check_floorplan.py`).
- CI (`.ci/run`, which calls `make ci`): vector and model checks, `signoff
  --only lock,design,bench,mutants` on both levels, the bank flow through
  global placement with its checks and the early sign-off run, and the early
  sign-off run of the top on its synthesized netlist. A clean run took about
  33 minutes on this machine, over the 20 minutes aimed at, mostly in the
  bank placement (15 minutes) and the two mutant runs (11 minutes).

Open:

- Scan chains are not stitched (every scan input is tied to its own output),
  so the scan shift simulation and the chain limits are not yet checked.
- Clock trees, routing, GDS, hand-off views, the whole `signoff` run, power
  for the three loads, IR drop, DRC and LVS have not been run at either level.
  `make signoff` does not exist yet.
- The bank views used by the top come from the placed bank without a clock
  tree. Their clock pin carries 2.75 ns of tree delay, so read-data and
  BIST-compare slack at the top is not meaningful until the views are
  written after the bank's tree (record top_place_2, section 4).
- In shift mode OpenSTA stops the clock at an ICG whose test enable is held
  at 1, so the flow's own shift figure leaves about 3,100 gated registers at
  the top untimed, and the bank's shift figure is read with the case analysis
  on `scan_en` lifted. Only the whole `signoff` run times shift as written.
- Mutant survivors: top mutant 18 (a constant bit of the restore lookup's
  default level) is believed unreachable, since every register keeps a valid
  level-0 version, but no proof was run.
- A bank assertion in `vrf_bank.sv` fires at the first clock edge from a
  random start state before the pipelined reset arrives. The bench and the
  `signoff` bench runs start from a defined state, so it is not seen there.
- Coverage is not yet measured; it joins CI at RTL freeze.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `bank/`, `top/`, `models/` (own model of the SRAM macro) |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | Python reference model, BIST golden signature, vector generator, Murphi models |
| `tests/cases/` | vectors and directed cases written by the project |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by stage |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model` only, Rumur (Debian package `rumur`). The ASAP7 PDK is read
where the flow installs it; none of its files are copied here.

## Use

| Command | Effect |
|---|---|
| `make` | synthesizes and places both levels (`bank-place`, `top-place`) |
| `make bench` | builds the testbench and runs its twelve runs |
| `make vectors`, `make vectors-check` | regenerates the vectors and golden signature, or checks the committed ones |
| `make model` | runs the Murphi models (outside CI, about 4 minutes) |
| `make ci` | the CI checks; this is the test command that `.ci/run` calls |

`build/` holds every result and is not committed.
