# Feldkirch-RFC

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It refines a
segmentation trimap into a matte with a color-guided filter at half resolution,
fills and blurs the background by normalized convolution, and blends every
full-resolution pixel with the blurred background. The block is one flat ASAP7
level, `rfc`, at 1.0 GHz, with eight SRAM macros on the memory release that
withdraws the 256x256 macro.

![Routed layout](runs/rfc_route_small.png)

## Release 1.1

Release 1.1 is commit 3d393b1. It is release 1.0.1 with the hold repair
reworked: the same frozen RTL, constraints, outline, pins and routing layers,
and a final netlist with 1,512 hold buffers where release 1.0.1 (8a7d6f8) had
20,489. The flow now

- stitches the scan chains again after the clock tree, in clock order
  (`flow/scan_order.tcl`): the flops of one clock leaf are neighbours, each
  chain runs from its latest leaf to its earliest, and every core chain
  begins and ends on a flop within 0.5 ps of the mean clock arrival, so the
  scan ports keep their skew;
- repairs only the `core_rst_n` paths at the shift stage's 20 ps margin, and
  every other shift path at the functional 5 ps;
- repairs hold on global routes to 10 ps instead of 25 ps, and slew there to
  70% of its limit instead of 80%, both margins measured on each build from
  estimate to extraction (`make hold-margins`, `make slew-margins`);
- lets the ECO slow one driver a threshold flavour for hold on extracted
  wires, where its setup slack allows.

The release rests on one build in a clean clone with an empty build folder
(hold-4, cloned at 145f255; flow inputs of a74f719, `THREADS=8`). Its views
and its sign-off record were committed (3d393b1, record run hold-4-record:
SIGNOFF PASS), and the same build, brought to 3d393b1, ran `make signoff
SIGNOFF_ARGS=--release`: every own check passed and the sign-off ended
**SIGNOFF PASS** with the release bars, 30 checks passed, its rebuilt check
comparing the committed views with its own (run release-1.1 in
runs/runs.csv; runs/release-1.1.rst). A second clean build of the release
commit (hold-4b) gave the same file at all 22 stages, from the netlist to
the GDS and the views. The figures below come from that run
unless another is named. Four builds led there (runs/hold-recovery.rst):
hold-1a failed port skew, hold-2 one `scan_in` hold path, hold-3 slew at FF
on one wire-dominated net; hold-4 is the release.

| Figure | Release 1.0.1 (release-1.0.1, 8a7d6f8) | Release 1.1 (release-1.1, 3d393b1) |
|---|---|---|
| Final logic cells (taps and fill aside) | 90,969 | 72,095 |
| Final logic area (sign-off `cell_area_um2`) | 11,690.6 um2 | 10,320.1 um2 |
| Hold buffers: functional, shift stage, global route | 6,887, 10,301, 3,301 (20,489) | 1,171, 23, 318 (1,512) |
| Power on the workload at TT: clock, sequential, combinational, macro | 4.25, 5.36, 12.48, 47.17 (69.25 mW) | 4.25, 5.42, 11.96, 47.17 (68.81 mW) |
| Leakage at TT | 1.21 mW | 1.22 mW |
| core_clk latency and skew at SS | 438.4 ps, 104.6 ps | 434.7 ps, 107.5 ps |
| Port skew at SS | 35.0 ps | 23.4 ps |
| SRAM clock lead at FF (at least 60 ps) | 67.8 to 95.1 ps | 62.5 to 95.1 ps |
| Setup at SS (func) | +7.2 ps | +5.1 ps |
| Hold, worst corner | FF +13.4 ps | FF +0.3 ps (`scan_in[1]`) |
| Worst slew, worst capacitance | 293.2 ps, 15.9 fF | 273.4 ps, 14.0 fF |
| SLVT share of the final netlist | 15.2% | 20.0% |
| Wire length | 439,709 um | 450,588 um |

Cell counts, hold buffers and the SLVT share come from `make hold-budget`
(`scripts/area_breakdown.py`) and `make final-check` of each release's
build; the rest from the sign-off runs named in the header. The project's
own budgets of release 1.1 are met: at most 10,000 hold buffers (1,512), at
most 1,000 from the shift stage (23), at most 11,000 um2 of final logic
(10,320.1 um2; `make hold-budget` and the sign-off goal), power no higher
than release 1.0's 69.3 mW (68.81 mW, sign-off goal). The leakage did not
fall with the cell count, since the ECO and the repairs on global routes
moved more cells to SLVT than before.

The hold margin at FF is now thin: +0.3 ps on `scan_in[1]` to
`u_boxsum.u_column.sums[44]_reg/SI`, on top of the 8 ps hold uncertainty of
the constraints. The flow's own final timing read +2.2 ps at FF on this
layout; its three-corner session reads port paths a few picoseconds more
optimistic than the sign-off, which loads one corner at a time (Closed and
open, below).

The hand-off is the committed views in `views/` (abstract LEF, Liberty at SS,
TT and FF), the report excerpts in runs/handoff-excerpts.txt (release 1.0.1's
in runs/release-1.0.1-excerpts.txt) and the integration notes
(`doc/integration.rst`); `doc/release.rst` is the release note. No target of
the specification is missed, and `signoff/pending` is empty. What remains
open is listed under Closed and open below.

## Release 1.2 (in progress, not signed off)

Release 1.2 adds the `VIEW` register (0x01C), which selects what the result
stream's color bytes carry: the composite, the compose pixel, the set's
background or the matte (`doc/interface.rst`, Result views). `ID` reads
52464302h. It is made as a functional ECO on release 1.1's routed database,
and release 1.1 stays the frozen design: its RTL, bench, constraints and
scripts are unchanged, a clean rebuild from an empty build folder gives its
22 stage files byte for byte (view-rebuild), and `signoff/rfc.toml` judges
it as before.

Done so far: the specification of the view and the bit-true model with a
view input; the RTL change as `eco/view/rtl.patch` (45 new flops) and the
bench change as `eco/view/bench.patch`, which make applies to a copy of the
sources (`make view-sources`); the patched bench passes its 12 runs, with
coverage and mutants of the patched RTL measured (doc/verification.rst,
Release 1.2 testbench); the cone analysis and the netlist patch on release
1.1's final database (240 cells added, 47 removed, none moved; the sign-off's
frozen check passes on it); `signoff/rfc_view.toml`; and CI running the
patched bench and the early sign-off on the resynthesized netlist.

Open: the ECO's detailed routing has not finished. Routing the 438 touched
nets among the kept wires of release 1.1 stopped on a pin access error of an
untouched net, and holding every untouched net left seven shorts and then
crashed the router (runs/view-eco.rst). Timing by corner, the final
database, views, the ECO's own checks and both sign-offs of release 1.2 have
not run.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, 1.0 GHz | +5.1 ps (func; shift +828.7 ps), TT +227.0 ps, FF +314.4 ps | `signoff run`, release-1.1 |
| Hold at SS, TT and FF, 8 ps uncertainty | FF +0.3 ps, TT +4.4 ps, SS +6.8 ps, the same in shift; removal of `core_rst_n` in shift FF +21.3 ps | `signoff run`, release-1.1 |
| Clock tree from the west edge | core_clk latency 435 ps at SS, skew 108 ps, port skew 23.4 ps, clock slew 31.0 ps | `signoff run` (clocks), `make final-clock-report`, release-1.1 |
| SRAM clock lead at least 60 ps at FF | 62.5 to 95.1 ps at FF (92.9 to 144.5 ps at SS) on the extracted tree; the SRAMs' typical-only view makes SRAM path timing an estimate | `make final-clock-report`, release-1.1 |
| Sustained throughput, one pixel per two cycles | 32,768 cycles for 16,384 pixels at the widest stripe (three 512 x 32 stripes): 2.0 | bench `+test=workload`, release-1.1 |
| Composition latency at most 12 cycles | 7 to 8 cycles | bench, all runs, release-1.1 |
| Power on the workload | 68.8 mW at TT (SRAMs 47.2 mW from their Liberty, an estimate; clock 4.25 mW; leakage 1.22 mW) | `signoff run` (power), release-1.1 |
| Static IR drop at most 3% per rail | 0.55% (3.84 mV) on VDD, 0.52% on VSS, fed at the M9 pins (an estimate, since it rests on the SRAMs' power) | `signoff run` (ir), release-1.1 |
| Slew at most 320 ps | worst 273.4 ps (SS); capacitance worst 14.0 fF of 23.0 | `signoff run` (electrical), release-1.1 |
| DRC, LVS, routing | 0 router violations; DRC 0 on the windows run; LVS metal traced to the cells' pins (the kit has no device deck) | `signoff run`, release-1.1 |
| SLVT at most 35% of cells | 16.9% after synthesis, 20.0% in the final netlist (14,404 of 72,095) | `scripts/slvt_share.py` (`make checks`, `make final-check`), release-1.1 |
| No trace of the withdrawn 256x256 macro in any view | none in the platform view, netlist, databases, GDS, built views and committed views (233 files) | `make check-withdrawn`, release-1.1 |
| Cells and macros | 64,661 cells after synthesis (the specification's size table, corrected unit by unit); 62,096 counted by the size check (buffers and ties aside, at most 78,000 by the project's check); 8 macros | `signoff run` (size), `make checks`, release-1.1 |
| Outline 2:1 from 53% utilization, die at most 33,100 um2 | die 257.04 x 128.52 um (33,034.8 um2, aspect 2.000), core 252.72 x 124.20 um; cells, taps and macros 59.0% of the core when routed | `make place-check`, `signoff run` (goals), release-1.1 |
| Full scan in 16 chains | 15 chains of 688 or 689 core_clk flops, one of 126 fabric_clk flops, in clock order after the tree | `make final-check`, `make scan-shift`, release-1.1 |
| Testbench coverage and mutants | lines 99.6%, branches 98.2%; mutants 27 of 30 and 18 of 20 caught; the three survivors that a unit can show are caught by `make unit` | `signoff run` (coverage, mutants), `make unit`, release-1.1 |

The block is one flat level, so its flat timing is the sign-off's timing.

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
  the threshold-swap ECO (164 cells to SLVT, 8 slower for hold in release
  1.1), fill, GDS and the hand-off views.
- Release 1.1: one build that began empty in a clean checkout of its own
  (hold-4), its views and record committed, then `make signoff
  SIGNOFF_ARGS=--release` there: every own check (`checks`,
  `check-withdrawn`, `place-check`, `final-check`, `final-clock-report`,
  `scan-shift`, `hold-budget`, `unit`, `check-tests`) and SIGNOFF PASS;
  committed views held to the rebuilt ones by the sign-off; hand-off report
  excerpts, integration notes and the routed picture from that build. A
  second clean build of the release commit (hold-4b) matched it at all 22
  stage files, netlist to GDS and views (`make stage-checksums`).
- Hold-buffer recovery: 1,512 hold buffers against 20,489 in release 1.0.1,
  final logic 10,320.1 um2 against 11,690.6 um2, power 68.81 mW against
  69.25 mW (runs/hold-diagnosis.rst, runs/hold-recovery.rst,
  runs/release-1.1.rst).
- Release 1.0.1 (8a7d6f8): two clean builds equal at every stage (`make
  stage-checksums`) and signed off with `--release` (runs/release-1.0.1.rst).
- CI: bench, coverage and mutants, unit benches, the flow through placement,
  early sign-off, and the project's own checks with their fault tests.

Open (nothing is on `signoff/pending`):

- Release 1.2 is not built past the netlist patch, and `make signoff`, which
  now builds and judges the ECO too, fails on it until its routing finishes
  (Release 1.2, above; runs/view-eco.rst). `signoff/rfc.toml` still passes
  on a clean rebuild of release 1.1 (view-frozen-signoff).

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
- Hold at FF is met by 0.3 ps on `scan_in[1]` to
  `u_boxsum.u_column.sums[44]_reg/SI` (release-1.1), against 13.4 ps in
  release 1.0.1. The flow's final timing, with three corners in one session,
  reads scan-port hold paths a few picoseconds more optimistic than the
  sign-off (+2.2 ps at FF on this layout; on hold-2, +1.3 ps against -7.3 ps
  at SS), and the ECO's 2 ps hold margin does not cover that difference on
  port paths. The ECO does not yet time the ports one corner at a time.
- The SRAM clock lead at FF is 62.5 ps against its 60 ps limit (67.8 ps in
  release 1.0.1); the clock report on the final database checks it.
- `SHIFT_HOLD_MARGIN` stays 20 ps although the reset paths lost only 4.8 ps
  from placement estimate to extraction on hold-4 (6.0 ps on hold-1a); it
  costs at most a few buffers (23 in the shift stage in all).
  `ROUTE_HOLD_MARGIN` of 10 ps covers the measured loss of all but 0.1% of
  the endpoints (up to 12.9 ps on hold-4); the ECO's hold round takes the
  rest.

## Using it

Tools that the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy, all on PATH, and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the unit benches, the reducer's proof, the flow through placement, early sign-off, the withdrawn-macro and floorplan checks, and the checks' own fault tests |
| `make synth`, `make place` | synthesis and the physical flow to a placed database in `build/rfc/` |
| `make signoff` | every stage to GDS and the hand-off views, the project's own checks (`checks`, `check-withdrawn`, `place-check`, `final-check`, `final-clock-report`, `scan-shift`, `hold-budget`, `unit`, `formal`, `check-tests`), then the whole sign-off; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make hold-budget`, `make hold-margins`, `make slew-margins` | hold buffers by stage and final logic area against the release 1.1 budgets; the change of FF hold slack endpoint by endpoint from placement estimate to global route to extraction, and of the scan-shift reset paths; the change of slew at the load pins from global route to extraction |
| `make unit` | the unit benches (settings, infrastructure, box-sum, solve, normalizer, upsampler, compositor) |
| `make formal` | the k-induction proof that a start word reaches an idle reducer only while its stripe is committed (`tests/formal/`) |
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
- `doc/release.rst`: release 1.1, its hand-off items and figures against release 1.0.1
- `views/`: the committed abstract and timing models
- `runs/`: the table of runs and a record of each run that decided something
