Feldkirch-RFC floorplan and placement
=====================================

The block is a rectangle twice as wide as it is high. Its eight SRAMs stand in
one row along the south edge, in the order in which the data passes through
them, and the logic of each unit sits above or between the memories that it
uses. The pixel streams enter and leave on the north edge, next to the line
buffer, and the AHB-Lite port, the clocks, the resets and the scan ports are on
the west edge. The power grid ends in ``VDD`` and ``VSS`` pins on M9.

The stages are OpenROAD scripts under ``flow/``, run by ``make floorplan`` and
``make place``. Each starts from ``flow/setup.tcl`` and writes its database to
``build/rfc``:

=======================  ==================  ===============================================
Database                 Script              Contents
=======================  ==================  ===============================================
``2_1_floorplan.odb``    ``floorplan.tcl``   outline, tracks, macro row, keep-outs, pins
``2_floorplan.odb``      ``pdn.tcl``         taps and the power grid
``3_1_scan.odb``         ``place.tcl``       every flop swapped for its scan twin
``3_2_global.odb``                           global placement
``3_3_resized.odb``                          electrical repair (slew, capacitance, fanout)
``3_place.odb``                              setup repair and detailed placement
=======================  ==================  ===============================================

The settings of all stages are in ``flow/physical.mk``, grouped by stage, and
make passes them to the scripts. ``THREADS`` sets the thread count.

Outline
-------

The outline is what the chip's floorplan reserves for the block, a die twice
as wide as it is high. Inside it, the core holds the synthesized standard cells
and the macros at 53% and keeps a margin of 2.16 um to the die's edge on every
side. The outline was sized so at the RTL freeze, from the netlist of release
1.1, and ``CORE_ROWS`` (460) keeps it for later netlists, so that the die and
the pins stay where the chip has them. Release 1.2's netlist fills the same
core to 53.17%. For the netlist of the RTL freeze
(``build/rfc/reports/floorplan_size.txt`` has the figures of each run):

================================  ==================
Standard cells (netlist)          8,558.4 um2
Macros (5 x 1,404.5 + 3 x 351.1)  8,075.8 um2
Core area target at 53%           31,385.2 um2
Rows of 0.27 um                   460
Core, width x height              252.72 x 124.20 um
Die, width x height               257.04 x 128.52 um
Die area                          33,034.8 um2
Die aspect ratio                  2.000
================================  ==================

With ``n`` rows of height ``h`` = 0.27 um and the margin ``m`` = 2.16 um, a 2:1
die needs a core ``n h`` high and ``2 (n h + 2 m) - 2 m`` = ``2 n h + 2 m``
wide. Its area ``2 h^2 n^2 + 2 m h n`` reaches the 31,385.2 um2 target at
``n`` = 460.0, so the core is 124.20 um high and 252.72 um wide (4,680 sites of
0.054 um), and the die is 257.04 x 128.52 um. Because ``2 n h + 2 m`` is a
whole number of sites for any row count, the die is exactly 2:1 while the core
is slightly wider (2.035:1). The core's 31,388.0 um2 gives 53.00% utilization.
Sized from release 1.2's 8,612.6 um2 of cells, the same rule would give 461
rows and a die of 257.58 x 128.79 um (33,173.7 um2), over the 33,100 um2 of
the specification, with every pin moved.

The margin is a whole number of rows (8) and of M4 pitches (45), so the rows
and the macros' M4 pins both start on their grids at the core's south edge.
Note that the scan swap and the repair buffers raise the cell area after the
floorplan. In the placed block the cells and macros fill 57% of the core.

Macro row
---------

The macros keep their pins on one edge, on M4. A macro placed as ``MY`` has its
pins on the east edge, one placed as ``R0`` on the west edge. Each split memory
is a pair that faces its pins inward across a channel of 15 um, which holds its
capture registers, the bank select and merge logic and the hold buffers of the
macro inputs.

=================  ===================  ======  ===========  ==================================
Instance           Macro                Orient  Width (um)   Position, west to east
=================  ===================  ======  ===========  ==================================
u_pair_mem         fakeram7_256x32      MY      8.36         west core edge, under the reducer
u_history_lo       fakeram_256x128      MY      16.72        15 um after u_pair_mem
u_history_hi       fakeram_256x128      R0      16.72        across the history channel
u_colsum_lo        fakeram_256x128      MY      16.72        back to back with u_history_hi
u_colsum_hi        fakeram_256x128      R0      16.72        across the column-sum channel
u_colsum_ext       fakeram7_256x32      MY      8.36         back to back with u_colsum_hi
(solve region)                                               no macros
u_upsample_mem     fakeram7_256x32      MY      8.36         15 um before u_coef_mem
u_coef_mem         fakeram_256x128      R0      16.72        east core edge
=================  ===================  ======  ===========  ==================================

Every macro stands on the core's south edge, with its origin on the site grid
and the manufacturing grid. A macro that stood off the edge would leave short
rows under it, and rows under 14 um get no taps. The macros are found by name
(``u_pair_mem`` and so on, with the kit macro as ``u_macro`` in its wrapper),
and the stage stops if a name matches no macro or more than one, or if the
netlist has a macro that the row does not place.

With the current netlist the row leaves 77.6 um between ``u_colsum_ext`` and
``u_upsample_mem``. The solve engine's multipliers take that region, under
a density limit of 70%, which leaves room for repair buffers and keeps its
routing within bounds. Above the macros (84 um high) the core has another 41 um
across its full width for the rest of the logic.

Keep-outs
---------

Rows are cut 1.08 um (20 sites) around every macro, so no cell is placed in
that halo, and the pins stay reachable on M4. The gaps between back-to-back
macros are 2.16 um, exactly two halos, and carry a hard placement blockage as
well. The density limit over the solve region is a partial placement
blockage. The global placer honours it, but the detailed placer would read it
as a hard blockage, so the place stage removes it once global placement is
done.

Pins
----

The stream pins are on the north edge on M5, in the line buffer's order, and
the other ports on the west edge on M4. ``flow/pins.tcl`` places each pin
exactly, and stops on a port that has no edge or is listed twice. The order,
its source list and the pitches are in the integration notes.

Power grid
----------

==========  ==========  =====================  =============  ===========================
Layer       Direction   Width, spacing (um)    Pitch (um)     Use
==========  ==========  =====================  =============  ===========================
M1, M2      horizontal  0.018                  0.54 (rows)    rails over the cell rows
M5          vertical    0.12, 0.072            5.4            straps, to the rails
M5 (macro)  vertical    0.12, 0.072            2.7            over each macro, to its M4
M6          horizontal  0.288, 0.096           5.4            straps
M7          vertical    0.544, 0.544           10.8           to reach M8 from M6
M8          horizontal  1.6, 1.6               10.8           mesh
M9          vertical    1.6, 1.6               10.8           mesh, block pins
==========  ==========  =====================  =============  ===========================

Each pitch holds one ``VDD`` and one ``VSS`` strap. M6 and M8 both run east to
west, so M7 straps join them. On the placed block, with the supply pins as the
feed, the drop on ``VDD`` was 2.2% with M7 to M9 at a pitch of 21.6 um, 1.6%
with M7 alone at 10.8 um and 1.3% with all three at 10.8 um, so all three
stand at 10.8 um. M7 then gives a tenth of its tracks to power. The macros'
supply pins are
M4 rails across their whole width, which the macro grid's M5 straps cross and
join, and those straps join the core's M6. M8 and M9 carry only power, since
signals stop at M7.

Two connections need a cut pitch of their own, because the arrays that
``pdngen`` draws by default break the kit's spacing rules: V6 between M6 and M7
at 0.078 um (the deck wants 45 nm between cuts where ``pdngen`` leaves 34), and
V8 between M8 and M9 at 0.114 um. The platform gives M8 and M9 no resistance,
so ``flow/setup.tcl`` sets them for drop analysis.

After ``pdngen`` the stage checks that every instance has its supply pins on
``VDD`` and ``VSS`` and runs ``check_power_grid`` on both nets. The supply
assumption and the drop estimate are in the integration notes.

Taps
----

``TAPCELL_ASAP7_75t_L`` is both the tap and the end cap, so every row segment
begins and ends with a tap. Inside a segment ``tapcell`` puts a tap every 50 um
(twice its distance of 25 um), and the next row is offset by 25 um. A cell is
then never more than 25 um from a tap in its own row, and a well, which two
rows share, has a tap every 25 um. The short rows in the channels have their
end caps as taps.

Scan flop swap
--------------

OpenROAD's ``scan_replace`` crashes on ASAP7, so ``flow/scan_swap.tcl`` swaps
the flops by odb before global placement. Each ``DFFHQN`` becomes the ``SDFH``
of the same drive and threshold, and each ``DFFLQN`` an ``SDFL``, keeping its
name, its position and its nets. Both scan flops have only ``QN``, like the
flops that they replace, so the logic is unchanged. The two flops of the reset
synchronizer have an asynchronous reset, which no scan flop has, and stay as
they are. Any other flop without a scan twin stops the stage.

Until the chains are stitched, ``SE`` and ``SI`` of every scan flop are tied to
``scan_en``. In functional mode ``scan_en`` is held at 0, so the flops load
``D``, and a flop needs no tie cell. The stitching stage will give ``SI`` its
chain and can call ``swap_to_scan`` again, which leaves scan flops alone.

Placement
---------

Global placement is timing-driven and routability-driven, at a target density
of 0.62 with one site of padding on each side of every cell, on signal layers
M2 to M7. Every signal port then meets a buffer of its own at its pin
(``BUFx2``, ``PORT_BUFFER``), so that the chip sees one known load or driver
on each: 111 ports on the current netlist. An output already driven by a lone
buffer keeps it, an input that nothing reads and the clock ports are left out
(the clock tree gives the clocks their root buffers, and the scan stitch each
``scan_in`` its buffer). The buffers are inserted by odb, since
``buffer_ports`` skips the inputs that case analysis holds (``scan_en`` and
``test_mode``). They are do-not-touch during the placement's repair, and
released after it, since ``repair_timing`` stops (RSZ-3009) on a port net whose
only load is do-not-touch; from then on every repair skips buffer removal, so
they stay. ``repair_tie_fanout`` then gives each tie load a tie cell of its
own beside it: in the sign-off trial one tie cell drove 13 loads and gave
517 ps of slew (runs/signoff-trial-1.rst). The stage then repairs slew,
capacitance and fanout
(``repair_design``) and setup (``repair_timing``), with parasitics estimated
from the placement, and legalizes (``detailed_placement``, then
``mirror_cells`` of ``flow/mirror.tcl`` and ``check_placement``). Timing is that of the functional
SDC, so the repairs see the 5% derates and the setup uncertainty of 30 ps on
``core_clk``. With three corners loaded, setup is repaired at the slowest, SS.
Hold waits for the clock tree.

The WNS and TNS of each clock after each step are written to
``reports/place_timing.txt``, and the 20 worst endpoints and three worst paths
of each clock to ``reports/place_paths.txt``. ``make place-image`` draws the
placed layout into ``runs/rfc_placed.png`` (macros grey, flops blue, other
logic green, buffers orange, taps red).

Checks
------

The floorplan and place stages stop with an error when:

* the SDC gives any warning as it is read, such as a ``get_ports`` that
  matches nothing,
* ``check_setup`` finds an unconstrained endpoint, an unclocked register, a
  combinational loop or a bad generated clock (again after the scan swap),
* a macro is not fixed, lies outside the core or off the manufacturing or
  site grid, or overlaps another,
* an instance has a supply pin off ``VDD`` or ``VSS`` (checked after the grid
  and after each placement step), or ``check_power_grid`` fails.

``make place-check`` runs ``scripts/check_floorplan.py`` on the floorplan and
placed databases. It holds them and the settings of ``flow/physical.mk`` to
the floorplan and scan targets: 53% utilization at the floorplan (within one
point), a die aspect ratio of 2 within 0.005, the macro order and orientations, channels of
12 to 20 um, the halos, the blockages and the solve region's density, the pin
edges and the north order from ``flow/line_buffer_pins.txt``, supply pins on
M9 only, signal layers within M1 to M7, scan flops for every flop, and 16
chains once they are stitched (an ``SI`` on ``scan_en``'s port net or behind
its buffers counts as not yet stitched). ``make final-check`` runs it on the
floorplan and the final database. ``tests/checks/floorplan_test.sh`` plants one
fault of each kind in a copy of the databases and expects the checker to fail
on it.
