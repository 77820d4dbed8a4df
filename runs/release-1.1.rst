Release 1.1: the build, its record and its release run
======================================================

Release 1.1 is commit 3d393b1. It was signed off on one build, hold-4, of the flow
whose inputs last changed at a74f719 (``ROUTE_SLEW_MARGIN`` 30; the other
changes of the hold-buffer recovery are in runs/hold-recovery.rst). The
figures against release 1.0.1 are in the release note (``doc/release.rst``,
Figures) and the README; this record has the build's own figures, the
runs, and a second build that matched it stage by stage.

The build
---------

A clean clone of main at 145f255, with ``build`` a link to an empty folder,
ran ``make views THREADS=8`` (runs/runs.csv, hold-4). The clone was brought
to a74f719 while synthesis ran; that commit adds ``make slew-margins`` and
changes comments of ``flow/backend.mk`` only, so the stages ran with the
settings of a74f719, and ``make views`` ran again after it to stamp the views
with that commit. Stage outputs were written at these times (UTC, one run):

=====================  =======  ==========================================
Stage file             Written  Notes
=====================  =======  ==========================================
``1_synth.v``          07:11    64,661 cells
``3_place.odb``        07:21
``3_4_scan.odb``       07:22
``4_1_tree.odb``       07:24    chains stitched again in clock order
``4_2_func.odb``       07:33    1,171 hold buffers
``4_cts.odb``          07:35    shift stage, 23 hold buffers
``5_1_grt.odb``        07:43    74 slew buffers on 37 nets, 318 hold buffers
``5_route.odb``        08:27    0 violations after 40.3 min, 28.1 GB peak
``5_3_eco.odb``        08:29    164 cells to SLVT, 8 slower for hold
``6_final.odb``        08:30
views                  08:34
=====================  =======  ==========================================

Up to global route the build gave the figures of hold-3 (570e02d), whose
inputs up to that stage are the same: after global routing SS setup
-74.6 ps and FF hold -28.4 ps in both. The global-route repair, now to 70%
of the slew limit, put 74 buffers on 37 nets where hold-3's put 24 on 13,
and ended at SS -34.9 ps (TNS -1,329 ps; hold-3 -34.7 ps, -1,471 ps) and FF
hold +5.2 ps. Detailed routing left 0 violations with 450,588 um of wire.

Extracted, before the ECO, SS setup read -17.0 ps and hold -6.7 ps at SS,
-3.7 ps at TT and -6.6 ps at FF. Two setup rounds moved 164 cells to SLVT
(SS +5.1 ps), the slew round found no pin over its limit, and one hold round
gave 8 drivers a slower flavour (hold SS +6.8, TT +9.3, FF +2.2 ps). The
final stage read the same (``reports/final_timing.txt``) and no slew,
capacitance or fanout violation (``reports/final_electrical.txt``, empty).

Margins measured on this build
------------------------------

``make slew-margins`` (runs/hold-4-slew-margins.txt): no load pin came out
over 280 ps once extracted (hold-3: 102); 47 came out at 250 ps or more,
the least of them at 158.6 ps on global routes. Three pins lay over the
224 ps repair target on global routes after the repair.

``make hold-margins`` (endpoints under 20 ps before each change; the reset
paths all):

=======================================  ========  ========  ========  ========  ========  ==============
Change of FF hold slack, ps              Taken     Least     0.1%      1%        Median    Under 0 after
=======================================  ========  ========  ========  ========  ========  ==============
placement estimate to global route       9,895     -16.2     -10.3     -3.7      +0.5      13 (-6.9)
(``4_cts`` netlist, before its repair)
global route after repair to extraction  9,115     -12.9     -11.5     -5.8      -0.7      0 (+2.2 least)
placement estimate to extraction         9,664     -12.2     -9.3      -4.2      -0.3      0
(final netlist)
reset paths from ``core_rst_n`` in       4         -4.8      -4.8      -4.8      -4.6      0 (+23.9 least)
shift, placement estimate to extraction
=======================================  ========  ========  ========  ========  ========  ==============

These are the figures of hold-1a within a picosecond or so, and the margins
stay as they are (``flow/backend.mk``).

Record and release
------------------

In the clone, ``make commit-views`` copied the built LEF and Liberty into
``views/``, and ``make signoff SIGNOFF_ARGS=--record`` ran every own check
and the sign-off (hold-4-record): every own check passed (hold budget 1,512
buffers and 10,320.1 um2; SRAM lead at FF 62.5 ps; scan shift through 16
chains of 10,450 flops), and the sign-off ended SIGNOFF PASS, 29 passed,
its goals 7 of 7, and wrote runs/signoff.csv. Views and record were
committed (3d393b1).

The same clone at 3d393b1 then ran ``make signoff SIGNOFF_ARGS=--release``
(release-1.1). No stage ran again (the only OpenROAD session was the own
clock report); every own check passed; the sign-off ended SIGNOFF PASS with
the release bars, 30 passed (lock 3 of 3, rebuilt 4 of 4, goals 7 of 7,
record 24 of 24), not applicable: frozen, antenna, levels, faults.
``make handoff-reports HANDOFF_RUN=release-1.1`` quoted that run into
runs/handoff-excerpts.txt, and ``make route-image`` drew runs/rfc_route.png
from the build.

The sign-off's worst items: setup at SS +5.1 ps
(``u_boxsum.u_terms.operand[28]_reg`` to ``u_boxsum.u_terms.terms[156]_reg``);
hold at FF +0.3 ps (``scan_in[1]`` to ``u_boxsum.u_column.sums[44]_reg/SI``,
in both modes); removal of ``core_rst_n`` in shift at FF +21.3 ps; port skew
23.4 ps at SS; clock slew 31.0 ps; signal slew 273.4 ps at SS; power
68.81 mW at TT; static drop 0.55% on VDD and 0.52% on VSS.

A second build
--------------

A second clean clone, of 56dfad4 (the release with its documents; the same
flow inputs), built every stage into an empty build folder at ``THREADS=8``
(hold-4b), beside a CI rehearsal for its first 22 minutes. ``make
stage-checksums COMPARE_WITH=...`` compared it with hold-4 (A is hold-4b, B
is hold-4)::

    stage file           A                                B                                result
    1_synth.v            ade6d49d4e6f170f4ec200636f660821 ade6d49d4e6f170f4ec200636f660821 equal
    2_1_floorplan.odb    4fa07fd592e49580d2e367b785ab6242 4fa07fd592e49580d2e367b785ab6242 equal
    2_floorplan.odb      7884f346673c839254ed0f9dd9e25961 7884f346673c839254ed0f9dd9e25961 equal
    3_1_scan.odb         fba5fbcd7b06f6e05c4ddb87525bcff0 fba5fbcd7b06f6e05c4ddb87525bcff0 equal
    3_2_global.odb       0704efbc0e3a2a03e2fbecce2030a43f 0704efbc0e3a2a03e2fbecce2030a43f equal
    3_place.odb          df49bdbfbd2334266301b33149c1b485 df49bdbfbd2334266301b33149c1b485 equal
    3_4_scan.odb         18505bf84b9d05d639a752ba5475634b 18505bf84b9d05d639a752ba5475634b equal
    4_1_tree.odb         ea078964bb96c43414a504b19f49bcd5 ea078964bb96c43414a504b19f49bcd5 equal
    4_2_func.odb         2ed319206e1247c6d81b9f7e620055b8 2ed319206e1247c6d81b9f7e620055b8 equal
    4_cts.odb            68a2a8cd283204b76c5bf4c189fa7924 68a2a8cd283204b76c5bf4c189fa7924 equal
    5_1_grt.odb          0f779b53dc6ce1897b8341ce0e36c214 0f779b53dc6ce1897b8341ce0e36c214 equal
    5_route.odb          f58f70830772a23e513c04f7231a4f73 f58f70830772a23e513c04f7231a4f73 equal
    5_3_eco.odb          28f88607633398c4e09abc3ee499c0e3 28f88607633398c4e09abc3ee499c0e3 equal
    6_final.odb          b7a6d9734b9b3af8776da8b1aeb12ce8 b7a6d9734b9b3af8776da8b1aeb12ce8 equal
    6_final.v            3b7bb1ae33d3434eec54e0a832dba92c 3b7bb1ae33d3434eec54e0a832dba92c equal
    6_final.spef         45b98a52c4b09c11c3dbf9a2ac850e08 45b98a52c4b09c11c3dbf9a2ac850e08 equal
    6_final.def          e000cbcecdbea0f08d26954deb8335a5 e000cbcecdbea0f08d26954deb8335a5 equal
    6_final.gds          4917099d2fba1c9187de4845234b5083 4917099d2fba1c9187de4845234b5083 equal
    views/rfc_SS.lib     469e3cb9c62326f7cde1b859a5314452 469e3cb9c62326f7cde1b859a5314452 equal
    views/rfc_TT.lib     a2087bfcdf41d463a2f5edebabf5d045 a2087bfcdf41d463a2f5edebabf5d045 equal
    views/rfc_FF.lib     abda2a1cc73ce89bdf065cd6bbe86484 abda2a1cc73ce89bdf065cd6bbe86484 equal
    views/rfc.lef        70f1e20416d3a4dd075e4de0ea1b58fd 70f1e20416d3a4dd075e4de0ea1b58fd equal
    PASS: 22 of 22 stage files equal

The committed views of release 1.1 are therefore what a clean build of the
release commit gives, byte for byte. The second build ran no sign-off of its
own.
