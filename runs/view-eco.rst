Release 1.2 ECO: first attempts
===============================

The VIEW change (interface specification, section "Result views") is made as
a functional ECO on release 1.1's final database, by the stages of
``eco/view/view.mk`` (section "The ECO stages" below). This record
covers the attempts made. The ECO was given up for a new layout run of the
release 1.2 RTL (runs/release-1.2.rst), so none of these stages is part of the
build or of CI now. They ran in the clone of build hold-4
(``build/view`` beside release 1.1's ``build/rfc``), whose release 1.1
database is the same file as a clean rebuild's: a clone of e0215dd (flow
inputs of a74f719) built every frozen stage again from an empty build folder
(view-rebuild in runs/runs.csv), and ``scripts/stage_checksums.py compare``
against hold-4 gave 22 of 22 stage files equal. On that rebuild, brought to
0343e44 (the ECO's make rules, the Makefile and the views' input list
changed), ``signoff run signoff/rfc.toml`` ended SIGNOFF PASS with 30 checks
passed and the record check 24 of 24, so the frozen design is judged as
release 1.1 was (view-frozen-signoff). The ECO never reached a routed
database, and nothing of it was signed off.

Netlist patch
-------------

The first comparison of the frozen and the patched synthesized netlists was
structural: every register input's cone was hashed by cell function and pin
groups. It reported 4,163 changed inputs and 35,185 gates to copy, since ABC
maps unchanged logic slightly differently once anything in the flat netlist
changes. ``eco/view/cones.py`` now compares the two netlists by simulation on
16,384 random values of every register, macro output and port, and found
exactly the inputs that the RTL change touches::

    cones: 45 registers added, 46 inputs rewired, 194 gates copied,
    0 frozen registers missing from the patched netlist, 0 from the database

``eco_1_patch`` then added 240 cells (194 gates, 45 scan flops, one tie
cell), removed the 47 gates of the old cones that lost their last load, and
legalized the new cells with every cell of release 1.1 locked::

    [INFO FLW-0312] 240 cells added (45 registers), 46 register inputs rewired,
      47 gates removed, 438 nets touched, 0 cells moved

The sign-off's frozen check on that database, with the new registers and the
removed gates listed as exceptions, passed all seven items (ports, pins, pin
order, outline, placement and clock tree among them): cells_added 240,
cells_removed 47, cells_resized 0, cells_moved 0. The same stages in the
rebuild's clone gave the same patched netlist, patch, database and chain list
as in hold-4's clone (``eco/view/stage_checksums.py compare``, 4 of 4 equal).

Routing
-------

==========  =========================================  ===============================================
Attempt     Routing                                    Outcome
==========  =========================================  ===============================================
eco-route1  438 touched nets rerouted, every other     0th pass 337 violations, then DRT-1231 on
            net kept as an ordinary routed net         ``u_registers.regularization[11]_reg/SE``, a
                                                       scan-enable pin of a net that the patch did not
                                                       touch, ripped up near the new wires
eco-route2  as eco-route1, one free site beside        the same DRT-1231 on the same pin
            every new cell
eco-route3  untouched nets held as special nets with   DRT-0218 on the global-route guides of the held
            copies of their wires                      nets
eco-route4  as eco-route3, held nets without guides    755 violations after the 0th pass, 7 after the
                                                       6th and still 7 at the 12th (shorts on M2
                                                       between new wires and held ones), then a
                                                       segmentation fault in dbITerm::setAccessPoint
                                                       as the router wrote access points back
eco-route5  as eco-route4, pin access computed first   1,807 violations after the 0th pass, 376 after
            with every net ordinary, routing without   the 1st, then the same DRT-1231 on
            its own pin access                         ``u_registers.regularization[11]_reg/SE``
==========  =========================================  ===============================================

The first two attempts show that the detailed router, given the new nets
among 72,000 routed ones, repairs its violations by rerouting neighbours of
release 1.1 too, and that one of them then has no access point. Holding every
untouched net keeps the router on the new nets, but seven shorts on M2 between
a new wire and a held one remain (for example ``u_compositor.pixel_3[2]``
against ``eco_view_net_46``), and the attempt mechanism that routes such held
nets again was not reached because the router crashed first. The crash is in
the write-back of access points, for pins that the router's own pin access
skipped because their nets were special. Computing the pin access first, with
every net ordinary, avoided that path but brought the rip-up of held nets
back: the router had read the nets before they were held, and the same
scan-enable pin stopped it again. Three attempts that each change one thing
have failed at the same pin (eco-route1, eco-route2, eco-route5), so the pin
itself is the next thing to study: which cell or wire of the ECO database
leaves ``regularization[11]_reg/SE`` without an access point, although no new
cell lies within 3 um of it. A first probe ran the router's pin access alone
on release 1.1's final database (fillers out) and on ``eco_1_patch.odb``: in
both, every pin of that flop (SE, SI, D, CLK, QN) has one preferred access
point, the only one found. The error therefore comes from the routing passes
that rip the net up, not from the pin access.

Still to try, in this order: the held-net routing of eco-route4 in a scratch
session read from a DEF, as the tool notes recommend for holding wires, with
the routed nets' wires copied back into the database; and, if the shorts
remain there, the held nets in them routed as well (the attempt mechanism of
``eco/view/view.mk``).

CI
--

``make ci`` now also runs the patched bench, the early sign-off on the
resynthesized netlist and the tests of the ECO's own checks (``make
ci-view``). A rehearsal of ``.ci/run`` at 3183a99, in a clean clone with an
empty home folder, passed in 26 min 9 s, beside a detailed routing run on four
threads; the same rehearsal took 18 min without the ECO's part at e0215dd.

Not run yet
-----------

Timing of each corner alone and the threshold swaps (``eco_3_swap``), the
final database, the GDS and views, the ECO's own checks, the sign-off of
``signoff/rfc_view.toml`` and the second ECO run for the stage checksums.

The ECO stages
--------------

The scripts stay in ``eco/view/`` and run at commit 3a1833d, where make
included ``eco/view/view.mk`` and the RTL change was the patch
``eco/view/rtl.patch``. The stages applied the patch to a copy of the
sources, synthesized the copy with ``flow/synth.tcl`` and ran into
``build/view``. That netlist was the reference of the ECO's equivalence
check.

==========================  ===========================  =====================================================
Output                      Script                       Contents
==========================  ===========================  =====================================================
``eco/patch.tcl``           ``eco/view/cones.py``        registers whose next state changed, new registers,
                                                         and the gates of their cones that the design lacks
``eco_1_patch.odb``         ``eco/view/eco_patch.tcl``   fillers out, cones copied, dead gates removed, new
                                                         registers clocked and stitched, new cells legalized
``eco_2_route.odb``         ``eco/view/eco_route.tcl``   the touched nets routed, every other net held
``eco_3_swap.odb``          ``eco/view/eco_timing.tcl``  timing of each corner alone, threshold swaps
                            ``eco/view/eco_swap.tcl``
``6_final.odb`` and views   frozen ``flow/finish.tcl``,  fill, final netlist, GDS, Liberty and LEF
                            ``flow/views.tcl``
==========================  ===========================  =====================================================

The two synthesized netlists name most gates differently, and ABC maps even
unchanged logic a little differently, so a structural comparison of the cones
found 4,163 changed register inputs. ``cones.py`` compares function instead.
It simulates both netlists on 16,384 random values of every register, macro
output and port, matched by name, and takes an input as changed when its
values differ. That finds the 46 inputs that the RTL change touches
(``keep``, ``blur_3`` and ``background_3`` of the compositor's clamp stage,
``hrdata[1:0]``, ``pending`` and ``update_waiting``) and the 45 new registers.
Each of their cones is copied from the patched netlist, except where a net of
the cone has the values of a net that the routed database already has: that
net is taken instead (nets with under 1% ones or zeros are never matched, as
their values say too little). The simulation proves nothing, so the
sign-off's equivalence check of the final netlist against the patched netlist
is what proves the patch.

``eco_patch.tcl`` takes the fillers out first, since every free site of the
filled database is covered. It creates the copied gates and the new registers
as the scan twins of their synthesized flops. Each new register is clocked
and scan-enabled like a register of release 1.1 on the same clock net (its
mate, the nearest by name), and is stitched into the chain just ahead of its
mate, so it joins the mate's clock leaf and no chain is reordered. The chain
list that the scan shift simulation reads is written again with the new
flops. Gates that lose their last load are removed, searching only the
fan-in of the nets that the patch touched. A new register starts on its mate
and a new gate on the mean place of the cells that it connects to, and the
legalizer then moves only the new cells, every cell of release 1.1 locked
and each new cell kept one site from its neighbours. The stage stops if any
cell of release 1.1 moved.

Routing the touched nets like an ordinary incremental route did not work on
this database. The detailed router ripped up neighbours of the new wires in
its repair passes and stopped on a scan-enable pin of release 1.1 without an
access point (DRT-1231), with and without the free site beside the new
cells. ``eco_route.tcl`` therefore holds every untouched net: for the
routing, the net becomes a special net, with a copy of its wires as special
wires, which both routers read as fixed shapes, and its global-route guides
are removed. Only the touched nets are routed. Afterwards the copies are
deleted and the nets are ordinary again, with their own wires unchanged.
Where violations stay between a new wire and a held one, the held nets in
them are routed as well in a new attempt from ``eco_1_patch.odb``, up to
three attempts.

Timing is read one corner at a time, each in a session of its own with its
own extraction, as the sign-off reads it. Release 1.1's three-corner session
read port hold paths a few picoseconds more optimistic than the sign-off.
At SS, every cell on a setup path under 5 ps gets its faster threshold twin.
At FF, a hold path under 2 ps gets the slower twin of the last ECO cell that
drives it. A swap keeps a cell's outline and pins, so no cell moves and no
wire changes. Existing cells are never resized, because a wider cell would
overlap or push a locked neighbour. A second set of sessions reads the swapped
database for the record.

Review cases of the ECO
-----------------------

The plan's review raised three cases that apply to the ECO alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V2
     - Release 1.1's final database is filled, so legalizing about 250 new
       cells with every other cell locked finds no free site, or places them
       over fillers.
     - medium
     - The ECO takes the fillers out first, legalizes the new cells and fills
       again at the end. The fillers are listed under the frozen table's
       exceptions.
     - ECO stage ``eco_1_patch`` (cells added, no cell of release 1.1 moved),
       the sign-off's frozen and placement checks
   * - V3
     - Copied cones load existing drivers, so a repair would upsize an
       existing cell, which then overlaps or pushes a locked neighbour.
     - medium
     - Existing cells get threshold swaps only, which keep their outline and
       pins. New cells may be sized and new nets buffered.
     - ECO stages ``eco_3_swap`` (swap lists by corner), the sign-off's frozen
       check (``cells_moved`` 0)
   * - V4
     - A packed array of sets would rename every flop after entry 0 once the
       set gains two bits (1,320 flops of entries 1 to 15), so name matching
       pairs the wrong bits and the ECO exceeds its 600-cell budget.
     - medium
     - Arrays of structs stay unpacked, as the set FIFO already is, and the
       new fields go at the most significant end of each struct.
     - ``make view-registers`` (release 1.1 registers missing from the ECO's
       netlist, none allowed; its test fails on a renamed register), the
       sign-off's equivalence check
