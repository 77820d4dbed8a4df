Feldkirch-RFC scan, clock tree and routing
==========================================

After placement the block gets its scan chains, its clock tree and its wires,
and then the filler cells and the views that sign-off reads. Each step is an
OpenROAD script under ``flow/`` that starts from ``flow/setup.tcl`` and writes
its own database to ``build/rfc``, so a step can be run again from the one
before it:

=======================  ====================  ==============================================
Database                 Script                Contents
=======================  ====================  ==============================================
``3_4_scan.odb``         ``scan_stitch.tcl``   16 scan chains, port buffers, scan enable tree
``4_1_tree.odb``         ``cts.tcl``           clock tree of the registers, chains stitched
                         ``scan_order.tcl``    again in clock order
``4_2_func.odb``                               SRAM clocks, setup and hold repair
``4_cts.odb``            ``shift_hold.tcl``    hold and removal repair in scan shift
``5_1_grt.odb``          ``route.tcl``         global routes, repair on their parasitics
``5_route.odb``                                detailed routes
``5_3_eco.odb``          ``eco.tcl``           timing ECO on extracted parasitics
``6_final.odb``          ``finish.tcl``        filler cells; also ``6_final.def``, ``6_final.v``,
                                               ``6_final.spef``
``6_final.gds``          ``backend.mk``        layout streamed with KLayout
``views/``               ``views.tcl``         Liberty for each corner, abstract LEF
=======================  ====================  ==============================================

``make scan``, ``make cts``, ``make route``, ``make eco``, ``make final``,
``make gds`` and ``make views`` run the steps up to that point, with the
settings of ``flow/backend.mk``. A step depends on content stamps of its
scripts under ``build/stamps`` (``flow/synthesis.mk``), which are rewritten
only when a script's content changes, so a fresh checkout of the same files
redoes no step of a kept build folder. Settings in the ``.mk`` files and on
make's command line are not stamped.
Routing runs on eight threads and the other steps on four. ``make
clock-report`` writes ``build/rfc/clock_report.txt`` (see below), and ``make
route-image`` draws the routed block into ``runs/rfc_route.png``.

Every step but the shift-mode repair reads the functional SDC. From the scan step on, the flow leaves
``scan_en`` free instead of holding it at 0, so the shift paths into ``SI``
are timed and get their hold repair. Its own paths are cut in the flow, since
it is a constant in every mode that sign-off times and its buffer tree takes
far longer than a ``core_clk`` period.

Scan chains
-----------

Every flop except the two of the reset synchronizer is a scan flop after the
place step. ``flow/scan_stitch.tcl`` links them into 16 chains by their
placed positions:

=========  ==============  =====  ======================================
Chains     Clock           Flops  Ports
=========  ==============  =====  ======================================
0 to 14    ``core_clk``    688    ``scan_in[0:14]``, ``scan_out[0:14]``
15         ``fabric_clk``  126    ``scan_in[15]``, ``scan_out[15]``
=========  ==============  =====  ======================================

A flop's clock is found by tracing each clock port through the clock gates.
The ``core_clk`` flops are sorted by height and cut into 15 bands of equal
count, one for each chain. Each band is cut again into an even number of
strips about 3 um high, which the chain runs through as a snake, east in the
first strip, west in the next, so that it starts and ends on the west edge
next to its ports. The ``fabric_clk`` chain is built the same way.

A synchronizer's first stage always shifts straight into its own second stage,
and the pair is never at the head of a chain. Its first stage then feeds that
one flop alone in every mode, as the crossing rules ask, and is never the last
flop before ``scan_out``.

``SDFH`` has only ``QN``, so each flop hands on its inverted state, and a chain
of odd length gives its pattern out inverted. Each ``scan_in`` gets a
``BUFx2`` at its pin. Each ``scan_out`` keeps the buffer that drove its tie in
the RTL, which now takes the chain's last ``QN``, and the tie cell is removed.
``repair_design`` then builds the buffer tree of ``scan_en`` (about a thousand
buffers for 10,500 pins), and the cells are legalized.

The step writes ``build/rfc/scan_chains.txt``, which ``scripts/scan_shift.sh``
reads. After a comment line it has one line for each chain: the chain's number
(its bit of ``scan_in`` and ``scan_out``), then its flops' instance names from
``scan_in`` to ``scan_out``, for example::

   0 u_reducer.u_prefetch.entry[3][7]_reg u_reducer.even_word[5]_reg ...

``reports/scan_chains.txt`` gives the length of each chain in flops and in
wire between them (1,000 to 2,000 um).

These chains serve placement and the tree step alone: once the tree is
built they are stitched again in clock order (below), and that step writes
``scan_chains.txt`` anew.

Chains in clock order
~~~~~~~~~~~~~~~~~~~~~

A scan link is a bare path from one flop's ``QN`` to the next flop's ``SI``,
with about 30 ps of wire and pin delay at FF. Where both flops hang on one
clock leaf (the buffer or clock gate that drives their clock pins), the link
meets hold with 14 ps or more at FF (runs/hold-diagnosis.rst). Where the
capture flop hangs on a leaf that is clocked later, or on a leaf whose common
point with the launch leaf lies high in the tree, the skew and the derate
below the common point can take more than that. The chains stitched by
location crossed leaves on 7,072 of their 10,434 links, and most of the
20,489 hold buffers of release 1.0.1 sat on such links.

``flow/scan_order.tcl``, sourced by the tree step once the tree, its trims and
the moves to the leaves are done, stitches the chains again:

- Each flop's clock leaf is the driver of its clock pin, and its arrival is
  the midway of the early and late arrival at FF on the placement estimate.
  A leaf's arrival is the mean over its scan flops, and its centre the mean of
  their positions.
- The ``core_clk`` units (a flop, or a synchronizer's two stages) are sorted
  by the height of their leaf's centre and cut into three rows of equal
  count, and each row by the leaf's x into five regions of equal count
  (``SCAN_REGION_COLUMNS``). Units of one leaf stay together, unless a cut
  falls inside the leaf. Each region is a chain, numbered row by row from
  the south-west. The ``fabric_clk`` flops stay in chain 15.
- Inside a chain the leaves follow one another from the latest arrival to
  the earliest, so that a link that crosses leaves is captured no later than
  it is launched. Inside a leaf the nearest unit comes next, starting from
  the chain's ``scan_in`` buffer.
- The chain's ends face the scan ports, whose budgets count from the
  registers' mean arrival, and sign-off holds each port register within
  50 ps of that mean. So the single flop of the chain nearest the mean
  arrival is taken out and heads the chain, and the unit whose last flop is
  nearest the mean ends it. Their links into the latest leaf and out of the
  earliest are captured later than launched, and the hold repair buffers
  them. Without this step (build hold-1a) a chain started on its latest leaf
  and ended on its earliest, and sign-off found four port registers up to
  53.1 ps from the mean at SS and a ``scan_in`` path 1 ps short of hold at
  SS.
- Each ``SI`` is reconnected to the ``QN`` before it, the chain's first flop to
  its ``scan_in`` buffer and its ``scan_out`` buffer to the last ``QN``. A
  buffer that drove only old links would be removed; on the current netlist
  there were none. ``repair_design`` in the repair step then repairs slew and
  load of the new links.

``reports/scan_order.txt`` gives each chain's flops, leaves, links across
leaves, links whose capture flop arrives later (by the flops' own arrivals,
which differ from their leaf's mean by a few picoseconds, and the links at
the chain's ends), and wire between flops. On the current netlist (build
hold-2, runs/hold-recovery.rst) the chains hold 688 or 689 flops (chain 15:
126) and cross leaves on 1,093 links, against 7,072 before. 257 links are
captured later than launched, the 32 links at the chain ends by up to
68.5 ps; the others keep the order of hold-1a, where they were captured
later by 3.7 ps at most. The wire between flops grew from
about 20,200 um to 45,200 um, since a chain now jumps from leaf to leaf
across its region.

Clock tree
----------

Both clock pins are on the west edge, so the root buffer of each tree stands
there and the trunk runs east across the block. The tree is built with these
settings:

=============================  ===============================================
Setting                        Reason
=============================  ===============================================
``BUFx4``, ``BUFx8``,          LVT buffers, the fastest of the kit, which keep
``BUFx12f`` (LVT)              the insertion delay and its spread across
                               corners small.
Root ``BUFx12f``               Drives the long trunk from the west edge.
Clusters of 10 sinks within    Smaller clusters than the default lost less
25 um                          setup after the tree (see the run record) and
                               keep each leaf's slew low (sign-off allows
                               60 ps at TT).
Wire estimate on M5            See below.
SRAM clock pins off the tree   See below.
=============================  ===============================================

The clock wires are estimated with M5's resistance and capacitance
(``set_wire_rc -clock -layer M5`` in ``flow/setup.tcl``). The long stretches
of a tree are routed on M4 to M7, where a wire has 12 to 20 ohm/um, and M5
(19 ohm/um) stands for them. The platform's clock estimate of 51 ohm/um would
show the tree builder a far slower trunk, and it would build a deeper tree
than the routed wires need. On the first full pass, 24 of the tree's 34 mm of
routed wire lay on M6 and M7 and 5 mm on M4 and M5 (summed from the clock
nets of ``6_final.def``), and the estimate erred on the slow side: the clock
report read 451 ps of insertion at SS on the tree database and 382 ps on the
extracted final one (runs/runs.csv, clock-report-2).

SRAM clocks
~~~~~~~~~~~

The SRAMs' clock pins are taken off ``core_clk`` before the tree is built, so
that the tree builder does not balance them with the registers. Afterwards
each SRAM gets a ``BUFx4`` of its own beside its clock pin, fed from a buffer
of the ungated part of the register tree. A tap behind a clock gate would
stop the SRAM's clock whenever that gate is closed, so those taps are never
used.

The SRAM clock is meant to lead the registers. An SRAM read takes 218 ps
from the clock (240 ps with the 10% derate of its typical view), so the
registers that take its data need that time back, and the inputs' hold of
50 ps is met more easily when the SRAM is clocked first. The lead must be at
least 60 ps at FF. The taps are picked in the tree stage on SS arrivals of the
placement estimate, so the SS target (``MACRO_CLOCK_LEAD``) is derived from
what the routed tree keeps of it at FF. Each step was measured on the last two
full passes, the tree stage's ``reports/macro_clock.txt`` against the clock
report of the final database (signoff-3 and full pass 3):

=====================================  ===============  =============
Step                                   Full pass 2      Full pass 3
=====================================  ===============  =============
Tap picked below the target            0 to 15.6 ps     0 to 22.1 ps
Lead lost from estimate to routed, SS  11.3 to 22.1     8.3 to 19.9
Routed lead at FF over routed at SS    0.626 to 0.703   0.624 to 0.673
=====================================  ===============  =============

The lead at FF is therefore at least ``0.624 (T - 22.1 - 22.1)`` for a
target ``T`` at SS, and 60 ps at FF needs ``T >= 60 / 0.624 + 44.2 = 140.4``
ps. ``MACRO_CLOCK_LEAD`` is 140 ps, 0.4 ps under that bound. The bound
takes the worst of every step on one SRAM, which has not happened so far, and
the clock report on the final database remains the check. The least leads
were 68.9 ps at FF on full pass 2 (``u_upsample_mem``) and 66.6 ps on full pass 3
(``u_colsum_hi``, picked 22.1 ps short and 99.1 ps routed at SS). The ratio
is the tree's own. The SRAM's private ``BUFx4`` and its wire gain relatively
less from the fast corner than the register path does, so the ratio lies above
that of the insertion delay (250.9 / 434.2 = 0.578 on full pass 3).

The tap is picked by its arrival, taking about 25 ps for the new buffer and
half a picosecond for each micron to the SRAM, and a second round moves each
SRAM by what the first one missed, to within 10 ps where a tap allows it.
``reports/macro_clock.txt`` lists each SRAM's tap and lead at SS. These
are placement estimates in a session with all three corners loaded. The clock
report, a corner to a session, times the same tree from its SPEF, and ``make
final-clock-report`` fails below 60 ps at FF on the final database.

Early branches
~~~~~~~~~~~~~~

Almost every register sits behind one of the 44 clock gates. The tree builder
balances the gated branches with delay buffers above the gates, but shares
them, so the branch means still ranged from 455 to 514 ps at SS on the first
tree. After ``clock_tree_synthesis`` the tree step therefore puts a ``BUFx4``
(``CTS_TRIM_BUFFER``) ahead of the clock pin of each gate whose registers
arrive more than 6 ps (``CTS_TRIM_EARLY``) before the ungated registers' mean
at SS, and repeats until no gate is early. Registers that hang one buffer
above the leaves of their branch are moved to the nearest leaf of it. On the
current netlist that took 12 buffers and 5 moves, and cut the spread at SS
from 131 to 89 ps (``runs/cts-2-balancing.rst``).

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

Once the tree exists, ``::clock_tree_built`` is set and the SDC is read again,
so that the port delays count from the registers' mean arrival at each
corner. ``repair_design`` first repairs slew and load of the scan links
stitched in the tree step (49 buffers on 17 nets in build hold-2).
The three corners are loaded together, so setup is repaired where it
is worst (SS) and hold where it is worst (FF), with a hold margin of 5 ps
(``HOLD_MARGIN``; see Hold margins).
Setup repair works on the worst endpoint in each pass (``-repair_tns 0``). On
a fifth of the 1,121 failing endpoints it had not finished its first round
after 19 minutes, while the worst-path repair ends in about two. The cells are
then legalized again.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` reads a database (``4_cts.odb`` unless
``CLOCK_STAGE`` names another, such as ``6_final``) once for each corner, each
time in a session of its own with that corner's Liberty alone, because with
several corners loaded a clock's latency mixes them. The parasitics are
estimated from the placement before routing. After it they are extracted with
the platform's rules, written as SPEF and read back, as the sign-off reads
them, since ``extract_parasitics`` annotates nothing by itself (see Final
layout). Before the read-back was added, the report timed the first pass's
final tree without wires: 228 ps of insertion at SS where the sign-off
measured 382 ps, and an SRAM lead of 35.3 ps at FF where the wires give
65.4 ps (runs/runs.csv, signoff-1 and clock-report-2). For each
clock it gives the registers' mean arrival (the insertion delay), the earliest
and latest arrival and their difference, and for each SRAM its lead on the
``core_clk`` registers' mean. It fails if any SRAM leads by less than 60 ps at
FF, if a session fails, or if a line of its output can't be read.

Shift-mode reset paths
~~~~~~~~~~~~~~~~~~~~~~

The functional SDC cuts ``core_rst_n`` for hold, since in that mode it only
reaches the reset synchronizer. In scan shift, ``test_mode`` takes the
synchronizer out and the pin drives the core reset directly, timed like the
other test inputs, so these paths need hold and removal repair of their own:
the sign-off trial found -100.3 ps of removal at SS and -14.9 ps of hold at FF
there (runs/signoff-trial-1.rst). ``flow/shift_hold.tcl`` reads the shift SDC
alone after the functional repair and repairs hold in two passes, then
legalizes the new buffers:

1. The paths from ``core_rst_n`` alone, at every corner, to a 20 ps margin
   (``SHIFT_HOLD_MARGIN``). For this pass the session cuts hold from every
   register and every other input; the cuts are unset after it and reach no
   SDC that sign-off reads. These buffers lie on ``core_rst_n``'s paths,
   which the functional SDC bounds only by a 1000 ps maximum delay.
2. Every shift path to the functional margin (``HOLD_MARGIN``). The functional
   repair has already brought the same paths to that margin with the same
   clocks, derates and hold uncertainty, so this pass adds buffers only where
   shift timing differs, or where the legalization after the functional
   repair took a few picoseconds off.

Release 1.0.1 repaired every shift path to 20 ps in one pass, and 10,301
buffers came of it, 6 of them on the reset paths (runs/hold-diagnosis.rst).
In build hold-2 the first pass adds 6 buffers (reset hold at FF from
-40.4 to +27.3 ps) and the second 18 (FF from +0.7 to +5.1 ps).
``reports/shift_timing.txt`` has the slack before and after each pass, and
``reports/shift_reset_paths.txt`` the worst reset paths after the first.

Routing
-------

Signals and clocks are routed on M2 to M7. M8 and M9 carry the power mesh
alone, as the integration notes require, so they are left out of the routing
layers. Global routing takes a quarter off each layer's capacity (the
platform's adjustment of 0.25), and it stops with an error on any overflow,
after writing its congestion report, so that no congested route reaches the
detailed router. Slew, setup and hold are then repaired once more on the
global routes' parasitics, inside an incremental global route. Slew is
repaired to 70% of its limit (``ROUTE_SLEW_MARGIN`` = 30). The margin was
20 up to build hold-3, set from the first full pass, where one 110 um net
from a scan flop's output that this repair had left as it was read 382 ps
against the 320 ps limit once extracted. On hold-3, a 104-load net from one
buffer read 240 ps at FF on global routes and 344 ps extracted: the wire's
resistance, not the driver, sets that edge, so the ECO's threshold swap
could not mend it, and 36 load pins failed sign-off's slew limit at FF.
Across the pins of hold-3 that came out over 280 ps at SS or FF once
extracted, the least global-route estimate was 227.7 ps, and over 320 ps,
238.4 ps; a repair to 224 ps takes them all in. ``make slew-margins``
measures the change again on each build (``scripts/slew_study.tcl``,
``scripts/slew_margin.py``).

The detailed router runs up to 64 iterations on eight threads and must end
with no violation. The kit's technology LEF states no antenna rules and the
library has no diode cell, so ``check_antennas`` must find nothing and there
is nothing to repair.

Hold margins
------------

Each repair brings hold to a margin over the parasitics it sees, and the
margin must cover what the next, better estimate takes off. The global-route
and final stages write the FF hold slack of every endpoint within 60 ps
(``reports/hold_slacks_*.txt``), and ``make hold-margins`` compares them
endpoint by endpoint with ``scripts/hold_margin.py``. On hold-1a
(runs/hold-recovery.rst):

=======================================  ========  ========  ========  ========  ========
Change of FF hold slack, endpoints       Taken     Least     0.1%      1%        Median
below 20 ps before it, ps
=======================================  ========  ========  ========  ========  ========
placement estimate to global route       9,900     -14.7     -10.0     -3.8      +0.5
(``4_cts`` netlist, before its repair)
global route after repair to extraction  9,103     -12.9     -10.7     -5.4      -0.7
placement estimate to extraction         9,660     -14.4     -9.5      -3.7      -0.2
(final netlist)
=======================================  ========  ========  ========  ========  ========

- ``HOLD_MARGIN`` (5 ps, placement estimate, tree stage and the shift
  stage's second pass) has only to keep the global-route repair small,
  since that repair sees every endpoint again. 5 ps covers the loss to
  global route of all but 1% of the endpoints; on hold-1a 11 endpoints fell
  under 0 ps there and 256 under the global-route margin.
- ``ROUTE_HOLD_MARGIN`` (10 ps, global-route parasitics) covers the loss to
  extraction of all but 0.1% of the endpoints. The rest, up to 12.9 ps on
  hold-1a, is left to the ECO's hold round on extracted parasitics (Timing
  ECO, below); a margin of 13 ps would cover it all. Links inside one leaf
  sit at 15 to 20 ps on global routes, so the margin of 25 ps that release
  1.0.1 used repaired about 11,700 endpoints there, most of them links that
  needed nothing; 15 ps repaired 1,113 (hold-1b) and 10 ps 320.
- ``SRAM_HOLD_EARLY_DERATE`` (0.80) replaces the constraints' early derate
  of the SRAMs' own delays (0.90) for the hold repair on global routes. The
  SRAMs have a typical view only, so SS slows the flops' clock tree but not
  the SRAMs' clock-to-output, and their hold paths at SS rest on the tree's
  extracted delay more than others. On build r12-1, whose repair read them
  at 0.90, 67 SRAM-launched endpoints came out under 20 ps at SS and one
  missed by 0.16 ps (runs/release-1.2.rst). The lower derate gives them
  about 20 ps more at that repair.
- ``SHIFT_HOLD_MARGIN`` (20 ps) serves the paths from ``core_rst_n``
  alone. Their four endpoints within 60 ps lost 4.8 to 6.0 ps from
  placement estimate to extraction on hold-1a (22.8 ps left at FF), so a
  margin of 6 ps would have served; 20 ps was kept for this release, and it
  costs at most the six buffers of that pass.

Final layout
------------

``flow/finish.tcl`` fills every gap in the rows with ``FILLER`` and
``FILLERxp5`` cells of all three threshold flavours, since the filler next to
a cell must match its flavour. No decap cells are used, since cells added after
routing can break spacing to the wires above them. The database, the DEF and
a netlist without taps and fillers are written before parasitics are
extracted, because extraction drops the router's patches. The step then
extracts parasitics with the platform's rules, writes ``6_final.spef`` and
reads it back, since ``extract_parasitics`` annotates nothing by itself, and
reports setup and hold at each corner. Before this read was added, the step
reported timing without wire parasitics (+110.4 ps at SS where the sign-off
measured -46.8 ps, runs/signoff-trial-1.rst).

Timing ECO
----------

Repair on global-route parasitics does not see what extraction shows.
``flow/eco.tcl`` (``make eco``, ``5_3_eco.odb``) extracts the routed database
with the platform's rules and reads the SPEF into each corner. It then swaps
every cell on the failing setup paths at SS (slack below 5 ps,
``ECO_SETUP_MARGIN``; up to 200 endpoints a round, four rounds,
``ECO_ROUNDS``) from LVT or RVT to the SLVT cell of the same function and
drive. The three flavours of a cell share its outline and its pins, so the
routed wires stay as they are: nothing is placed or routed again, and only the
GDS changes. Cells of the clock network (those that drive a clock net, and
the SRAM clock buffers that a clock net feeds) are left as they are: a faster
tree buffer on a launch path gains that path's setup, but moves the
registers' arrival against the SRAMs' early clock and against the paths that
the same buffer captures. The first full pass, which swapped them, turned 30
tree buffers among its 53 cells to SLVT. A last round swaps the driver of
every net that the extracted wires show over its slew limit. The swaps of the
first full pass's routed database without the clock network took SS setup
from -7.7 to +5.9 ps in 27 cells and left FF hold at +11.2 ps
(runs/runs.csv, eco-4-test). ``reports/eco_swaps.txt`` lists each swap with
its round and the slack or slew that called for it, and
``reports/eco_timing.txt`` the slack after each round.

A hold round follows (``flow/eco_hold.tcl``): every endpoint under 2 ps
(``ECO_HOLD_MARGIN``) at any corner gets one driver on its path moved one
threshold flavour slower (SLVT to LVT, LVT to RVT), the driver with the most
setup slack, and only while that slack is at least 40 ps
(``ECO_HOLD_SETUP_GUARD``). On a bare scan link the driver is the launching
flop. The swap keeps outline, pins and wires, like the setup swaps, and so
needs no buffer and no reroute. The first version searched FF alone; on
hold-1a it swapped 2 cells, left FF hold at +2.1 ps, and SS hold missed by
1.5 ps on ``scan_in[12]``, whose port buffer drives a long wire to the
first flop of its chain on a late leaf. It now searches every corner.

Two earlier versions that added, resized and moved cells and rerouted their
nets did not finish: one let the legalizer move every cell, and its detailed
routing stopped with a segmentation fault (runs/runs.csv, eco-1-trial); the
other locked every unchanged cell and rerouted 53 nets, and the detailed
router then reported over 700,000 violations in its first pass
(eco-2-reroute). The swap ECO repairs setup and, where a stronger driver is
enough, slew, and hold by the slower flavours: a hold miss that a flavour
step does not cover, or a slew miss that the SLVT driver leaves, needs a
buffer, and so a reroute.

Hand-off views
--------------

``flow/views.tcl`` (``make views``) writes a Liberty model of the final block
for each corner, each in an OpenROAD session that loads that corner alone
(``FLOW_CORNERS``), since with several corners loaded a model can take
another corner's delays. The models come from a copy of the functional SDC
without ``set_driving_cell``, which ``write_timing_model`` would otherwise
count into every port arc. The SS session also writes the abstract LEF.
``build/rfc/views/`` then holds ``rfc_SS.lib``, ``rfc_TT.lib``,
``rfc_FF.lib``, ``rfc.lef``, the netlist ``6_final.v``, ``6_final.spef``,
the GDS and both SDCs.

The GDS is streamed by KLayout from ``6_final_stream.def``, a copy of
``6_final.def`` in which ``scripts/def_short_tails.py`` rewrites the wires that
end in a segment a few nanometres long with no end extension: KLayout's DEF
reader shortened those ends, and the sign-off's gds/wires item found the
metal missing (six ends on the first final layout). A short last segment is
dropped where the segment before covers it, and a short wire of its own
becomes a rectangle of the same extent. It is streamed with the platform's layer
map, which puts pins on datatype 251 as sign-off expects. The technology file
is written next to the DEF, because KLayout takes the LEF paths of a
technology file from the DEF's folder, and a DEF streamed from elsewhere loses
its vias with no more than a warning. Cells stay instances of the kit's cell
layouts. The SRAMs have no layout in the kit and stay empty cells.
