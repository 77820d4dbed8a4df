Feldkirch-RFC release 1.2
=========================

Release 1.2 of ``rfc`` is commit 3c4ab60: the block laid out flat in ASAP7
at 1.0 GHz on release 1.1's outline of 257.04 x 128.52 um and its pins, with
eight SRAM macros of the memory release that withdraws the 256x256 macro.
Against release 1.1 (3d393b1) it adds the VIEW register and mends four
faults of the settings handshake and the readies:

* VIEW (0x01C, bits 1:0) selects what bits 23:0 of a result word carry: the
  composite, the compose pixel, the set's background or the matte
  (interface specification, Result views). ID reads 52464302h.
* A start-of-stripe word that the guide port accepts commits its stripe. It
  starts with the copy that the core held at that edge, counts as active from
  it, and the settings take waits while the port may accept a start word.
* Writes in back-to-back bus cycles form one group, which one transfer
  carries.
* After a fabric reset no transfer starts for seven fabric cycles, so the
  held settings stay stable through a take that the dropped request started
  (while ``fabric_clk`` is not faster than ``core_clk``).
* ``guide_ready`` and ``compose_ready`` are gated by the core reset, which the
  synchronizer asserts asynchronously.

Software that programs release 1.1 runs unchanged: VIEW resets to the
composite. What changes at the ports is when a write meets a start word
(interface specification, Settings updates), the readies at a core reset, and
the ID.

The layout is a new run of release 1.1's flow with two changes. The
floorplan keeps the outline of the RTL freeze (``CORE_ROWS``, 460 rows),
which release 1.2's netlist fills to 53.17%; sized from it, the die would
have been one row taller, over the specification's 33,100 um2, with every
pin moved. The hold repair on global routes reads the SRAMs' early derate as
0.80 instead of 0.90 (``SRAM_HOLD_EARLY_DERATE``), because the first build
missed hold at SS by 0.16 ps on an SRAM output wired straight to a flop
(runs/release-1.2.rst).

A clean clone of 65190bd with an empty build folder (r12-2) built every stage
at ``THREADS=8`` and ran ``make signoff SIGNOFF_ARGS=--record``: every own
check passed, and every check of the sign-off but rebuilt, which compared
release 1.1's committed views (r12-2-record). Its views and record were
committed (3c4ab60). A second clean clone with an empty build folder (r12-3)
built every stage again and, brought to 3c4ab60, ran::

   make signoff SIGNOFF_ARGS=--release

which ran the project's own checks, every one of which passed, and the
sign-off with the release bars, which ended SIGNOFF PASS with 30 checks
passed (runs/runs.csv, release-1.2; runs/release-1.2.rst). Its rebuilt check
compared the committed views of r12-2 with the ones r12-3 had just made, and
``make stage-checksums`` found all 22 stage files of the two builds equal,
from the netlist to the GDS and the views.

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
                                   (release 1.1's in runs/release-1.1-excerpts.txt)
``doc/integration.rst``            outline, pin order and layers, clocks, resets, port budgets,
                                   supply, platform set-up, views, and what was not checked
=================================  ====================================================================

Each committed view begins with a line naming its generator and the commit of
the flow that built it (4f9ba6b, the last commit that changed the flow's
inputs before the release). The pins, their order and layers, and the
outline of the abstract are those of release 1.1; its blockages and the
timing models differ, since the layout is new. The timing models have the
same ports.

Figures
-------

Release 1.2 from r12-2 and its record, release 1.1 from release-1.1 and the
build hold-4 (runs/runs.csv). Cell counts, hold buffers and the SLVT share
come from ``make hold-budget`` and ``make final-check``, the clock figures
from ``make final-clock-report``, the rest from the sign-off.

================================  ==============================  ==============================
Figure                            Release 1.2                     Release 1.1
================================  ==============================  ==============================
Synthesized cells                 65,099                          64,661
Final logic cells                 72,901                          72,095
Final logic area                  10,422.0 um2                    10,320.1 um2
Hold buffers: functional          1,205                           1,171
Hold buffers: shift stage         36                              23
Hold buffers: global route        478                             318
Hold buffers in all               1,719                           1,512
Power on the workload, TT         69.23 mW                        68.81 mW
  clock, sequential               4.36, 5.43 mW                   4.25, 5.42 mW
  combinational, macro            12.27, 47.16 mW                 11.96, 47.17 mW
  leakage                         1.21 mW                         1.22 mW
core_clk tree at SS               422 ps latency, 108 ps skew     435 ps latency, 108 ps skew
Port skew at SS                   30.2 ps                         23.4 ps
SRAM clock lead at FF             64.3 to 94.1 ps                 62.5 to 95.1 ps
Setup, func                       SS +8.5, TT +221.2, FF +309.9   SS +5.1, TT +227.0, FF +314.4
Setup, shift, SS                  +824.2 ps                       +828.7 ps
Hold, func and shift              FF +2.0, TT +8.3, SS +9.6       FF +0.3, TT +4.4, SS +6.8
Slew, capacitance                 259.8 ps, 12.7 fF               273.4 ps, 14.0 fF
Static IR drop                    0.59% VDD, 0.94% VSS            0.55% VDD, 0.52% VSS
SLVT share, final netlist         18.5%                           20.0%
ECO swaps                         112 to SLVT, 13 slower          164 to SLVT, 8 slower
Wire length                       462,049 um                      450,588 um
Outline                           257.04 x 128.52 um, 2.000       257.04 x 128.52 um, 2.000
DRC, LVS                          0 on the windows run, 0 opens   0 on the windows run, 0 opens
Bench, coverage, mutants          16 of 16, 99.6%, 98.3%, 27/30   16 of 16, 99.6%, 98.2%, 27/30
================================  ==============================  ==============================

Times are in ps. The project's budgets are met: at most 10,000 hold buffers
and 1,000 from the shift stage, at most 11,000 um2 of final logic, and power
no higher than release 1.0's 69.3 mW, which release 1.2 meets by 0.07 mW.
Of the 478 hold buffers on global routes, 183 more than the first build of
release 1.2 placed there, most come from the SRAM derate.

Open items
----------

No target of the specification is missed, and ``signoff/pending`` is empty.
These remain, each with its best figure and cause:

* The readies fall 591.3 ps (``guide_ready``) and 706.3 ps
  (``compose_ready``) after ``core_rst_n`` at SS, because the gate takes the
  reset from its buffer tree. A core edge sooner than that after the
  reset's fall can still move a word (integration notes, Resets).
* The quiet cycles after a fabric reset hold while ``fabric_clk`` is not
  faster than ``core_clk``, as the interface requires.
* Power is 0.07 mW under the project's bound of 69.3 mW.
* Hold at FF is met by 2.0 ps and the SRAM clock lead at FF by 4.3 ps over
  its 60 ps limit.
* With six multipliers, high-contrast edges near the gray axis can exceed the
  accuracy criterion's 99th percentile limit of 2 below a regularization of
  256: about one edge in 17 at ``REG_MIN`` = 64, with a 99th percentile of up
  to 6 and a largest error of 6, within the limit of 8 (block specification,
  Accuracy; ``make edge-survey`` at 6625b06).
* Two mutation survivors in the box-sum (``tail_closes`` and
  ``front_work_next``) are argued equivalent in the verification notes; no
  tool has proved them. Survivor 110 of the reducer is proved equivalent,
  under an assumption that the settings take guarantees.
* DRC ran on 68 of the die's 338 windows of 10 um, as the sign-off samples
  them. The other windows were not checked.
* The SRAMs have a typical view only, so every figure that rests on it is an
  estimate: the timing of paths to and from them, the SRAM clock lead, their
  47.2 mW of the power figure and the drop that follows from it.
* LVS traced metal and vias to the cells' pins; no device was extracted,
  since the kit has no LVS deck.
