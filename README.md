# Feldkirch-RFC

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It refines a
segmentation trimap into a matte with a color-guided filter at half resolution,
fills and blurs the background by normalized convolution, and blends every
full-resolution pixel with the blurred background. The block is one flat ASAP7
level, `rfc`, at 1.0 GHz, with eight SRAM macros on the memory release that
withdraws the 256x256 macro.

![Routed layout](runs/rfc_route_small.png)

The design is **signed off**: `make signoff SIGNOFF_ARGS=--record`, run
from a clean clone of commit 57a4e88 with an empty build folder, built every
stage from RTL to a routed, filled GDS and the hand-off views, passed the
project's own checks and ended **SIGNOFF PASS** (27 passed; lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge there, the
lock because the clone lay outside the project folder). The same flow in the
project's checkout passed with lock and record compared (29 passed). The
figures below come from the clean run (runs/full-pass-2.rst, runs/runs.csv rows
grt-7 to signoff-3, runs/signoff.csv), with the flow of commits 0595b88 and
57a4e88.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, 1.0 GHz | +9.0 ps (func; shift +860.3 ps), TT +220.3 ps, FF +314.1 ps | `signoff run`, signoff-3 |
| Hold at SS, TT and FF, 8 ps uncertainty | FF +13.8 ps, SS +19.6 ps, TT +25.3 ps, the same in shift | `signoff run`, signoff-3 |
| Clock tree from the west edge | core_clk latency 403 ps at SS, skew 79 ps, port skew 26.8 ps, clock slew 33.0 ps | `signoff run` (clocks), signoff-3 |
| SRAM clock lead at least 60 ps at FF | 68.9 to 92.1 ps at FF (105.6 to 144.4 ps at SS) on the extracted tree | `make final-clock-report`, signoff-3, runs/full-pass-2.rst |
| Sustained throughput, one pixel per two cycles | 32,768 cycles for 16,384 pixels: 2.0 | bench `+test=workload` |
| Composition latency at most 12 cycles | 7 to 8 cycles | bench, all runs |
| Power on the workload | 69.2 mW at TT (SRAMs 47.2 mW from their Liberty, clock 4.2 mW, leakage 1.2 mW) | `signoff run` (power), signoff-3 |
| Static IR drop at most 3% per rail | 0.86% (6.0 mV) on VDD, 0.82% on VSS, fed at the M9 pins | `signoff run` (ir), signoff-3 |
| Slew at most 320 ps at SS | worst 259.6 ps; capacitance worst 12.5 fF of 23.0 | `signoff run` (electrical), signoff-3 |
| DRC, LVS, routing | 0 router violations; DRC 0 on the windows run; LVS metal traced to the cells' pins (the kit has no device deck) | `signoff run`, signoff-3 |
| SLVT at most 35% of cells | 16.9% after synthesis, 14.8% in the final netlist (13,200 of 89,479) | `scripts/slvt_share.py` (`make checks`, `make final-check`), signoff-3 |
| No trace of the withdrawn 256x256 macro in any view | none in the platform view, netlist, databases, GDS and hand-off views | `make check-withdrawn`, signoff-3 |
| About 52,000 cells, eight macros | 64,661 cells after synthesis; 62,096 counted by the size check (buffers and ties aside); 8 macros | `signoff run` (size), signoff-3 |
| Outline 2:1 from 53% utilization | die 254.88 x 129.60 um (33,032.4 um2), core 250.56 x 125.28 um; cells and macros 62.6% of the core when routed | `make place-check`, `signoff run` |
| Full scan in 16 chains | 15 chains of 688 or 689 core_clk flops, one of 126 fabric_clk flops | `make final-check`, `make scan-shift`, signoff-3 |
| Testbench coverage and mutants | lines 99.6%, branches 98.2%; mutants 27 of 30 and 18 of 20 caught | `signoff run` (coverage, mutants), signoff-3 |

The block is one flat level, so its flat timing is the sign-off's timing.

## RTL freeze

The RTL is frozen from the commit that adds this section, with
`SOLVE_MULTIPLIERS` = 6. Synthesized standard-cell area 8,558.4 um2, macro
area 8,075.8 um2; at 53% utilization the core is 250.56 x 125.28 um and the
die 254.88 x 129.60 um, 33,032.4 um2 (`doc/specification.rst`, RTL freeze).
From here on an RTL change needs a reason from a report, a review or a
failing test, and CI runs the testbench's coverage.

## Closed and open

Closed:

- Specification, interface, review table (R1 to R10 and S1 to S4) and the
  bit-true model with its accuracy study (REG_MIN = 64).
- The whole RTL at full size with its unit tests and the self-checking
  testbench; RTL freeze.
- The flow from synthesis to GDS: floorplan, power grid, placement with port
  buffers and tie cells, 16 scan chains, the clock tree with SRAM taps,
  functional and shift-mode repair, global and detailed route, the
  threshold-swap ECO, fill, GDS and the hand-off views (`make views`:
  Liberty for SS, TT and FF each from a session of its own, abstract LEF,
  netlist, SPEF, SDCs, GDS).
- `make signoff` from a clean checkout: every stage, the own checks and a
  full `signoff run` in both modes at SS, TT and FF (SIGNOFF PASS), with its
  figures in runs/signoff.csv.
- CI: bench, coverage and mutants, the flow through placement, early
  sign-off, and the project's own checks with their fault tests.

Open (`signoff/pending` lists each with its figure):

- `locked_planned_size`: the locked limits give 104,000 planned cells, twice
  the specification's "about 52,000"; the project holds itself to 78,000
  (1.5 x 52,000) instead.
- Survivors of the mutation check (five: three in all logic, two in control
  logic) are argued in `doc/verification.rst`; no tool has proved them
  equivalent.
- The SRAM clock taps are chosen on SS arrivals in the tree stage, with a
  target (140 ps) sized for the 60 ps needed at FF; the lead is checked at FF
  by the clock report, not set there.
- The DRC deck ran on 68 of the die's 338 windows, as the sign-off draws
  them; the other windows were not checked.

## Using it

Tools that the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy, all on PATH, and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, early sign-off, the withdrawn-macro and floorplan checks, and the checks' own fault tests |
| `make synth`, `make place` | synthesis and the physical flow to a placed database in `build/rfc/` |
| `make signoff` | every stage to GDS and the hand-off views, the project's own checks (`checks`, `check-withdrawn`, `final-check`, `final-clock-report`, `scan-shift`), then the whole sign-off; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make eco`, `make final`, `make gds`, `make views` | the back-end stages one at a time (`doc/backend.rst`) |
| `make cases` | regenerates the bench's inputs from the bit-true model |
| `make model` | the model's self-checks and the accuracy study |

`build/` may be a link to a cache folder. The run-time platform without the
withdrawn macro is built into `build/platform/asap7` by
`scripts/setup_platform.sh`, and every tool reads it from there.

## Documents

- `doc/specification.rst`: the block specification, with the arithmetic, the slot and pass control, the memories, the solve schedule and the accuracy study
- `doc/interface.rst`: ports, stream rules, register map and what happens where requests meet
- `doc/design_review.rst`: the review cases and the run that covers each
- `doc/verification.rst`: the testbench and its runs
- `doc/flow.rst`, `doc/floorplan.rst`, `doc/integration.rst`: flow, floorplan, pin order and supply assumptions
- `runs/`: the table of runs and a record of each run that decided something
