Full pass 2: make signoff from a clean checkout
===============================================

A clean clone of commit 57a4e88 with an empty build folder, and one command:
``make signoff SIGNOFF_ARGS=--record``, 130 minutes in all. It ran synthesis, floorplan, power
grid, placement, scan, the clock tree, functional and shift-mode repair,
global and detailed route, the threshold-swap ECO, fill, the GDS and the
hand-off views, then the project's own checks (``checks``,
``check-withdrawn``, ``final-check``, ``final-clock-report``,
``scan-shift``), then ``signoff run signoff/rfc.toml --record`` (signoff
1.6d). It ended SIGNOFF PASS. runs/runs.csv lists the run as signoff-3. The
same flow had run once before in the kept build folder from global routing on
(grt-7 to signoff-2, without ``--record``), with the same figures at every
stage. Its first sign-off failed electrical only because the pending list
still held the slew row, which nothing failed under; with the row removed
(57a4e88) it ended SIGNOFF PASS. An earlier clean clone of 0595b88 was
killed by the kernel for memory in detailed routing while the kept build's
sign-off ran on the machine at the same time, and was not continued.

Changes from full pass 1 (commits 0595b88 and 57a4e88):

- ``scripts/clock_report.tcl`` writes the extracted wires as SPEF and reads
  them back, as the sign-off does. It had timed the routed tree without
  wires, since ``extract_parasitics`` annotates nothing by itself: on full
  pass 1 it read 228 ps of insertion at SS where the sign-off measured
  382 ps, and an SRAM lead of 35.3 ps at FF where the wires give 65.4 ps
  (clock-report-2). The R10 miss of full pass 1 was this report's error.
- ``flow/eco.tcl`` leaves the clock network alone (full pass 1 had turned
  30 tree buffers to SLVT) and swaps the driver of every net over its slew
  limit after the setup rounds.
- ``flow/route.tcl`` repairs slew to 80% of the limit on the global routes
  (``ROUTE_SLEW_MARGIN`` = 20): 12 buffers on 6 nets. The net that broke the
  limit in full pass 1 (a scan flop's output with a load 110 um away) is
  among them.
- signoff/pending: the electrical row is removed.

Stages (flow's own reports, build/rfc/reports)::

    clock tree   -147.2 ps after the tree, -20.9 ps after repair, FF hold +1.3 ps
    shift hold   worst -123.7 ps before, +14.9 ps at FF after
    global route -54.3 ps before repair, -39.8 ps after (TNS -0.56 ns), FF hold +19.4 ps, no overflow;
                 6 slew violations at the 20% margin, 12 buffers
    detailed     0 violations, 0 antenna nets after 4 iterations, about 41 minutes on 8 threads, 29 GB peak
    extracted    SS setup -21.9 ps (TNS -49.5 ps), FF hold +13.8 ps
    ECO          54 cells to SLVT in one round, no clock cell, no slew net left: SS setup +9.0 ps, FF hold +13.8 ps

Sign-off: SIGNOFF PASS, 27 passed; frozen, antenna (no rules in the kit),
rebuilt, levels, faults and record (``--record`` writes runs/signoff.csv
instead of comparing it) have nothing to judge, and lock is not applicable in
a clone outside the project folder, where no locked limits lie beside it. In
the project's own checkout the same flow's sign-off (signoff-2) ended
SIGNOFF PASS with 29 passed, lock and record among them, and ``signoff run
signoff/rfc.toml --only lock`` passes there at commit 57a4e88. The figures
below are from report.json of the clone's build/signoff/rfc::

    setup  func SS +9.0 ps, TT +220.3 ps, FF +314.1 ps; shift SS +860.3 ps
    hold   func SS +19.6 ps, TT +25.3 ps, FF +13.8 ps; shift the same; removal in shift FF +41.6 ps
    clocks core_clk latency 403 ps at SS, skew 79 ps, port skew 26.8 ps, clock slew 33.0 ps at TT
    slew   worst 259.6 ps at SS (_099978_/A2), limit 320 ps; capacitance worst 12.5 fF at FF, limit 23.0 fF
    die    254.88 x 129.60 um (33,032.4 um2), core 250.56 x 125.28 um (31,390.2 um2)
    cells  62,096 counted by the size check (buffers and ties aside); 89,479 standard cells in the final
           netlist; cell area 11,576 um2, with the macros 62.6 % of the core
    wire   435,820 um
    power  69.2 mW on the workload at TT (macros 47.2, clock 4.2, leakage 1.2)
    IR     0.86 % (6.0 mV) on VDD and 0.82 % on VSS, static, fed at the 23 M9 pin shapes of each rail
    DRC    0 violations on the windows run; 55,435 markers in rules that stock blocks break too
    bench  16 of 16, coverage 99.6 % lines and 98.2 % branches, mutants 27 of 30 and 18 of 20

The project's own checks on the final layout, all passing: ``make checks``
(size, SLVT share 16.9 % after synthesis, reset X-check), ``make
check-withdrawn``, ``make final-check`` (floorplan, pins, macros, layers,
16 chains of 10,450 flops; SLVT 14.8 % in the final netlist), ``make
final-clock-report`` and ``make scan-shift``. The clock report, from the
SPEF read back::

    Corner Clock     Registers  Insertion   Earliest     Latest     Skew
    SS  core_clk     10326      402.9      356.1      435.5     79.4
    TT  core_clk     10326      292.1      256.8      322.0     65.2
    FF  core_clk     10326      231.2      201.9      260.1     58.2

    SRAM clock lead on the core_clk registers' mean arrival (ps)
    Pin                                SS       TT       FF
    u_coef_mem.u_macro/clk          144.4    109.5     89.8
    u_colsum_ext.u_macro/clk        107.5     87.5     75.9
    u_colsum_hi.u_macro/clk         105.6     85.7     74.2
    u_colsum_lo.u_macro/clk         129.6     98.4     81.1
    u_history_hi.u_macro/clk        114.1     87.7     73.2
    u_history_lo.u_macro/clk        113.7     87.2     72.7
    u_pair_mem.u_macro/clk          140.1    109.5     92.1
    u_upsample_mem.u_macro/clk      110.0     83.5     68.9

    PASS: least SRAM clock lead at FF 68.9 ps, at least 60 ps

Still open: the pending row ``locked_planned_size`` (the locked cell count
reads twice the specification's), and the mutation survivors argued in
doc/verification.rst, which no tool has proved equivalent.
