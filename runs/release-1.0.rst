Release 1.0: the release build and its sign-off
================================================

The build lies in a clone of the project inside the project folder, so that
the lock applies, with a build folder that began empty. Four runs went on in
it (runs/runs.csv):

==========  ========  ==============================================================  ==============
Run         Commit    Command                                                         Result
==========  ========  ==============================================================  ==============
release-1a  d03f24d   ``make signoff SIGNOFF_ARGS="--record --release"``              stopped
release-1b  4bb67ec   the same, with every stage up to date                           SIGNOFF ERROR
record-5    4bb67ec   ``signoff run signoff/rfc.toml --record``                       SIGNOFF PASS
release-1   7a601c0   ``make signoff SIGNOFF_ARGS=--release``                         SIGNOFF PASS
==========  ========  ==============================================================  ==============

release-1a built every stage from RTL to the GDS and the views in 140
minutes. Up to the tree it matched full pass 3 of the kept build folder
(runs/full-pass-3.rst) file for file. The detailed placement after the tree
then mirrored 27,431 cells where the kept build had mirrored 27,428, from a
database that was the same byte for byte::

    release build   [INFO DPL-0020] Mirrored 27431 instances
    kept build      [INFO DPL-0020] Mirrored 27428 instances

From there the two layouts differ a little. Routing, extraction and the ECO
gave:

===============================  ===========  =============
Figure                           Kept build   Release build
===============================  ===========  =============
SS setup before the ECO          +0.7 ps      -3.2 ps
Cells swapped to SLVT            37           55
SS setup after the ECO           +5.4 ps      +8.2 ps
FF hold                          +7.6 ps      +8.0 ps
Least SRAM clock lead at FF      66.6 ps      66.7 ps
===============================  ===========  =============

The abstract LEF came out the same, but the Liberty models did not: about 150
values in each differ by more than 1% and 0.5 ps, the largest a port
constraint at SS (-111.3 ps against -101.3 ps). The committed views came from
the kept build, so the sign-off's rebuilt check would have failed. The run was
stopped during the own checks, all of which had passed up to then, and the
release build's views were committed in their place (4bb67ec, ``views/``
alone).

At 4bb67ec make found every stage up to date (no input of the flow changed,
and the views' first line names the same flow commit, 6329f0f). The own
checks passed, and the sign-off stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

record-5 wrote the record of this build: SIGNOFF PASS, 29 passed, with lock,
goals (die 33,034.8 um2, aspect 2.000) and rebuilt (4 of 4 views). Its
runs/signoff.csv was committed as 7a601c0. release-1 then ran ``make signoff
SIGNOFF_ARGS=--release`` there: every own check (``checks``,
``check-withdrawn``, ``place-check``, ``final-check``,
``final-clock-report``, ``scan-shift``, ``unit``, ``check-tests``) and the
sign-off with the release bars, which compared every figure with the record.

Verdict of release-1::

    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, levels, faults

Figures (report.json of build/signoff/rfc; the flow's clock report)::

    setup  func SS +8.2 ps, TT +210.0 ps, FF +300.1 ps; shift SS +862.2 ps
    hold   func SS +25.7 ps, TT +20.6 ps, FF +8.0 ps; shift the same
    clocks core_clk latency 435 ps at SS, skew 112 ps, port skew 34.3 ps, clock slew 31.5 ps
    SRAM   lead 66.7 to 96.3 ps at FF, 99.1 to 145.5 ps at SS
    slew   worst 288.9 ps (limit 320 ps); capacitance worst 15.3 fF (limit 23.0 fF)
    die    257.04 x 128.52 um (33,034.8 um2, aspect 2.000), core 252.72 x 124.20 um
    cells  64,661 synthesized; 90,981 in the final netlist; cell area 11,692 um2, with the macros 63.4 % of the core
    wire   439,578 um
    power  69.3 mW on the workload at TT (SRAMs 47.2, clock 4.2, leakage 1.2)
    IR     0.55 % (3.8 mV) on VDD and 0.53 % on VSS, fed at the M9 pins
    DRC    0 on the 68 windows run; 57,416 markers in rules that stock blocks break too
    bench  16 of 16, coverage 99.6 % lines and 98.2 % branches, mutants 27 of 30 and 18 of 20

runs/handoff-excerpts.txt quotes the run's reports (``make handoff-reports
HANDOFF_RUN=release-1`` in the clone).

The lesson for the next release is that a rebuild of the same commit is not
the same layout, so views must be committed from the build that is signed
off. Taking ``optimize_mirroring`` out of the tree and shift-hold stages, or
finding what makes it vary, is the fix at the cause. It was not tried here.
Not checked: DRC on the 270 windows that the sign-off did not draw, device
extraction in LVS (the kit has no deck), and SRAM timing beyond its
typical-only view, whose figures are estimates.
