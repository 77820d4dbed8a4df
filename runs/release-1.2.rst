Release 1.2: the builds, the record and the release run
=======================================================

Release 1.2 is the RTL of release 1.1 with the VIEW register and the four
mends of the settings handshake and the readies (design review, section
"Release 1.2: settings handshake and readies"), laid out anew by release
1.1's flow. The functional ECO on release 1.1's database was given up
(runs/view-eco.rst). Three builds led to the release, each in a clean clone
with an empty build folder at ``THREADS=8``.

First build (r12-1)
-------------------

The first build (clone of db39ad7) ran every stage in 92 minutes. Synthesis
gave 65,099 cells against 64,661, and the flow closed as release 1.1 did:
after the global-route repair SS setup read -38.7 ps and FF hold +3.3 ps,
detailed routing ended with 0 violations, and the ECO swapped 315 cells to
SLVT and 14 to a slower flavour. ``make signoff SIGNOFF_ARGS=--record``
(r12-1-signoff) passed every own check but the reset X-check and its test,
which still expected release 1.1's ID and flop name, and the sign-off failed
three checks:

==========  =================================================================
Check       Miss
==========  =================================================================
goals       ``die_area_um2`` 33,174 against at most 33,100
slack       hold at SS -0.16 ps, ``u_history_lo.u_macro/rd_out[124]`` to
            ``u_boxsum.u_history.word[124]_reg/D``, one endpoint of 21,782
rebuilt     the committed views were release 1.1's
==========  =================================================================

The floorplan sizes the core from the synthesized area at 53%, and the new
netlist took one row more (461 rows, a die of 257.58 x 128.79 um), which
also moved every pin. ``CORE_ROWS`` now keeps the outline of the RTL freeze,
460 rows and 257.04 x 128.52 um, and the utilization follows from the
netlist.

The hold miss is on an SRAM output wired straight to a flop, so the ECO's
hold round, which slows a cell on the path, had nothing to swap. The
SRAMs' clock-to-output comes from a typical view, which SS does not slow,
while the capturing flops' clock comes through the box-sum's slot gate. At
SS 67 SRAM-launched endpoints lay under 20 ps and 128 under 30 ps, and
none under 30 ps at TT or FF:

.. code-block:: text

   u_history_lo.u_macro/clk (fakeram_256x128)        0.2787
   u_history_lo.u_macro/rd_out[124]       0.1962     0.4749 v
   u_boxsum.u_history.word[124]_reg/CLK              0.4708 ^
   library hold time                                 0.0054
   slack (VIOLATED)                                 -0.0002

The global-route hold repair now reads the SRAMs' early derate as 0.80
instead of the constraints' 0.90 (``SRAM_HOLD_EARLY_DERATE``), which gives
those paths about 20 ps more margin at that repair.

Release build (r12-2)
---------------------

A clean clone of 65190bd with an empty build folder ran ``make views
THREADS=8`` (88 minutes). Stage outputs were written at these times (UTC):

=====================  =======  ==========================================
Stage file             Written  Notes
=====================  =======  ==========================================
``1_synth.v``          06:25    65,099 cells
``3_place.odb``        06:37    outline of 460 rows, 53.17% at the
                                floorplan
``4_1_tree.odb``       06:40
``4_2_func.odb``       06:49    1,205 hold buffers
``4_cts.odb``          06:51    shift stage, 36 hold buffers
``5_1_grt.odb``        07:03    478 hold buffers (295 on r12-1)
``5_route.odb``        07:45    0 violations after 38.6 min, 27.9 GB peak
``5_3_eco.odb``        07:47    112 cells to SLVT, 13 slower for hold
``6_final.odb``        07:48
=====================  =======  ==========================================

The stage figures of the flow's own three-corner timing:

==============================  ==============  ============  ============
Stage                           SS setup (ps)   SS hold (ps)  FF hold (ps)
==============================  ==============  ============  ============
after global routing            -69.0           -4.2          -2.0
after the repair there          -20.0           +12.4         +5.4
extracted, before the ECO       -12.9           +9.6          -1.9
final                           +8.5            +9.6          +2.0
==============================  ==============  ============  ============

The SRAM derate put 183 more hold buffers on global routes than on r12-1 and
left SS hold at +9.6 ps once extracted, on a scan link
(``u_upsampler.chain[0][33]_reg`` to ``u_solve.tag_copy_q[2][4]_reg/SI``).

``make signoff SIGNOFF_ARGS=--record`` in that clone, brought to 27899f0
(documents, checks and tests since 65190bd; no flow input changed),
passed every own check and every check of the sign-off but rebuilt, which
compared release 1.1's committed views (r12-2-record, SIGNOFF FAIL, 28
passed). Its figures are those of the README and the release note. Its
views and ``runs/signoff.csv`` were committed as 3c4ab60.

Second build and release run (r12-3, release-1.2)
-------------------------------------------------

A second clean clone, of 6688960 (the same flow inputs as 65190bd), with an
empty build folder, built every stage at ``THREADS=8`` beside r12-2. Its
detailed routing was held while r12-2's ran, since the two need 28 GB each.
``make stage-checksums COMPARE_WITH`` r12-2's folder, once both had their
views at 4f9ba6b, gave::

   PASS: 22 of 22 stage files equal

Brought to 3c4ab60, the clone ran ``make signoff SIGNOFF_ARGS=--release``
(release-1.2, 23.6 minutes). Every own check passed (``checks``,
``check-withdrawn``, ``place-check``, ``final-check``,
``final-clock-report``, ``scan-shift``, ``hold-budget``, ``unit``,
``formal``, ``check-tests``), and the sign-off ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        45 of 45 items passed, 236 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, levels, faults

``runs/handoff-excerpts.txt`` and the routed picture come from these builds
(the excerpts from release-1.2, the picture from r12-2, which is the same
layout). Release 1.1's excerpts are kept in ``runs/release-1.1-excerpts.txt``.

Not checked
-----------

Only this pair of builds was compared, on one machine at the pinned thread
counts. r12-3's clone was made at 6688960 and brought to the release commit,
not cloned at it; its build folder began empty and the commits between
changed no flow input. The first build (r12-1) is not part of the release,
and its signoff record was not committed.
