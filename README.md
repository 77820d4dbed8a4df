# Feldkirch-RFC

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It refines a
segmentation trimap into a matte with a color-guided filter at half resolution,
fills and blurs the background by normalized convolution, and blends every
full-resolution pixel with the blurred background. The block is one flat ASAP7
level, `rfc`, at 1.0 GHz, with eight SRAM macros on the memory release that
withdraws the 256x256 macro.

![Placed layout](runs/rfc_placed_small.png)

The design is **not signed off**. The whole RTL, its testbench, synthesis,
placement, scan chains, clock tree and global route exist at full size. The
sign-off command has run once on an exploratory routed layout (scratch
build, netlist of c3c43eb) and failed four checks of 21
(runs/signoff-trial-1.rst). The committed flow's own detailed route, the GDS
from it and the full sign-off run on it are open.

## Targets and measured results

No figure below is signed off: the sign-off command has run only on an
exploratory layout, and failed. Layout figures name the commit of their
netlist, 9e747c2, c3c43eb or 5ab8c22; the one RTL change among them moves the
settings copy's clock-gate enable onto a register
(runs/cts-1-settings-gate.rst), and 5ab8c22 changes only a comment. The
other figures come from the RTL of c3c43eb.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, 1.0 GHz | 9e747c2: placed -2.8 ps (TNS -9.4 ps), after the tree -51.4 ps, on global routes -108.1 ps (TNS -23.7 ns). c3c43eb: placed -8.3 ps, after the tree -30.4 ps (TNS -0.9 ns), on global routes -57.1 ps (TNS -4.9 ns), and -44.3 ps (TNS -3.75 ns) with the trimmed tree | runs/placement-1.rst, runs/backend-clock-tree.rst, runs/backend-global-route.rst, runs/runs.csv |
| Sign-off trial, exploratory routed layout (c3c43eb netlist, base tree, no ECO) | FAIL: func setup SS -46.8 ps; func hold FF -8.6 ps; shift removal SS -100.3 ps on core_rst_n; 39 slew misses; 56 unbuffered ports; allow list; scan_out[15] budget (fixed in the SDCs since). Passed: routing (0 violations), DRC (0 on 68 of 338 windows), LVS, equivalence, RTL match, gate simulation, clocks, IR 0.63 %, power 69.0 mW | runs/signoff-trial-1.rst |
| Committed flow on global routes (5ab8c22, hold margin 25 ps) | setup SS -58.6 ps (TNS -3.71 ns), hold FF +1.9 ps, no overflow, 63 % utilization | runs/runs.csv grt-3 |
| Hold at SS and FF, 8 ps uncertainty | 9e747c2: after the tree +1.8 ps at FF, on global routes -38.2 ps. c3c43eb: after the tree -2.8 ps, on global routes -10.4 ps at FF | runs/backend-global-route.rst, runs/runs.csv |
| Sustained throughput, one pixel per two cycles | 32,768 cycles for 16,384 pixels: 2.0, asserted by the bench | bench `+test=workload` |
| Composition latency at most 12 cycles | 7 cycles (largest over every run) | bench, all runs |
| SLVT at most 35% of cells | 17.5% after synthesis | `scripts/slvt_share.py` |
| Static IR drop at most 3% per rail | estimate 1.1% (VDD), 1.2% (VSS), vectorless, placed | `make place-ir`, runs/placement-1.rst |
| No trace of the withdrawn 256x256 macro in any view | none in the platform view, netlist and databases | `make check-withdrawn` |
| About 52,000 cells, eight macros | 64,583 cells at six multipliers (64,808 at c3c43eb), 8 macros | runs/synthesis-multiplier-count.rst |
| Outline 2:1 from 53% utilization | core 250.51 x 125.28 um, die 254.83 x 129.60 um; 53.0% at floorplan, 57.0% placed, 62% on global routes | `make place-check` |
| Full scan in 16 chains | 15 chains of 688 core_clk flops, one of 126 fabric_clk flops; shift simulation passes | `scripts/scan_shift.sh` on the global-route netlist |
| SRAM clock lead at least 60 ps at FF | 9e747c2: 59.6 to 110 ps. c3c43eb with the trimmed tree: at least 75.7 ps | `make clock-report`, runs/backend-clock-tree.rst, runs/cts-2-balancing.rst |
| Testbench coverage and mutants | lines 99.6%, branches 98.1%; mutants 27 of 30 and 19 of 20 caught | `signoff run --only coverage,mutants` |

The block is one flat level, so its flat timing is the sign-off's timing.

## Closed and open

Closed:

- Specification, interface, review table (R1 to R10 and S1 to S4) and the
  bit-true model with its accuracy study (REG_MIN = 64).
- The whole RTL at full size with `SOLVE_MULTIPLIERS` = 6, its unit tests and
  the self-checking testbench (12 runs, all passing).
- Technology set-up without the withdrawn macro, constraints for `func` and
  `shift`, synthesis, floorplan, power grid and placement within the plan's
  bound for this stage (-50 ps), scan stitching, clock tree and global route
  without overflow.
- CI: bench and mutants, the flow through placement, early sign-off, and the
  project's own checks with their fault tests, in about 19 minutes.

Open (`signoff/pending` lists each with its figure):

- Setup at SS: -58.6 ps on global routes in the committed flow, -46.8 ps in
  the sign-off trial on routed wires. The worst paths run from
  u_boxsum.phase_count to the column registers, and through the
  normalizer's products.
- Hold: met on global routes with a 25 ps margin; on routed wires the trial
  missed -8.6 ps (func, FF), and -100.3 ps of removal and -14.9 ps of hold
  in shift mode on core_rst_n, which the flow's functional SDC cuts for
  hold. The hold ECO stage (`make eco`, flow/eco.tcl) stopped with a
  segmentation fault in detailed routing in its first trial, so the final
  stage still reads the routed database without it.
- The flow has no port-buffering or tie-fanout step (56 unbuffered ports,
  39 slew misses in the trial), and the structure check's allow list for
  the reserved hrdata bits and unread inputs is not written.
- The committed flow's detailed route was killed for memory (three sessions
  of over 20 GB at once); no GDS of the committed flow, no full sign-off run
  on it, no hand-off views (LEF, Liberty, SPEF).
- RTL freeze is not declared.

## Using it

Tools that the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy, all on PATH, and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, early sign-off, the withdrawn-macro and floorplan checks, and the checks' own fault tests |
| `make synth`, `make place` | synthesis and the physical flow to a placed database in `build/rfc/` |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |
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
