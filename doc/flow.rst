Feldkirch-RFC implementation flow
=================================

The block is implemented flat in ASAP7 from ``rtl/*.sv`` to a routed layout.
Synthesis is a Yosys script, and every later stage is an OpenROAD script that
starts from the same set-up. This part covers the platform, the constraints
and synthesis.

Run-time platform
-----------------

The release withdraws ``fakeram7_256x256``, so no tool of the flow reads the
installed ASAP7 platform. ``scripts/setup_platform.sh`` copies it to
``build/platform/asap7``, removes every file named after the withdrawn macro
(its LEF, Liberty and two Verilog models) and every list or configuration line
that names it, and then runs ``scripts/check_withdrawn.sh`` on the copy. The
copy is only replaced once that check passes. A fingerprint of the installed
tree and of the script is kept in the copy, so ``make platform`` rebuilds it
only when either changes. Make passes the copy to every stage as
``PLATFORM_DIR``.

The copy carries one repair. In the SEQ Liberty files the falling arc of each
clock gate has the condition ``ENA + !ENA*SE``, which OpenSTA reads as turning
off the gate's other arcs. A gate held open by ``scan_en`` would then pass no
rising edge, and its registers would go unclocked in shift mode. The condition
is removed, as the sign-off timer does.

``make check-withdrawn`` searches the platform copy, the netlist, every
database, DEF, GDS and view list in ``build/rfc``, the built hand-off views and
the committed views in ``views/`` for the name, and fails on a trace or on a
view or folder that is missing or empty. Synthesis runs it on its own netlist.
``tests/checks/withdrawn_test.sh`` plants the name in a netlist, a compressed
Liberty file, a file name and a committed view, and expects the check to fail
on each.

OpenROAD set-up
---------------

``flow/setup.tcl`` is sourced first by every stage. It reads the LEFs of the
LVT, RVT and SLVT cells and of the two SRAMs, and defines the corners SS
(0.63 V, 100 C), TT and FF with their Liberty. The SRAMs have a typical view
only, which is read for every corner. The stage then reads its netlist or
database with ``load_design``, which also sets the dont-use cells and the
parasitic estimates:

* signal wires as the platform's correlation gives them,
* clock wires at M5's resistance of 19 ohm/um, since the platform's 51 ohm/um
  is well above the M4 and M5 wires that carry most of the tree,
* M8 and M9 at 8.4 and 8.9 ohm/um from the extraction rules, because the
  platform gives them none and drop analysis of the straps stops without it.

The thread count comes from ``THREADS``, which make pins.

Repeatability
-------------

Two builds of one commit must give the same files, so that the committed
views can be rebuilt from the hand-off commit. Each stage writes its
database in a fixed order, and ``make stage-checksums`` lists a checksum of
every stage output from the netlist to the views. With
``COMPARE_WITH=other/build/rfc`` it compares two builds and names the first
stage that differs (the SPEF's date line and the GDS's time stamps are left
out of the sums).

The installed ``optimize_mirroring`` did not repeat. It walks the nets by
length, but nets of equal length stay in the order of a map keyed by memory
address, and that order changes with what ran earlier in the session. Two
clean builds placed two flops in different orientations and parted from
there. The flow mirrors cells with ``mirror_cells`` (``flow/mirror.tcl``)
instead, which walks the nets by length and then by name and mirrors a cell
where that shortens its nets. On the same legalized placement it shortened
the nets by 1.6%, as the installed command did (1.5%), in 11 s. For the
same reason the tree step keeps leaf buffers in the order it meets them,
never sorted as objects, whose names hold their addresses.

Constraints
-----------

``constraints/rfc_func.sdc`` and ``constraints/rfc_shift.sdc`` are written in
ps and fF and grouped by clock and interface. Each sources the sign-off's
``sdc.tcl`` and takes its port delays from ``at_mean_arrival``, so that every
port budget counts from the mean clock arrival at the registers once the tree
is built. Both modes carry 5% derates on cells and nets, early and late, and
the SRAMs 10% since they have only a typical view. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 10 fF.

Setup uncertainty is 30 ps on ``core_clk`` and 75 ps on ``fabric_clk``, and
hold uncertainty 8 ps on both. The budget left inside the block for a port path
is the period less the outside delay and the setup uncertainty:

===============================  ==========  ======  =======  ===============
Ports                            Clock       Period  Outside  Inside
===============================  ==========  ======  =======  ===============
guide, compose, result inputs    core_clk    1000    400      570
guide, compose, result outputs   core_clk    1000    450      520
AHB-Lite inputs, fabric_rst_n    fabric_clk  2500    1250     1175
AHB-Lite outputs                 fabric_clk  2500    1250     1175
core_rst_n (func)                none        none    none     1000 max delay
fabric to core, core to fabric   both        none    none     1000 max delay
===============================  ==========  ======  =======  ===============

All times are in ps. Every input and output also has a minimum delay of 0, so
every port path keeps its hold check.

The two clocks are asynchronous. The settings request and the held settings
cross from ``fabric_clk`` to ``core_clk``, and the acknowledge and the status
bits cross back, each through a two-flop synchronizer or qualified by one.
These paths are bounded by ``set_max_delay 1000 -ignore_clock_latency`` in both
directions, counted from the launching register, with hold cut by
``set_false_path -hold``. No clock groups and no full false paths are used, so
a new crossing is still bounded. ``core_rst_n`` is asserted asynchronously and
released through the two-flop synchronizer, so in functional mode it is bounded
the same way from the port.

The mode is set by case analysis. In functional mode ``scan_en`` and
``test_mode`` are held at 0. In shift mode both are held at 1, both clocks run
at 10 ns, and ``core_rst_n`` drives the core reset past its synchronizer, so it
is timed as a ``core_clk`` input there. Shift mode keeps the functional port
delays, which are absolute, and gives ``scan_in`` and ``scan_out`` the stream
budgets. Because both modes give every port a delay, the scan ports are
constrained before the chains are stitched.

Synthesis
---------

``flow/synth.tcl`` reads the RTL with ``read_slang``, taking the file list from
``design.json`` when it exists, and sets ``SOLVE_MULTIPLIERS`` from the make
command line (``make synth SOLVE_MULTIPLIERS=5``). The SRAMs and the clock
gates that the RTL instantiates are kept. Mapping is to the SS Liberty of the
run-time platform:

================================  ==============================================
Setting                           Reason
================================  ==============================================
Vt list LVT, RVT, SLVT            LVT comes first and so gives every flop. ABC
                                  takes SLVT only where a path needs it, which
                                  keeps its share well under 35%.
No full-adder map                 The platform's FAx1 and HAxp5 cells make slow
                                  carry chains at the slow corner.
``synth -noabc -booth``           Multipliers use Booth encoding and adders a
                                  Kogge-Stone carry tree. ABC runs once, after
                                  the flops are mapped.
ABC with ``abc_area.script``      Despite its name, this script of the platform
                                  flow maps with a delay-driven ``map``. See
                                  the comparison below.
DFFHQx4 in dont-use               It has no scan twin. Flops map to DFFHQNx1,
                                  which the place stage swaps for SDFH first.
Platform dont-use list            ``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*``
                                  cells are not mapped.
``splitnets``, ``rename -wire``   Each flop is named after its RTL register
                                  bit (``u_settings.settings[3]_reg``), which
                                  keeps equivalence checking quick.
================================  ==============================================

``make synth`` writes ``build/rfc/1_synth.v``, the Yosys statistics in
``synth_stat.txt`` and a summary in ``synth_cells.txt``. Logic cells there
leave out buffers and ties, as the sign-off's count does, and the Vt shares
count standard cells only.

For the same RTL at six multipliers, the two ABC scripts of the platform flow
compare as follows. Slack is the worst ``core_clk`` setup slack at SS with the
functional constraints, ideal clocks and no wires, so it only ranks the two.

=====================  ===========  ==========  ============  ====  =========
ABC script             Cells        Logic       Cell area     SLVT  Slack
                                    cells       (um2)               (ps)
=====================  ===========  ==========  ============  ====  =========
``abc_speed.script``   58,842       54,961      8,352         15%   17
``abc_area.script``    64,550       61,935      8,566         18%   175
=====================  ===========  ==========  ============  ====  =========

The area script costs 3% more cell area and buys about 160 ps, which the
wires, the clock tree and scan will need.

The number of solve multipliers moves the block size little:

=================  ======  ======  =======  =======  =====  =====
SOLVE_MULTIPLIERS  Cells   Logic   Flops    Cell     SLVT   Slack
                           cells            area            (ps)
=================  ======  ======  =======  =======  =====  =====
5                  62,982  60,424  10,373   8,371    17%    179
6                  64,550  61,935  10,441   8,566    18%    175
7                  68,491  65,765  10,787   9,005    17%    186
=================  ======  ======  =======  =======  =====  =====

The eight SRAMs add 7,912 um2 in every case.
