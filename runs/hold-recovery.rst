Hold-buffer recovery: scan chains in clock order and derived hold margins
=========================================================================

Release 1.0.1 ends with 20,489 hold buffers in a final netlist of 90,969
cells. runs/hold-diagnosis.rst traced them: 14,704 sit on scan links alone,
the shift stage lifted 8,443 links that already met hold to its 20 ps
margin, and most links that the functional repair buffered cross from one
clock leaf to another, where the derate below the common clock point takes
more than the link's own 14 to 20 ps. This record covers the flow changes
that followed from it and the builds that measured them.

What changed in the flow
------------------------

Commit 6a91df3, with the ECO's hold round added in 497c2f5:

- ``flow/scan_order.tcl``, sourced by the tree step, stitches the chains
  again after the tree: 15 ``core_clk`` regions of near-equal flop count,
  leaves inside a chain from the latest FF arrival to the earliest, the
  flops of one leaf neighbours (``doc/backend.rst``, Chains in clock order).
  The shared procedures of both stitching steps moved to
  ``flow/scan_units.tcl``; ``3_4_scan.odb`` stayed the same file.
- ``flow/shift_hold.tcl`` repairs the paths from ``core_rst_n`` alone to
  ``SHIFT_HOLD_MARGIN`` (20 ps), then every shift path to ``HOLD_MARGIN``
  (5 ps).
- ``ROUTE_HOLD_MARGIN`` from 25 to 10 ps; ``HOLD_MARGIN`` stays 5 ps.
- The global-route and final stages write the hold slack of every endpoint
  within 60 ps at FF (``reports/hold_slacks_*.txt``), and
  ``scripts/hold_margin.py`` compares two such files endpoint by endpoint.
- ``flow/eco_hold.tcl``: a hold round in the ECO on extracted parasitics
  moves one driver of each path under 2 ps at FF one threshold flavour
  slower, where its setup slack stays at least 40 ps.
- Own check ``make hold-budget`` (``scripts/check_hold_budget.py`` on the
  output of ``scripts/area_breakdown.py``): at most 10,000 hold buffers, at
  most 1,000 from the shift stage, at most 11,000 um2 of final logic. Its
  test (``tests/checks/hold_budget_test.sh``) plants a breakdown over each
  budget, one whose stage counts do not add up, one that stopped, an
  unparsed count, an empty and a missing file, and sees each fail.

The clock tree was left as it was. The diagnosis put most of the functional
stage's link buffers on the derate below the common point (19.3 ps median)
rather than on skew (7.1 ps), and a link inside one leaf has its common
point at the leaf, so the order of the chains removes the cause.

Builds
------

Both builds ran in clean clones with build folders that began empty, at
``THREADS=8`` (back-end stages on four threads, routing on eight):

==========  ===========================  =====================  ======================
Run         Clone                        Commit                 Difference
==========  ===========================  =====================  ======================
hold-1a     ``/work/rfc-e``              497c2f5                ``ROUTE_HOLD_MARGIN`` 10 ps
hold-1b     ``/work/rfc-f``              5c76efd (497c2f5 and   ``ROUTE_HOLD_MARGIN`` 15 ps
                                         one setting)
==========  ===========================  =====================  ======================

hold-1a was cloned at 27c6199 and built its placement there, then was
fast-forwarded to 6a91df3 and later to 497c2f5 before the stages those
commits change; its placement database is the file of release 1.0.1
(``3_place.odb`` df49bdbf...). The two builds' databases are equal file for
file up to ``4_cts.odb``, and so was a first build in the working checkout.

Clock tree and functional repair (both builds)
----------------------------------------------

``reports/scan_order.txt`` of hold-1a: 16 chains of 688 or 689 flops
(chain 15: 126), 1,061 links across leaves (7,072 in release 1.0.1), 225 of
them captured later than launched by the flops' own FF arrivals, by 3.7 ps
at most; 44,300 um of wire between flops, against about 20,200 um for the
chains stitched by location. No buffer of the stitch before the tree had
served the old links alone.

=====================================  ==============  ==============
Tree stage (placement estimate)        1.0.1           hold-1a
=====================================  ==============  ==============
SS setup after the tree                -128.4 ps (1)   -129.5 ps
SS setup after repair, legalized       -36.4 ps (1)    -38.7 ps
Slew and load buffers on scan links    none            53 on 20 nets
Functional hold buffers                6,887           1,152
Endpoints repaired for hold            3,538           641
Shift stage hold buffers               10,301          25 (6 on the
                                                       reset paths,
                                                       19 on others)
FF hold after the shift stage          +10.8 ps (2)    +5.1 ps
=====================================  ==============  ==============

(1) full pass 3 (runs/full-pass-3.rst), the last record of this stage's
setup; (2) runs/hold-diagnosis.rst, on the build of c7e334e.

The shift stage's first pass took the reset paths at FF from -40.3 to
+27.4 ps, and its second pass found 19 endpoints under 5 ps in shift, which
the legalization at the end of the functional repair had taken to +1.0 ps.

Global route
------------

Placement estimate to global route, endpoint by endpoint, on the same
netlist before the global-route repair (``scripts/hold_margin.py`` on
``hold_slacks_placement.txt`` and ``hold_slacks_global_route.txt`` of
hold-1a):

=====================================  ==============  ==============
Endpoints taken                        below 40 ps     below 15 ps
=====================================  ==============  ==============
Endpoints                              14,561          1,358
Change, least                          -24.2 ps        -14.7 ps
Change, 0.1% / 1% / 5%                 -19.2 / -5.7    -13.5 / -8.9
                                       / -0.9 ps       / -4.0 ps
Change, median                         +0.5 ps         +1.0 ps
Below 0 ps on global routes            11 (least -7.5 ps)
=====================================  ==============  ==============

Endpoints under a given margin on the global routes, before repair, in
hold-1a (all endpoints, and those on ``SI``):

=========  =========  ======
Margin     All        SI
=========  =========  ======
0 ps       11         11
5 ps       54         33
10 ps      256        118
15 ps      984        361
20 ps      9,274      6,957
25 ps      11,723     8,928
=========  =========  ======

Links inside one leaf lie between 15 and 20 ps on global routes, so the
25 ps margin of release 1.0.1 would now repair about 11,700 endpoints,
where 10 ps leaves 256 and 15 ps 984.

=====================================  ==============  ==============  ==============
Global route                           release 1.0.1   hold-1a         hold-1b
=====================================  ==============  ==============  ==============
``ROUTE_HOLD_MARGIN``                  25 ps           10 ps           15 ps
Wire length                            555,056 um      561,533 um      561,533 um
SS setup before repair                 -70.1 ps        -75.9 ps        -75.9 ps
SS setup after repair (TNS)            -28.0 ps (-788) -32.6 ps        -33.0 ps
                                                       (-1,366)        (-1,688)
FF hold before repair                  -9.3 ps         -7.5 ps         -7.5 ps
FF hold after repair                   +16.0 ps        +3.4 ps         +6.9 ps
Endpoints repaired, buffers            3,406, 3,301    320, 331        1,113, 1,144
Hold buffers so far                    20,489          1,508           2,321
Overflow                               none            none            none
=====================================  ==============  ==============  ==============

Both builds lie far under the budget of 10,000. hold-1a went on to detailed
routing; hold-1b was stopped at global route, since it differs from hold-1a
only in the margin of that stage and a second detailed route at the same time
does not fit in the machine's memory.
