Release 1.2: the builds, the record and the release run
======================================================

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

@BUILDS@
