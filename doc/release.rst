Feldkirch-RFC release 1.0
=========================

Release 1.0 of ``rfc`` is commit 7a601c0: the frozen RTL, laid out flat in
ASAP7 at 1.0 GHz on the 2:1 outline of 257.04 x 128.52 um, with eight SRAM
macros of the memory release that withdraws the 256x256 macro.

Its build began in a clean clone of d03f24d with an empty build folder, where
``make signoff`` ran every stage to the GDS and the hand-off views. The
Liberty models that it wrote differed from those committed from an earlier
build of the same flow, so they were committed (4bb67ec) and the clone was
brought forward. 4bb67ec and 7a601c0 change no input of the flow, and make
found every stage up to date. At 4bb67ec ``signoff run --record`` wrote the
record of this build (runs/signoff.csv, committed as 7a601c0), because a
release run compares figures with the record and refuses to write it. At
7a601c0 the release itself ran::

   make signoff SIGNOFF_ARGS=--release

which ran the project's own checks and the sign-off with the release bars, and
ended SIGNOFF PASS (runs/runs.csv, release-1; runs/release-1.0.rst).

Hand-off
--------

=================================  ====================================================================
Item                               Contents
=================================  ====================================================================
``views/rfc.lef``                  abstract: outline, 235 pins on M4 and M5, supply pins on M9,
                                   blockages of the occupied layers
``views/rfc_SS.lib``, ``_TT``,     timing models at SS, TT and FF, each written in a session of its
``_FF``                            own from an SDC without driving cells
``make views`` (not committed)     netlist, SPEF, GDS, functional and shift SDCs, built from the
                                   checkout
runs/handoff-excerpts.txt          timing per mode and corner with the worst paths, port budget
                                   slack, clock arrival and skew with the SRAM lead, power by group,
                                   IR per rail, DRC and LVS summaries, the withdrawn-macro check
``doc/integration.rst``            outline, pin order and layers, clocks, resets, port budgets,
                                   supply, platform set-up, views, and what was not checked
=================================  ====================================================================

Each committed view begins with a line naming its generator and the commit of
the flow that built it (6329f0f, the last commit that changed the flow's
inputs before the release). The sign-off's rebuilt check compared them with
the views of the release build: the LEF byte for byte, the Liberty
within 1% or 0.5 ps.

Figures
-------

All from release-1.

================================  ===============================================================
Figure                            Release 1.0
================================  ===============================================================
Setup, func                       SS +8.2 ps, TT +210.0 ps, FF +300.1 ps (shift SS +862.2 ps)
Hold, func and shift              FF +8.0 ps, TT +20.6 ps, SS +25.7 ps
core_clk tree                     435 ps latency and 112 ps skew at SS, port skew 34.3 ps
SRAM clock lead at FF             66.7 to 96.3 ps (own clock report, at least 60 ps)
Slew, capacitance                 worst 288.9 ps of 320 ps, 15.3 fF of 23.0 fF
Throughput, latency               2.0 cycles a pixel at the widest stripe, 7 to 8 cycles
Power on the workload, TT         69.3 mW, of which 47.2 mW SRAMs (estimate)
Static IR drop                    0.55% on VDD, 0.53% on VSS (limit 3%)
Cells                             64,661 synthesized, 90,981 in the final netlist, 11,692 um2
Outline                           257.04 x 128.52 um, 33,034.8 um2, aspect 2.000
DRC, LVS                          0 on the windows run, 0 opens and shorts, 0 router violations
Bench, coverage, mutants          16 of 16, 99.6% lines and 98.2% branches, 27 of 30 and 18 of 20
================================  ===============================================================

Open items
----------

No target of the specification is missed, and ``signoff/pending`` is empty.
These remain, each with its best figure and cause:

* Two mutation survivors in the box-sum (``tail_closes`` and
  ``front_work_next``) are argued equivalent in the verification notes. No
  tool has proved them, and no test at a unit or at the ports can tell them
  apart. The other three survivors of the top-level bench are caught by unit
  tests (``make unit``).
* DRC ran on 68 of the die's 338 windows of 10 um, as the sign-off samples
  them. The other windows were not checked.
* The SRAMs have a typical view only, so every figure that rests on it is an
  estimate: the timing of paths to and from them, the SRAM clock lead, their
  47.2 mW of the power figure and the drop that follows from it.
* LVS traced metal and vias to the cells' pins; no device was extracted,
  since the kit has no LVS deck.
* The SRAM clock target of 140 ps at SS is 0.4 ps under the bound that the
  worst measured step of each kind would give together on one SRAM. The
  least lead in this release is 66.7 ps at FF.
* The flow is not repeatable bit for bit. ``optimize_mirroring`` after the
  tree mirrored 27,431 cells in the release build and 27,428 in an earlier
  build of the same inputs, and the layouts differ from there: setup at SS
  after the ECO was +8.2 ps here and +5.4 ps there, and the models' port
  constraints moved by up to 9.9 ps. The committed views match the release
  build alone.
