# Feldkirch-RFC

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It refines a
segmentation trimap into a matte with a color-guided filter at half resolution,
fills and blurs the background by normalized convolution, and blends every
full-resolution pixel with the blurred background. The block is one flat ASAP7
level, `rfc`, at 1.0 GHz, with eight SRAM macros on the memory release that
withdraws the 256x256 macro.

![Routed layout](runs/rfc_route_small.png)

The design is **not signed off**. The last whole `signoff run` on the final
layout ended **SIGNOFF OPEN**: 27 checks passed, electrical is open (four pins
over the slew limit, on the pending list), and antenna, frozen, rebuilt,
levels, faults and record had nothing to judge. The committed flow takes the
block from RTL to a routed, filled GDS with no router violation and meets
setup and hold at SS, TT and FF in both modes on extracted wires. The
project's own clock report misses the SRAM clock lead at FF (35.3 ps against
60 ps). The figures come from the flow of commits b86caac to d977540, run from an empty
build folder (runs/full-pass-1.rst, runs/full-pass-1-excerpts.txt,
runs/runs.csv rows place-4 to final-2, runs/signoff.csv).

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, 1.0 GHz | +11.9 ps (func; shift +862.2 ps), TT +214.3 ps, FF +310.6 ps | `signoff run`, runs/full-pass-1.rst |
| Hold at SS, TT and FF, 8 ps uncertainty | FF +4.3 ps, TT +13.4 ps, SS +19.2 ps, the same in shift | `signoff run`, runs/full-pass-1.rst |
| Clock tree from the west edge | core_clk latency 382 ps at SS, skew 86 ps, clock slew 32.9 ps | `signoff run` (clocks) |
| SRAM clock lead at least 60 ps at FF | **missed: 35.3 to 58.9 ps at FF** on the routed tree (58.1 to 89.7 ps at SS); the tree stage aimed at 140 ps at SS and estimated 124 to 160 ps | `make final-clock-report`, runs/full-pass-1-excerpts.txt |
| Sustained throughput, one pixel per two cycles | 32,768 cycles for 16,384 pixels: 2.0 | bench `+test=workload` |
| Composition latency at most 12 cycles | 7 to 8 cycles | bench, all runs |
| Power on the workload | 69.3 mW (SRAMs 47.2 mW from their Liberty, clock 4.2 mW, leakage 1.2 mW) | `signoff run` (power) |
| Static IR drop at most 3% per rail | 0.86% (6.0 mV), fed at the M9 pins | `signoff run` (ir) |
| Slew at most 320 ps at SS | **4 pins over**, worst 382 ps | `signoff run` (electrical) |
| DRC, LVS, routing | 0 router violations; DRC 0 on the windows run; LVS metal traced to the cells' pins (the kit has no device deck) | `signoff run` |
| SLVT at most 35% of cells | 16.9% after synthesis, 14.8% in the final netlist (13,197 of 89,466) | `scripts/slvt_share.py` (`make checks`, `make final-check`) |
| No trace of the withdrawn 256x256 macro in any view | none in the platform view, netlist, databases, GDS and hand-off views | `make check-withdrawn` |
| About 52,000 cells, eight macros | 64,661 cells after synthesis, 89,466 placed with taps, fillers, buffers; 8 macros | `signoff run` (size) |
| Outline 2:1 from 53% utilization | die 254.88 x 129.60 um (33,032.4 um2), core 250.56 x 125.28 um; 63.0% routed | `make place-check`, `signoff run` |
| Full scan in 16 chains | 15 chains of 688 or 689 core_clk flops, one of 126 fabric_clk flops | `make final-check`, `make scan-shift` |
| Testbench coverage and mutants | lines 99.6%, branches 98.2%; mutants 27 of 30 and 18 of 20 caught | `signoff run` (coverage, mutants) |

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
- A full `signoff run` in both modes at SS, TT and FF on that layout
  (SIGNOFF OPEN), with its figures in runs/signoff.csv.
- CI: bench, coverage and mutants, the flow through placement, early
  sign-off, and the project's own checks with their fault tests.

Open (`signoff/pending` lists each with its figure):

- Four pins over the 320 ps slew limit at SS (electrical). A buffer on the
  routed database needs a rerouting ECO; the one tried left the detailed
  router with over 700,000 violations (runs/runs.csv, eco-2-reroute).
- The SRAM clock lead at FF (design review R10): 35.3 ps at the worst SRAM
  (u_colsum_hi and u_colsum_ext) on the routed tree, against 60 ps. The tree
  stage sets the lead from placement estimates, which read it 65 to 70 ps
  longer at SS than the routed wires give. Hold at every SRAM input is met in
  the sign-off at all three corners; the lead is the review's own margin.
- `make signoff` has run stage by stage in this build (each stage from the
  committed scripts, from an empty build folder), not yet from a clean
  checkout in one command.
- Survivors of the mutation check are argued in `doc/verification.rst`, not
  proved.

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
