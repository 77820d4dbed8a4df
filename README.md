# Feldkirch-RFC

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It refines a
segmentation trimap into a matte with a color-guided filter at half resolution,
fills and blurs the background by normalized convolution, and blends every
full-resolution pixel with the blurred background. The block is one flat ASAP7
level, `rfc`, at 1.0 GHz, with eight SRAM macros on the memory release that
withdraws the 256x256 macro.

![Routed layout](runs/rfc_route_small.png)

## Release 1.0.1

Release 1.0.1 is commit 8a7d6f8. It is release 1.0 with a flow that repeats:
two builds of one commit now give the same file at every stage, from the
netlist to the GDS and the views. The RTL, constraints, outline and the flow's
other settings are those of release 1.0.

Release 1.0 could not be rebuilt to its own views, since the installed
`optimize_mirroring` breaks ties between nets of equal length by memory
address. The flow now mirrors cells with its own `mirror_cells`
(`flow/mirror.tcl`), and `make stage-checksums` compares two builds stage by
stage (`doc/flow.rst`, Repeatability; runs/release-1.0.1.rst).

The release rests on two builds of the fixed flow, each in a clean clone with
an empty build folder. The first (repeat-2a, c7e334e) built every stage, and
its views and sign-off record were committed (8a7d6f8; record-6 SIGNOFF PASS).
The second (repeat-2b, cloned at adf40ca, which has the same flow inputs)
matched the first file for file at every stage. Brought to 8a7d6f8, which
adds the views and the record alone, it ran `make signoff
SIGNOFF_ARGS=--release`: every own check passed and the sign-off ended
**SIGNOFF PASS** with the release bars, its rebuilt check comparing the
committed views with its own (run release-1.0.1 in runs/runs.csv). The
figures below come from that run. Release 1.0 (7a601c0, run release-1) stays
in runs/release-1.0.rst as history.

The hand-off is the committed views in `views/` (abstract LEF, Liberty at SS,
TT and FF), the report excerpts in runs/handoff-excerpts.txt and the
integration notes (`doc/integration.rst`); `doc/release.rst` is the release
note. No target of the specification is missed, and `signoff/pending` is
empty. What remains open is listed under Closed and open below.

## Release 1.1 in progress: hold-buffer recovery

Release 1.0.1 ends with 20,489 hold buffers in a final netlist of 90,969
cells; most sit on scan links (runs/hold-diagnosis.rst). The flow now
stitches the scan chains again after the clock tree in clock order
(`flow/scan_order.tcl`), repairs only the `core_rst_n` paths at the shift
stage's 20 ps margin, repairs hold on global routes to 10 ps instead of 25,
with both functional margins measured endpoint by endpoint (`make
hold-margins`), and lets the ECO move a driver one threshold flavour slower
for hold on extracted parasitics. `make hold-budget` checks the project's
own budgets of release 1.1: at most 10,000 hold buffers, at most 1,000 from
the shift stage, at most 11,000 um2 of final logic; `signoff/rfc.toml` adds
the goals of at most 11,000 um2 of cell area and 69.3 mW of power.

| Figure | Release 1.0.1 (release-1.0.1, 8a7d6f8) | Build hold-2 (cf83451) |
|---|---|---|
| Hold buffers: functional, shift stage, global route | 6,887, 10,301, 3,301 (20,489) | 1,186, 24, 339 (1,549) |
| Final logic area (sign-off `cell_area_um2`) | 11,690.6 um2 | 10,319 um2 |
| Power on the workload at TT | 69.25 mW | 68.78 mW |
| Links across clock leaves | 7,072 | 1,093 |
| Wire length | 439,709 um | 450,560 um |
| SS setup, sign-off | +7.2 ps | +7.0 ps |
| Port skew at SS | 35.0 ps | 35.0 ps |
| Hold, sign-off | FF +13.4 ps | SS -7.3 ps on one `scan_in` path (fail) |

Release 1.1 is not signed off. Three builds measured the change
(runs/hold-recovery.rst): hold-1a failed port skew (53.1 ps at SS) and one
`scan_in` hold path by 1 ps, since in clock order every chain began on its
latest leaf and ended on its earliest; hold-2 took each chain's ends from
the flops of its region nearest the mean arrival, which passed port skew
but left one region's head 38.5 ps late at FF and its `scan_in` path 7.3 ps
short of hold at SS. Commit 570e02d takes the ends from the flops nearest
the mean in the whole core; its build hold-3 (1,511 hold buffers) passed
every sign-off slack item in both modes and all corners, but failed slew at
FF on 36 pins (341.5 ps against 320 ps), so it is not signed off either. Every hold-buffer, area and power figure above meets the
release 1.1 budgets on hold-2, but not on a signed-off layout.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, 1.0 GHz | +7.2 ps (func; shift +861.8 ps), TT +210.9 ps, FF +300.2 ps | `signoff run`, release-1.0.1 |
| Hold at SS, TT and FF, 8 ps uncertainty | FF +13.4 ps, TT +23.9 ps, SS +29.2 ps, the same in shift | `signoff run`, release-1.0.1 |
| Clock tree from the west edge | core_clk latency 438 ps at SS, skew 105 ps, port skew 35.0 ps, clock slew 30.5 ps | `signoff run` (clocks), release-1.0.1 |
| SRAM clock lead at least 60 ps at FF | 67.8 to 95.1 ps at FF (101.0 to 144.1 ps at SS) on the extracted tree; the SRAMs' typical-only view makes SRAM path timing an estimate | `make final-clock-report`, release-1.0.1 |
| Sustained throughput, one pixel per two cycles | 32,768 cycles for 16,384 pixels at the widest stripe (three 512 x 32 stripes): 2.0 | bench `+test=workload`, release-1.0.1 |
| Composition latency at most 12 cycles | 7 to 8 cycles | bench, all runs, release-1.0.1 |
| Power on the workload | 69.3 mW at TT (SRAMs 47.2 mW from their Liberty, an estimate; clock 4.2 mW; leakage 1.2 mW) | `signoff run` (power), release-1.0.1 |
| Static IR drop at most 3% per rail | 0.55% (3.8 mV) on VDD, 0.53% on VSS, fed at the M9 pins (an estimate, since it rests on the SRAMs' power) | `signoff run` (ir), release-1.0.1 |
| Slew at most 320 ps | worst 293.2 ps (FF); capacitance worst 15.9 fF of 23.0 | `signoff run` (electrical), release-1.0.1 |
| DRC, LVS, routing | 0 router violations; DRC 0 on the windows run; LVS metal traced to the cells' pins (the kit has no device deck) | `signoff run`, release-1.0.1 |
| SLVT at most 35% of cells | 16.9% after synthesis, 15.2% in the final netlist (13,815 of 90,969) | `scripts/slvt_share.py` (`make checks`, `make final-check`), release-1.0.1 |
| No trace of the withdrawn 256x256 macro in any view | none in the platform view, netlist, databases, GDS, built views and committed views (233 files) | `make check-withdrawn`, release-1.0.1 |
| Cells and macros | 64,661 cells after synthesis (the specification's size table, corrected unit by unit); 62,096 counted by the size check (buffers and ties aside, at most 78,000 by the project's check); 8 macros | `signoff run` (size), `make checks`, release-1.0.1 |
| Outline 2:1 from 53% utilization, die at most 33,100 um2 | die 257.04 x 128.52 um (33,034.8 um2, aspect 2.000), core 252.72 x 124.20 um; cells and macros 63.4% of the core when routed | `make place-check`, `signoff run` (goals), release-1.0.1 |
| Full scan in 16 chains | 15 chains of 688 or 689 core_clk flops, one of 126 fabric_clk flops | `make final-check`, `make scan-shift`, release-1.0.1 |
| Testbench coverage and mutants | lines 99.6%, branches 98.2%; mutants 27 of 30 and 18 of 20 caught; the three survivors that a unit can show are caught by `make unit` | `signoff run` (coverage, mutants), `make unit`, release-1.0.1 |

The block is one flat level, so its flat timing is the sign-off's timing.
Release 1.0 read +8.2 ps of setup at SS and +8.0 ps of hold at FF on its own
layout (release-1); the new mirroring gave a slightly different one.

## RTL freeze

The RTL is frozen with `SOLVE_MULTIPLIERS` = 6. Synthesized standard-cell
area 8,558.4 um2, macro area 8,075.8 um2; the 2:1 die of 257.04 x 128.52 um
(33,034.8 um2) holds a core of 252.72 x 124.20 um, in which they fill 53%
(`doc/specification.rst`, RTL freeze). An RTL change needs a reason from a
report, a review or a failing test, and CI runs the testbench's coverage.

## Closed and open

Closed:

- Specification with the size table corrected unit by unit, interface,
  review table (R1 to R10 and S1 to S4, each naming a run that exists) and
  the bit-true model with its accuracy study (REG_MIN = 64).
- The whole RTL at full size with its unit benches (`make unit`, in CI) and
  the self-checking testbench, whose sustained run uses the widest stripe.
- The flow from synthesis to GDS on the 2:1 outline: floorplan, power grid,
  placement with port buffers and tie cells, 16 scan chains, the clock tree
  with SRAM taps (target derived in `doc/backend.rst` from the routed tree's
  FF/SS ratio), functional and shift-mode repair, global and detailed route,
  the threshold-swap ECO (100 cells), fill, GDS and the hand-off views.
- Release 1.0.1: two clean builds of the fixed flow equal at every stage
  (`make stage-checksums`), and `make signoff SIGNOFF_ARGS=--release` on the
  second, a build that began empty in a clean checkout of its own, every own check (`checks`, `check-withdrawn`, `place-check`,
  `final-check`, `final-clock-report`, `scan-shift`, `unit`, `check-tests`)
  and SIGNOFF PASS; committed views held to the rebuilt ones by the
  sign-off; hand-off report excerpts and integration notes.
- CI: bench, coverage and mutants, unit benches, the flow through placement,
  early sign-off, and the project's own checks with their fault tests.

Open (nothing is on `signoff/pending`):

- Two mutation survivors in the box-sum (`tail_closes`,
  `front_work_next`) are argued equivalent in `doc/verification.rst`; no
  tool has proved them, and no unit test can see them. The other three
  survive the top-level bench, which the sign-off's mutation check runs, and
  are caught by unit tests.
- The DRC deck ran on 68 of the die's 338 windows, as the sign-off draws
  them; the other windows were not checked.
- Figures that rest on the SRAMs' typical-only view (their timing, the SRAM
  clock lead, 47.2 mW of the power and so the drop) are estimates.
- The SRAM clock target (140 ps at SS) is 0.4 ps under the bound that the
  worst measured step of each kind gives together (`doc/backend.rst`); the
  clock report on the final database checks the lead at FF.
- About a fifth of the release's final netlist fixes hold: 20,489 hold
  buffers, 14,704 of them on scan links (runs/hold-diagnosis.rst). The flow
  at 570e02d and after changes that (Release 1.1 in progress, above), but
  no build of it is signed off yet: hold-2 met the budgets (1,549 hold
  buffers, 10,319 um2, 68.78 mW) and failed hold by 7.3 ps on one `scan_in`
  path; hold-3, with the fix, met every slack item and failed slew at FF
  on 36 pins (341.5 ps against 320 ps; runs/hold-recovery.rst).
- `SHIFT_HOLD_MARGIN` stays 20 ps although the reset paths lost only 6.0 ps
  from placement estimate to extraction (hold-1a); it costs at most six
  buffers. `ROUTE_HOLD_MARGIN` of 10 ps covers the measured loss of all but
  0.1% of the endpoints (up to 12.9 ps); the ECO's hold round takes the rest.
- The flow's own final timing, with three corners in one session, read
  scan-port hold paths up to 8.6 ps more optimistic than the sign-off
  (hold-2: +1.3 ps against -7.3 ps at SS); the ECO's 2 ps hold margin does
  not cover that on port paths.

## Using it

Tools that the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy, all on PATH, and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the unit benches, the flow through placement, early sign-off, the withdrawn-macro and floorplan checks, and the checks' own fault tests |
| `make synth`, `make place` | synthesis and the physical flow to a placed database in `build/rfc/` |
| `make signoff` | every stage to GDS and the hand-off views, the project's own checks (`checks`, `check-withdrawn`, `place-check`, `final-check`, `final-clock-report`, `scan-shift`, `hold-budget`, `unit`, `check-tests`), then the whole sign-off; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make hold-budget`, `make hold-margins` | hold buffers by stage and final logic area against the release 1.1 budgets; the change of FF hold slack endpoint by endpoint from placement estimate to global route to extraction, and of the scan-shift reset paths |
| `make unit` | the unit benches (settings, infrastructure, box-sum, solve, normalizer, upsampler, compositor) |
| `make commit-views`, `make handoff-reports` | copy the built LEF and Liberty into `views/`; quote a sign-off run's reports into runs/handoff-excerpts.txt |
| `make unit-cells` | the synthesized cells of each unit |
| `make stage-checksums` | a checksum of every stage output; with `COMPARE_WITH=other/build/rfc` the comparison with another build, naming the first stage that differs |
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
- `doc/flow.rst`, `doc/floorplan.rst`, `doc/backend.rst`: flow, floorplan and back-end stages
- `doc/integration.rst`: outline, pins, clocks, resets, port budgets, supply, views and what was not checked
- `doc/release.rst`: release 1.0, its hand-off items and figures
- `views/`: the committed abstract and timing models
- `runs/`: the table of runs and a record of each run that decided something
