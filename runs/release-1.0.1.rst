Release 1.0.1: a build that repeats
====================================

Release 1.0 could not be rebuilt to its own views. Its build and an earlier
one of the same inputs had mirrored 27,431 and 27,428 cells after the tree,
and a third build of 57e9692 mirrored 27,430 and failed the sign-off's
rebuilt check on the Liberty models (116 to 155 entries each). This record
finds the step that does not repeat, shows the fix, and gives the two clean
builds of the fixed flow that the release rests on.

Two builds of 57e9692
---------------------

Commit 57e9692 was built twice at ``THREADS=8`` in two clean clones with empty
build folders, side by side (runs/runs.csv, repeat-1a and repeat-1b). Every stage
output was compared by ``scripts/stage_checksums.py`` (A is repeat-1a, B is
repeat-1b)::

    stage file           A                                B                                result
    1_synth.v            ade6d49d4e6f170f4ec200636f660821 ade6d49d4e6f170f4ec200636f660821 equal
    2_1_floorplan.odb    4fa07fd592e49580d2e367b785ab6242 4fa07fd592e49580d2e367b785ab6242 equal
    2_floorplan.odb      7884f346673c839254ed0f9dd9e25961 7884f346673c839254ed0f9dd9e25961 equal
    3_1_scan.odb         fba5fbcd7b06f6e05c4ddb87525bcff0 fba5fbcd7b06f6e05c4ddb87525bcff0 equal
    3_2_global.odb       0704efbc0e3a2a03e2fbecce2030a43f 0704efbc0e3a2a03e2fbecce2030a43f equal
    3_place.odb          1be17b0fdd23257882174d3a49325a26 8399198b23f53cd3ee239da788f06fdc DIFFER
    FAIL: 1 of 6 stage files differ; first: 3_place.odb (placement)

So the builds parted in the placement stage already, not after the tree. The
logs agree on every count and differ in one line, the wire length after
``optimize_mirroring``::

    A   [INFO DPL-0020] Mirrored 21095 instances   [INFO DPL-0022] HPWL after  324759.5 u
    B   [INFO DPL-0020] Mirrored 21095 instances   [INFO DPL-0022] HPWL after  324759.4 u

and the DEFs differ in exactly two flops, ``u_boxsum.u_window.delay[0][525]``
(FN against N) and ``delay[0][799]`` (N against FN). Build B was stopped
there, since every later stage inherits the difference. Build A went on to
global route as the reference for the old flow.

Diagnosis
---------

The steps of the placement stage were repeated from A's database after
``repair_design`` (3_3_resized.odb), each in a fresh session:

=====================================================  ======  ===============================
Session                                                Runs    Result
=====================================================  ======  ===============================
``repair_timing``, ``detailed_placement``,             2       same databases at each step;
``optimize_mirroring`` in one session                          HPWL after 324,759.4 um (as B)
``optimize_mirroring`` alone, on that legalized        12      same database in all twelve
placement read from disk (6 with address space                 (six with ``setarch -R``);
randomization off)                                             HPWL after 324,759.5 um (as A)
=====================================================  ======  ===============================

The same legalized placement is therefore mirrored one way after a fresh
read and the other way after the repair that produced it, and a whole
placement stage gave either result (A against B). The outcome depends on
the history of the session, not on its input. The installed command sorts
nets by half-perimeter length and walks them in that order, and nets of
equal length keep the order of a map keyed by their addresses. Where the
repair's worker threads leave the heap differs from run to run, and with it
the tie order. Turning off address randomization does not help, since the
order changes within one session's history.

The tree step of ``flow/cts.tcl`` had a smaller fault of the same kind. It
sorted leaf buffers as Tcl objects, whose names hold their addresses, and
took the first of two leaves at equal distance.

Fix
---

``flow/mirror.tcl`` (``mirror_cells``) replaces ``optimize_mirroring`` in the
placement, tree and shift stages. It does the same kind of work in an order
that rests on the design alone: nets by length and then by name, candidate
cells with a pin on a net box's edge in the order first met, and a flip
about the vertical axis where the sum of the cell's net lengths falls. The
tree step keeps its leaves in the order met. On the same legalized
placement:

===============================  =====================  ===================
Figure                           optimize_mirroring     mirror_cells
===============================  =====================  ===================
Cells mirrored                   21,095                 18,173
Net length before, after         329,861.5, 324,759.4   326,529.1, 321,417.8
Change                           -1.5%                  -1.6%
Run time                         under 1 s              10.8 s
Repeats                          depends on session     2 of 2 equal
===============================  =====================  ===================

The two commands measure length slightly differently (``mirror_cells`` uses
pin centres and leaves out nets of more than 100 cell pins), so the columns
compare as changes. At global route the old flow (repeat-1a) and the fixed
flow (repeat-2a) read:

=====================================  ===============  ===============
Global route                           57e9692          c7e334e
=====================================  ===============  ===============
Wire length                            555,058 um       555,056 um
SS setup before repair                 -70.4 ps         -70.1 ps
SS setup after repair (TNS)            -21.1 ps (-479)  -28.0 ps (-788)
FF hold after repair                   +15.7 ps         +16.0 ps
=====================================  ===============  ===============

Wire length and the slack before repair are the same. After repair the
worst path moved from the box-sum window to the compositor blend, 6.9 ps
worse. The repair is greedy, so a small change in the placement moves its
result by that much, and the builds of release 1.0 ended 2.8 ps apart
after the ECO from a difference of three mirrored cells.

Two builds of c7e334e
---------------------

Two more clean clones built the fixed flow at ``THREADS=8``: repeat-2a at
c7e334e and repeat-2b at adf40ca, which adds a check test and has the same
flow inputs. They ran side by side up to global route, the second about 20
minutes behind. Its detailed route was killed by the kernel for memory once
while repeat-2a's ECO and sign-off ran beside it (repeat-2b-1), and was
started again from its global-route database alone. The comparison, by
``make stage-checksums COMPARE_WITH=...`` (A is repeat-2a, B is repeat-2b),
found every stage file equal, from the netlist to the GDS and the views::

    stage file           A                                B                                result
    1_synth.v            ade6d49d4e6f170f4ec200636f660821 ade6d49d4e6f170f4ec200636f660821 equal
    2_1_floorplan.odb    4fa07fd592e49580d2e367b785ab6242 4fa07fd592e49580d2e367b785ab6242 equal
    2_floorplan.odb      7884f346673c839254ed0f9dd9e25961 7884f346673c839254ed0f9dd9e25961 equal
    3_1_scan.odb         fba5fbcd7b06f6e05c4ddb87525bcff0 fba5fbcd7b06f6e05c4ddb87525bcff0 equal
    3_2_global.odb       0704efbc0e3a2a03e2fbecce2030a43f 0704efbc0e3a2a03e2fbecce2030a43f equal
    3_place.odb          df49bdbfbd2334266301b33149c1b485 df49bdbfbd2334266301b33149c1b485 equal
    3_4_scan.odb         18505bf84b9d05d639a752ba5475634b 18505bf84b9d05d639a752ba5475634b equal
    4_1_tree.odb         41ffcbde845eb6691569035c12a3b832 41ffcbde845eb6691569035c12a3b832 equal
    4_2_func.odb         f9e62297212ce621d8634eebd67d1aad f9e62297212ce621d8634eebd67d1aad equal
    4_cts.odb            6feb947021d036edaa2144ffac7b0d92 6feb947021d036edaa2144ffac7b0d92 equal
    5_1_grt.odb          152f7e1ef78731c9d1ba4276c30d3b5b 152f7e1ef78731c9d1ba4276c30d3b5b equal
    5_route.odb          e9052e5be78faf0192e8a67b44330194 e9052e5be78faf0192e8a67b44330194 equal
    5_3_eco.odb          206105feec7d1a2acff7ba7d760a5d2e 206105feec7d1a2acff7ba7d760a5d2e equal
    6_final.odb          86c1ee00999db5f200d65774d49e2471 86c1ee00999db5f200d65774d49e2471 equal
    6_final.v            3a72b7a5e45ea55baf9d3dee9595a7b0 3a72b7a5e45ea55baf9d3dee9595a7b0 equal
    6_final.spef         48d5f401a4419934d2d99c859f62b926 48d5f401a4419934d2d99c859f62b926 equal
    6_final.def          54ba912ee5970b5c08504af4e9e73faa 54ba912ee5970b5c08504af4e9e73faa equal
    6_final.gds          b910eb985b7ce1d110c2e0569b2ffe73 b910eb985b7ce1d110c2e0569b2ffe73 equal
    views/rfc_SS.lib     70e70f7c27776e475fc8f9eaf7e6c577 70e70f7c27776e475fc8f9eaf7e6c577 equal
    views/rfc_TT.lib     aa4130c9e2fe1ead6a31e25df97c4c63 aa4130c9e2fe1ead6a31e25df97c4c63 equal
    views/rfc_FF.lib     79db44f267b46d7212ce26aaabaf5244 79db44f267b46d7212ce26aaabaf5244 equal
    views/rfc.lef        25e16eaba3b5c89892f860f0b69fdbd9 25e16eaba3b5c89892f860f0b69fdbd9 equal
    PASS: 22 of 22 stage files equal

repeat-2a then passed every own check, and its sign-off failed only the
rebuilt check, against the views of release 1.0. Its views and record were
committed (8a7d6f8), and ``signoff run --record`` in the same build passed
(record-6, 29 passed, rebuilt 4 of 4), leaving the record unchanged.
repeat-2b was brought to 8a7d6f8 and ran ``make signoff
SIGNOFF_ARGS=--release`` (release-1.0.1):

every own check passed (``checks``, ``check-withdrawn``, ``place-check``,
``final-check``, ``final-clock-report`` with a least SRAM lead of 67.8 ps at
FF, ``scan-shift`` through 16 chains, ``unit``, ``check-tests``), and make
found every stage up to date. The sign-off ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check compared the views committed from repeat-2a with those
that repeat-2b built, which is the proof that the build repeats.

Release 1.0 against 1.0.1, each from its release run:

=====================================  ==============  ==============
Figure                                 release-1       release-1.0.1
=====================================  ==============  ==============
SS setup before the ECO (flow)         -3.2 ps         -3.4 ps
Cells swapped to SLVT                  55              100
SS setup, sign-off                     +8.2 ps         +7.2 ps
FF hold, sign-off                      +8.0 ps         +13.4 ps
Least SRAM clock lead at FF            66.7 ps         67.8 ps
core_clk latency, skew at SS           435, 112 ps     438, 105 ps
Power on the workload at TT            69.3 mW         69.3 mW
Cells, area                            90,981, 11,692  90,969, 11,691
Wire length                            439,578 um      439,709 um
=====================================  ==============  ==============

Not checked
-----------

Only one pair of builds of the fixed flow was compared, on one machine and
at one thread count (8 for synthesis, placement and routing, 4 for the other
stages). A source of difference that shows only rarely, such as thread
timing in a repair, would need more builds to find. The installed OpenROAD
was not changed, and its other commands that keep objects in address order
were not searched. The two clones had paths of equal length, while the
builds of 57e9692 used paths of different lengths. The four builds of
release 1.0 and before used ``optimize_mirroring``, and the layout of
release 1.0 cannot be rebuilt with the present flow.
