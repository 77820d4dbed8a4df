Feldkirch-RFC release 1.0.1
===========================

Release 1.0.1 of ``rfc`` is commit 8a7d6f8: the frozen RTL, laid out flat in
ASAP7 at 1.0 GHz on the 2:1 outline of 257.04 x 128.52 um, with eight SRAM
macros of the memory release that withdraws the 256x256 macro. It is release
1.0 with a flow that repeats. RTL, constraints, outline and the flow's other
settings are unchanged.

In release 1.0 two builds of the same commit gave slightly different layouts
and models, because the installed ``optimize_mirroring`` orders nets of equal
length by memory address. The flow now mirrors cells with ``mirror_cells``
(``flow/mirror.tcl``), whose order rests on the design alone, and the tree
step no longer sorts its leaf buffers as objects. The flow notes describe it
(Implementation flow, Repeatability) and runs/release-1.0.1.rst has the
builds.

Two clean clones, each with an empty build folder, built the fixed flow. The
first (repeat-2a, at c7e334e) ran ``make signoff SIGNOFF_ARGS=--record``. Its
views and its record were committed (8a7d6f8), and ``signoff run --record``
passed there (record-6). The second (repeat-2b, cloned at adf40ca, whose flow
inputs are those of c7e334e) matched the first at every stage, from the
netlist to the views, by ``make stage-checksums``. It was then brought to
8a7d6f8, which adds the views and the record alone, and ran::

   make signoff SIGNOFF_ARGS=--release

which ran the project's own checks and the sign-off with the release bars, and
ended SIGNOFF PASS (runs/runs.csv, release-1.0.1). Its rebuilt check compared
the committed views, built in the first clone, with its own.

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
the flow that built it (c7e334e, the last commit that changed the flow's
inputs before the release). The sign-off's rebuilt check compared them with
the views of the second build: the LEF byte for byte, the Liberty within 1%
or 0.5 ps. The two builds' views were also equal byte for byte.

Figures
-------

Release 1.0.1 from release-1.0.1, release 1.0 from release-1 (runs/runs.csv).

================================  ==============================  ==============================
Figure                            Release 1.0.1                   Release 1.0
================================  ==============================  ==============================
Setup, func                       SS +7.2, TT +210.9, FF +300.2   SS +8.2, TT +210.0, FF +300.1
Setup, shift, SS                  +861.8 ps                       +862.2 ps
Hold, func and shift              FF +13.4, TT +23.9, SS +29.2    FF +8.0, TT +20.6, SS +25.7
core_clk tree at SS               438 ps latency, 105 ps skew     435 ps latency, 112 ps skew
Port skew                         35.0 ps                         34.3 ps
SRAM clock lead at FF             67.8 to 95.1 ps                 66.7 to 96.3 ps
Slew, capacitance                 293.2 ps, 15.9 fF               288.9 ps, 15.3 fF
Throughput, latency               2.0 cycles a pixel, 7 to 8      2.0 cycles a pixel, 7 to 8
Power on the workload, TT         69.3 mW (SRAMs 47.2, estimate)  69.3 mW (SRAMs 47.2, estimate)
Static IR drop                    0.55% VDD, 0.53% VSS            0.55% VDD, 0.53% VSS
Cells, area                       90,969, 11,690.6 um2            90,981, 11,691.9 um2
ECO swaps to SLVT                 100                             55
Wire length                       439,709 um                      439,578 um
Outline                           257.04 x 128.52 um, 2.000       257.04 x 128.52 um, 2.000
DRC, LVS                          0 on the windows run, 0 opens   0 on the windows run, 0 opens
Bench, coverage, mutants          16 of 16, 99.6%, 98.2%, 27/30   16 of 16, 99.6%, 98.2%, 27/30
================================  ==============================  ==============================

Times are in ps. The layouts differ a little, because ``mirror_cells``
flips other cells than ``optimize_mirroring`` did. Setup at SS is 1.0 ps
lower and hold at FF 5.4 ps higher.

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
  least lead in this release is 67.8 ps at FF.
* About a fifth of the final netlist fixes hold (20,489 hold buffers, 14,704
  on scan links). Their causes are in runs/hold-diagnosis.rst. The flow after
  this release stitches the chains again in clock order and derives its hold
  margins (runs/hold-recovery.rst); its builds so far cut the hold buffers to
  about 1,550, but none is signed off yet, so release 1.0.1 stays the
  release.
