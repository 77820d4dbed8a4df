Full pass 3: the 2:1 outline
============================

The outline is the rectangle that the chip reserves for the block, twice as
wide as high. Until this pass only the core was 2:1 (250.56 x 125.28 um), and
the die around it, with its 2.16 um margin, was 254.88 x 129.60 um, 1.967:1.
``flow/floorplan.tcl`` now sizes the die: for ``n`` rows the core is
``2 n h + 2 m`` wide and ``n h`` high, and ``n`` = 460 brings the core nearest
the 53% target (Feldkirch-RFC floorplan and placement, Outline).

=========================  =====================  =====================
Figure                     Full pass 2            Full pass 3
=========================  =====================  =====================
Core                       250.56 x 125.28 um     252.72 x 124.20 um
Die                        254.88 x 129.60 um     257.04 x 128.52 um
Die area                   33,032.4 um2           33,034.8 um2
Die aspect                 1.967                  2.000
Utilization at floorplan   53.0 %                 53.00 %
=========================  =====================  =====================

The netlist is the frozen one (64,661 standard cells, 8,558.4 um2), and
every setting but the outline is that of full pass 2. The pass ran in the
kept build folder from the floorplan on, with the flow of commit d468de3
(runs/runs.csv, place-5 to final-3), and the views were written again from
its final database once their header was added (6329f0f).

Stages
------

Flow's own reports (build/rfc/reports), with full pass 2 for comparison::

    stage          full pass 2                          full pass 3
    placement      met after repair                     -80.4 ps after global placement, -4.3 ps after legalization
    clock tree     -147.2 ps, -20.9 ps after repair     -128.4 ps, -36.4 ps after repair, FF hold -1.6 ps
    shift hold     +14.9 ps at FF after                 -75.9 ps before, +10.7 ps at FF after
    global route   -54.3 ps, -39.8 ps after repair      -70.4 ps, -21.1 ps after repair, FF hold +15.7 ps, no overflow
    detailed       0 violations, 41 min                 0 violations, 0 antenna nets, about 40 min on 8 threads
    extracted      SS -21.9 ps, FF hold +13.8 ps        SS +0.7 ps, FF hold +7.6 ps
    ECO            54 cells to SLVT: SS +9.0 ps         37 cells to SLVT in one round: SS +5.4 ps, FF hold +7.6 ps

The new outline placed the logic a little differently, so the worst paths
moved. After the tree the worst came from ``slot_start_reg`` into the box-sum
window and from the normalizer's countdown into its product, both launched
from late leaves of the tree (514 to 535 ps at SS) into early ones (398 to
447 ps). Repair on the global routes took them from -70.4 to -21.1 ps, with
1,889 threshold swaps and 62 buffers. The compositor's blend
(``u_compositor.difference_r`` to ``result_5``, about 30 levels) was second
there at -19.7 ps. Detailed routing and extraction left the whole layout at
+0.7 ps, so the ECO found paths within its 5 ps margin only and swapped 37
cells in one round.

The compositor's blend, which full pass 2 had closed at +9.0 ps only after
the ECO turned 54 cells to SLVT, is met here by the flow alone. On the routed
and extracted database before the ECO, ``report_checks -to
u_compositor.result_5[20]_reg/D`` at SS gave +18.12 ps, and the sign-off
gives the same +18.1 ps after it, since none of the 37 swaps lies on it. The
spare register stage that the latency bound would allow (7 to 8 cycles
measured against 12) was therefore not added, and the RTL stays frozen. The
worst path of the layout is now ``slot_start_reg`` into the box-sum window
(+5.4 ps), launched from a late leaf of the tree.

Growth by class
---------------

``scripts/area_breakdown.py build/rfc`` counts every cell that each stage
adds, removes or changes, from the stage databases. The classes add up
exactly to the final netlist:

=======================  =======  ==========  ===========
Class                    Cells    Changed     Area (um2)
=======================  =======  ==========  ===========
Synthesized logic        64,661               8,558.4
Scan swap                +16      10,450      +763.0
Placement rebuffer       +3,012   18          +271.5
Port buffers             +110                 +8.0
Ties                     +38                  +1.7
Setup repair             +152     4,749       +23.4
Scan enable tree         +812                 +242.2
Clock tree               +1,696               +330.5
Hold buffers             +20,484              +1,493.3
ECO                      0        37          0.0
Final logic              90,981               11,691.9
=======================  =======  ==========  ===========

Hold buffers are most of the growth: 6,887 after the tree (functional, FF),
10,313 in the shift-mode stage and 3,284 on the global routes. Shift-mode
hold is the largest single step, because scan chains are stitched by location
across leaves of the tree that differ by up to 127 ps at SS in the tree
stage's estimate. The scan swap adds area without adding cells (10,450 flops
to their scan twins). Taps (4,421 cells, 128.9 um2) and fill (366,663 cells)
are counted apart, since the final netlist leaves them out. On full pass 2 the
same script gave 89,479 cells and 11,576.0 um2 (19,214 hold buffers).
