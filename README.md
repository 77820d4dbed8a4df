# Feldkirch-RFC

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It refines a
segmentation trimap into a matte with a color-guided filter at half resolution,
fills and blurs the background by normalized convolution, and blends every
full-resolution pixel with the blurred background. The block is one flat ASAP7
level, `rfc`, at 1.0 GHz, with eight SRAM macros on the memory release that
withdraws the 256x256 macro.

![Routed layout](runs/rfc_route_small.png)

## Release 1.2

Release 1.2 is commit 3c4ab60. It adds the `VIEW` register (0x01C), which
selects what the result stream's color bytes carry: the composite, the
compose pixel, the set's background or the matte (`doc/interface.rst`,
Result views). `ID` reads 52464302h. It also mends four faults of release
1.1's RTL in the settings handshake and the readies (`doc/design_review.rst`,
H1 to H4):

- a start-of-stripe word that the guide port accepts commits its stripe, so
  a settings write that follows it by a cycle or two no longer reaches that
  stripe, and BUSY reads 1 from that edge;
- writes in back-to-back bus cycles form one group that one transfer
  carries, so a fabric reset can no longer leave part of a group in the core;
- no transfer starts in the seven fabric cycles after a fabric reset, so the
  held settings stay stable through a take that the dropped request started;
- `guide_ready` and `compose_ready` are gated by the core reset, which the
  synchronizer asserts asynchronously.

The layout is a new run of release 1.1's flow on the new RTL, with two
changes: the floorplan keeps release 1.1's outline and pins (`CORE_ROWS`,
since the larger netlist would have sized the die one row over the
specification's area), and the hold repair on global routes takes the SRAMs'
early derate as 0.80 (`SRAM_HOLD_EARLY_DERATE`, after the first build missed
SS hold by 0.16 ps on an SRAM output). The functional ECO on release 1.1's
database that was tried first did not route; its scripts stay in `eco/view/`,
outside make and CI, and run at commit 3a1833d (runs/view-eco.rst).

The release rests on build r12-2, a clean clone of 65190bd with an empty build
folder at `THREADS=8`. Its `make signoff SIGNOFF_ARGS=--record` passed every
own check and every sign-off check but rebuilt, which compared release 1.1's
views (r12-2-record); its views and record were committed (3c4ab60). A second
clean clone with an empty build folder built every stage again (r12-3) and,
brought to 3c4ab60, ran `make signoff SIGNOFF_ARGS=--release` (release-1.2):
every own check passed and the sign-off ended **SIGNOFF PASS** with the
release bars, 30 checks passed (lock, rebuilt 4 of 4, goals 7 of 7, record 24
of 24). `make stage-checksums` found all 22 stage files of r12-3 equal to
r12-2's, from the netlist to the GDS and the views, so the committed views
are what a clean build of the release gives. The figures below come from r12-2 and its sign-off record unless
another run is named (runs/release-1.2.rst).

| Figure | Release 1.1 (release-1.1, 3d393b1) | Release 1.2 (r12-2, 3c4ab60) |
|---|---|---|
| Synthesized cells | 64,661 | 65,099 |
| Final logic cells, area | 72,095, 10,320.1 um2 | 72,901, 10,422.0 um2 |
| Hold buffers: functional, shift stage, global route | 1,171, 23, 318 (1,512) | 1,205, 36, 478 (1,719) |
| Power on the workload at TT: clock, sequential, combinational, macro | 4.25, 5.42, 11.96, 47.17 (68.81 mW) | 4.36, 5.43, 12.27, 47.16 (69.23 mW) |
| Leakage at TT | 1.22 mW | 1.21 mW |
| core_clk latency and skew at SS | 434.7 ps, 107.5 ps | 421.6 ps, 108.1 ps |
| Port skew at SS | 23.4 ps | 30.2 ps |
| SRAM clock lead at FF (at least 60 ps) | 62.5 to 95.1 ps | 64.3 to 94.1 ps |
| Setup at SS (func) | +5.1 ps | +8.5 ps |
| Hold, worst corner | FF +0.3 ps | FF +2.0 ps |
| Worst slew, worst capacitance | 273.4 ps, 14.0 fF | 259.8 ps, 12.7 fF |
| SLVT share of the final netlist | 20.0% | 18.5% |
| Wire length | 450,588 um | 462,049 um |
| Die, pins | 257.04 x 128.52 um | the same |

Cell counts, hold buffers and the SLVT share come from `make hold-budget`
and `make final-check`, the clock figures from `make final-clock-report`, the
rest from the sign-off. The project's own budgets are met: at most 10,000
hold buffers (1,719), at most 1,000 from the shift stage (36), at most
11,000 um2 of final logic (10,422.0 um2) and power no higher than release
1.0's 69.3 mW (69.23 mW, 0.07 mW under it).

The hand-off is the committed views in `views/` (abstract LEF, Liberty at SS,
TT and FF), the report excerpts in runs/handoff-excerpts.txt, the
integration notes (`doc/integration.rst`) and the release note
(`doc/release.rst`). Release 1.1 stays at 3d393b1, its figures in
runs/release-1.1.rst.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, 1.0 GHz | +8.5 ps (func; shift +824.2 ps), TT +221.2 ps, FF +309.9 ps | `signoff run`, r12-2-record |
| Hold at SS, TT and FF, 8 ps uncertainty | FF +2.0 ps, TT +8.3 ps, SS +9.6 ps, the same in shift | `signoff run`, r12-2-record |
| Clock tree from the west edge | core_clk latency 422 ps at SS, skew 108 ps, port skew 30.2 ps, clock slew 41.1 ps | `signoff run` (clocks), `make final-clock-report`, r12-2-record |
| SRAM clock lead at least 60 ps at FF | 64.3 to 94.1 ps at FF (99.1 to 152.4 ps at SS) on the extracted tree; the SRAMs' typical-only view makes SRAM path timing an estimate | `make final-clock-report`, r12-2-record |
| Sustained throughput, one pixel per two cycles | 32,768 cycles for 16,384 pixels at the widest stripe (three 512 x 32 stripes): 2.0 | bench `+test=workload`, r12-2-record |
| Composition latency at most 12 cycles | 7 to 8 cycles | bench, all runs, r12-2-record |
| Power on the workload | 69.2 mW at TT (SRAMs 47.2 mW from their Liberty, an estimate; clock 4.36 mW; leakage 1.21 mW) | `signoff run` (power), r12-2-record |
| Static IR drop at most 3% per rail | 0.59% (4.15 mV) on VDD, 0.94% on VSS, fed at the M9 pins (an estimate, since it rests on the SRAMs' power) | `signoff run` (ir), r12-2-record |
| Slew at most 320 ps | worst 259.8 ps (SS); capacitance worst 12.7 fF of 23.0 | `signoff run` (electrical), r12-2-record |
| DRC, LVS, routing | 0 router violations; DRC 0 on the windows run; LVS metal traced to the cells' pins (the kit has no device deck) | `signoff run`, r12-2-record |
| SLVT at most 35% of cells | 16.6% after synthesis, 18.5% in the final netlist (13,478 of 72,901) | `scripts/slvt_share.py` (`make checks`, `make final-check`), r12-2-record |
| No trace of the withdrawn 256x256 macro in any view | none in the platform view, netlist, databases, GDS, built views and committed views (233 files) | `make check-withdrawn`, r12-2-record |
| Cells and macros | 65,099 cells after synthesis; 62,466 counted by the size check (buffers and ties aside, at most 78,000 by the project's check); 8 macros | `signoff run` (size), `make checks`, r12-2-record |
| Outline 2:1 from 53% utilization, die at most 33,100 um2 | die 257.04 x 128.52 um (33,034.8 um2, aspect 2.000), core 252.72 x 124.20 um, the outline of the RTL freeze, which release 1.2's netlist fills to 53.17%; cells, taps and macros 59.3% of the core when routed | `make place-check`, `signoff run` (goals), r12-2-record |
| Full scan in 16 chains | 15 chains of 691 core_clk flops, one of 134 fabric_clk flops, in clock order after the tree | `make final-check`, `make scan-shift`, r12-2-record |
| Testbench coverage and mutants | lines 99.6%, branches 98.3%; mutants 27 of 30 and 17 of 20 caught, 2 proved equivalent; of the six survivors, three are caught by `make unit` and one is proved equivalent by `make formal` | `signoff run` (coverage, mutants), `make unit`, `make formal`, r12-2-record |

The block is one flat level, so its flat timing is the sign-off's timing.

## RTL freeze

The RTL was frozen with `SOLVE_MULTIPLIERS` = 6 at release 1.0, which sized
the outline: synthesized standard-cell area 8,558.4 um2, macro area
8,075.8 um2, a 2:1 die of 257.04 x 128.52 um (33,034.8 um2) whose core of
252.72 x 124.20 um they fill to 53% (`doc/specification.rst`, RTL freeze).
Release 1.2's RTL synthesizes to 8,612.6 um2 and fills the same core to
53.17%. An RTL change needs a reason from a report, a review or a failing
test, and CI runs the testbench's coverage.

## Closed and open

Closed:

- Specification with the size table corrected unit by unit, interface,
  review table (R1 to R10, S1 to S4, V1 and H1 to H4, each naming a run that
  exists) and the bit-true model with its accuracy study (REG_MIN = 64).
- The whole RTL at full size with its unit benches (`make unit`, in CI), the
  self-checking testbench as a patch on the issued one (`tb/rfc_tb.patch`,
  `make bench-sources`), whose sustained run uses the widest stripe, and the
  reducer's k-induction proof (`make formal`, in CI).
- Release 1.2: the VIEW register, the four mends of the settings handshake
  and the readies, each with a test that fails on the RTL before its mend
  (`doc/verification.rst`, Settings handshake and reset cases, Unit benches),
  the specification and interface stated as mended, and a new layout on
  release 1.1's outline and pins, signed off as described above.
- The flow from synthesis to GDS on the 2:1 outline: floorplan, power grid,
  placement with port buffers and tie cells, 16 scan chains in clock order,
  the clock tree with SRAM taps, functional and shift-mode repair, global and
  detailed route, the threshold-swap ECO (112 cells to SLVT, 13 slower for
  hold in release 1.2), fill, GDS and the hand-off views.
- Release 1.1 (3d393b1) and release 1.0.1 (8a7d6f8), each signed off with
  `--release` and rebuilt equal stage by stage from a clean checkout
  (runs/release-1.1.rst, runs/release-1.0.1.rst).
- CI: bench, coverage and mutants, unit benches, the reducer's proof, the flow
  through placement, early sign-off, and the project's own checks with their
  fault tests (24 min 51 s in a clean clone at 5564b41, run ci-1.2a;
  17 min 47 s at eef0ce4, run ci-1.2).

Open (nothing is on `signoff/pending`):

- The readies fall 591.3 ps (`guide_ready`) and 706.3 ps (`compose_ready`)
  after `core_rst_n` at SS, through the reset's buffer tree, so a core edge
  sooner than that after the reset's fall can still move a word
  (`doc/integration.rst`, Resets). A reset copy of its own for the two gates
  would shorten it; it was not made in this release.
- The quiet cycles after a fabric reset hold only while `fabric_clk` is not
  faster than `core_clk` (the interface's rule); the settings unit bench
  fails with the core at 8 ns against the 2.5 ns fabric clock.
- The bench has no case of a group cut by a core reset and then a fabric
  reset (it would need 512 x 512 stripes in the case files), and the held
  set's stability through a take is checked in the unit bench only, because
  the sign-off fails a bench that looks inside the design.
- The accuracy criterion (matte error at most 2 at the 99th percentile of a
  stripe) holds from `REG_MIN` = 64 over the accuracy sweep, but with six
  multipliers about one high-contrast edge near the gray axis in 17 misses it
  at 64, one in 85 from 80 to 95 and one in 1,200 from 128 to 191, at a 99th
  percentile of up to 6; the largest error stayed at 6, within the limit of 8
  (`make edge-survey` at 6625b06, runs/edge-survey.txt; `doc/specification.rst`,
  Accuracy). No requirement sets an accuracy figure, and `REG_MIN` is unchanged.
- Two mutation survivors in the box-sum (`tail_closes`,
  `front_work_next`) are argued equivalent in `doc/verification.rst`; no
  tool has proved them, and no unit test can see them. Survivor 110 of the
  reducer is proved equivalent under the assumption that the stripe size
  stays fixed while a stripe is active, which the settings take guarantees.
- The DRC deck ran on 68 of the die's 338 windows, as the sign-off draws
  them; the other windows were not checked.
- Figures that rest on the SRAMs' typical-only view (their timing, the SRAM
  clock lead, 47.2 mW of the power and so the drop) are estimates.
- Power is 69.23 mW against the project's own bound of 69.3 mW, with the
  VIEW logic and 207 more hold buffers than release 1.1.
- Hold at FF is met by 2.0 ps, on a scan link inside the core
  (`u_upsampler.chain[0][10]_reg` to `u_compositor.g_entry[15].entry[31]_reg/SI`).
- The SRAM clock lead at FF is 64.3 ps against its 60 ps limit.
- `SHIFT_HOLD_MARGIN` stays 20 ps although the reset paths lost only 4.8 ps
  from placement estimate to extraction on hold-4.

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
| `make hold-budget`, `make hold-margins`, `make slew-margins` | hold buffers by stage and final logic area against the project's budgets; the change of FF hold slack endpoint by endpoint from placement estimate to global route to extraction, and of the scan-shift reset paths; the change of slew at the load pins from global route to extraction |
| `make unit` | the unit benches (settings, infrastructure, box-sum, solve, normalizer, upsampler, compositor) |
| `make formal` | the k-induction proof that a start word reaches an idle reducer only while its stripe is committed (`tests/formal/`) |
| `make bench-sources` | the patched copy of the testbench and its cases in `build/bench/` and its `design.json`, which `signoff/rfc.toml` reads |
| `make integration-arrivals` | at SS on the final layout, the arrival from `core_rst_n` at the readies and of `scan_en` and `test_mode` at their endpoints |
| `make commit-views`, `make handoff-reports` | copy the built LEF and Liberty into `views/`; quote a sign-off run's reports into runs/handoff-excerpts.txt |
| `make unit-cells` | the synthesized cells of each unit |
| `make stage-checksums` | a checksum of every stage output; with `COMPARE_WITH=other/build/rfc` the comparison with another build, naming the first stage that differs |
| `make eco`, `make final`, `make gds`, `make views` | the back-end stages one at a time (`doc/backend.rst`) |
| `make cases` | regenerates the bench's inputs from the bit-true model |
| `make model` | the model's self-checks and the accuracy study |
| `make edge-survey` | 12,000 random high-contrast edges against the accuracy criterion (about 7 minutes, outside CI; runs/edge-survey.txt) |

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
- `doc/release.rst`: release 1.2, its hand-off items and figures against release 1.1
- `views/`: the committed abstract and timing models
- `runs/`: the table of runs and a record of each run that decided something
- `eco/view/`: the functional ECO that was tried for the VIEW register on release 1.1's database; outside make and CI, it runs at commit 3a1833d
