Feldkirch-RFC integration notes
===============================

The block is placed directly south of the ISP's line buffer. The three pixel
streams cross the boundary between the two blocks, so their pins stand on the
north edge of ``rfc`` in the order of the line buffer's own pins on its south
edge, and a stream needs no crossing wires at the top level. Every other port
(AHB-Lite, both clocks, both resets and scan) is on the west edge. The chip
takes the block as an abstract, a timing model for each corner, a netlist with
its parasitics and a GDS, all built from one flat layout in ASAP7.

The figures below come from release 1.2, from build r12-2 and its sign-off
record (runs/runs.csv, r12-2 and r12-2-record, and runs/release-1.2.rst)
unless another run is named. The outline and pin positions were read from
that layout's floorplan database (``build/rfc/2_floorplan.odb``). They are
those of release 1.1, since release 1.2 keeps its outline.

Outline
-------

The die is 257.04 x 128.52 um, exactly twice as wide as it is high, with its
origin at the south-west corner. The core is 252.72 x 124.20 um and keeps a
margin of 2.16 um to every edge of the die. The floorplan notes (Feldkirch-RFC
floorplan and placement, Outline) derive both sizes from 53% utilization of
the synthesized cells and macros. ``build/rfc/reports/floorplan_size.txt``
holds the figures of each run.

Line buffer ports
-----------------

The line buffer drives the guide and compose streams into the block and takes
the result stream from it. Its ports at the boundary, west to east along its
south edge, are:

=====================  =========  =====  =================
Line buffer port       Direction  Width  rfc port
=====================  =========  =====  =================
guide_out_valid        out        1      guide_valid
guide_out_ready        in         1      guide_ready
guide_out_data         out        32     guide_data
compose_out_valid      out        1      compose_valid
compose_out_ready      in         1      compose_ready
compose_out_data       out        32     compose_data
result_in_valid        in         1      result_valid
result_in_ready        out        1      result_ready
result_in_data         in         32     result_data
=====================  =========  =====  =================

Each bus runs from bit 0 in the west to bit 31 in the east, with its valid and
ready just west of bit 0. The file ``flow/line_buffer_pins.txt`` holds this
list, one row for each port or bus, and is the only place the order is
written. The pin script reads it, so a change of the line buffer's order is
made there and nowhere else.

Pin order
---------

The derived order of the 102 north pins, west to east, is:

#. ``guide_valid``, ``guide_ready``, ``guide_data[0]`` to ``guide_data[31]``
#. ``compose_valid``, ``compose_ready``, ``compose_data[0]`` to
   ``compose_data[31]``
#. ``result_valid``, ``result_ready``, ``result_data[0]`` to
   ``result_data[31]``

The pins are on M5, 0.96 um apart (20 M5 tracks). A pin is 24 nm wide and
reaches 192 nm into the die from its north edge. The guide stream starts
10.08 um from the die's west corner, above the reducer and ``u_pair_mem``. The
compose and result streams end 10.08 um from the east corner, above the
upsampler and compositor, with a gap of 9.6 um between them. Pin centres:

=======  ===========================  ===============================
Stream   First pin, x (um)            Last pin, x (um)
=======  ===========================  ===============================
guide    ``guide_valid`` 10.092       ``guide_data[31]`` 41.772
compose  ``compose_valid`` 174.012    ``compose_data[31]`` 205.692
result   ``result_valid`` 215.292     ``result_data[31]`` 246.972
=======  ===========================  ===============================

Because compose and result are placed from the east corner, the wider die
moved them 2.16 um east of where the earlier 254.88 x 129.60 um outline had
them (signoff-3), and the guide pins stayed
where they were. The line buffer's pins should stand at the same x positions,
which the block's abstract gives exactly.

The west edge carries three groups, from north to south. Each bus runs from
bit 0 in the north. The pins are on M4, 0.576 um apart, with 4.608 um between
groups, and the first pin sits 10.08 um below the north edge on its track:

=================  ===================================================  =========  =========
Group              Ports, north to south                                First, y   Last, y
=================  ===================================================  =========  =========
AHB-Lite           ``hsel``, ``htrans``, ``hwrite``, ``haddr``,         118.428    65.436
                   ``hsize``, ``hburst``, ``hprot``, ``hready``,
                   ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``
Clocks and resets  ``fabric_clk``, ``fabric_rst_n``, ``core_clk``,      60.252     58.524
                   ``core_rst_n``
Scan               ``scan_en``, ``test_mode``, ``scan_in``,             53.340     34.332
                   ``scan_out``
=================  ===================================================  =========  =========

With the die 1.08 um lower than in signoff-3, every west pin moved 1.104 um
south (1.08 um, rounded to the M4 track grid).

Signals use M1 to M7 only. M8 and M9 hold the block's power mesh, and the top
level may run its own power over the block on M9 and above, but no signals.

Clocks
------

===============  ================  ===================  =====================================
Clock            Period (func)     Period (scan shift)  Registers
===============  ================  ===================  =====================================
``core_clk``     1.0 ns            10 ns                pixel pipeline, SRAMs, chains 0 to 14
``fabric_clk``   2.5 ns            10 ns                AHB-Lite registers, chain 15
===============  ================  ===================  =====================================

The two clocks are asynchronous and should be declared so at the top level.
Only the settings handshake crosses between them (the request and its held
settings into ``core_clk``, the acknowledge and status bits back), each bit
through a two-flop synchronizer or qualified by one. The block bounds these
paths to one ``core_clk`` period and times no hold across them. The interface
describes the handshake (Feldkirch-RFC interface, Settings updates).

Both clock pins are on the west edge, and each tree's root buffer stands next
to its pin. The registers' mean clock arrival behind the pins:

==============  =========  =========  =========
Clock           SS (ps)    TT (ps)    FF (ps)
==============  =========  =========  =========
``core_clk``    421.6      308.8      247.1
``fabric_clk``  92.6       66.2       51.9
==============  =========  =========  =========

The ``core_clk`` registers spread over 108.1 ps at SS. The SRAM clocks are
taken off the tree early and lead the registers' mean arrival by 99.1 to
152.4 ps at SS and by 64.3 to 94.1 ps at FF, where at least 60 ps is needed
(own clock report). The timing models count from the clock pins, so
this insertion is inside their arcs.

Resets
------

``core_rst_n`` is asserted asynchronously and released through the block's
two-flop synchronizer on ``core_clk``. ``fabric_rst_n`` is a synchronous reset
on ``fabric_clk`` and has the AHB-Lite budget. In scan shift ``test_mode``
takes the synchronizer out, and ``core_rst_n`` then drives the core reset
directly with the budget of the test ports. What each reset does on its own at
the boundary is given in the interface (Feldkirch-RFC interface, Resets). The
chip may hold either reset alone, and no port accepts a transfer while the
logic behind it is in reset.

The readies are gated by the synchronizer's output, which ``core_rst_n``
sets asynchronously, and reach it through the reset's buffer tree. On the
released layout at SS, ``guide_ready`` falls 591.3 ps and ``compose_ready``
706.3 ps after ``core_rst_n`` (``make integration-arrivals``, build r12-2).
A core edge that comes sooner after the reset's fall can still move a word,
into logic that the reset reaches through the same tree at about the same
time, so the line buffer must treat words offered in that window as lost.

Port budgets
------------

The chip must honour the specification's port budgets. Sign-off times the
block against them (``signoff/rfc.limits.toml``, with the ports that they
leave out in ``signoff/rfc.toml``):

=============================================  ==================  =============  ==============  =====
Ports                                          Clock               Input delay    Output delay    Mode
=============================================  ==================  =============  ==============  =====
``guide_*``, ``compose_*``, ``result_*``       ``core_clk``        400 ps         450 ps          func
``h*``                                         ``fabric_clk``      1.25 ns        1.25 ns         func
resets, ``scan_in``, ``scan_out``              that of their       400 ps         450 ps          func
                                               registers
every port but ``scan_en`` and ``test_mode``   that of its         400 ps         450 ps          shift
                                               registers
=============================================  ==================  =============  ==============  =====

The delays are maximum delays outside the block. The minimum is 0 on every
port, so the block meets hold on inputs that change right at the clock edge,
and the chip must meet the hold of its own registers behind the block's
outputs. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output
drives 10 fF. ``fabric_rst_n`` and chain 15 are timed on ``fabric_clk``,
``core_rst_n`` and the other test ports on ``core_clk``. The block's own
constraints time ``fabric_rst_n`` with the AHB-Lite delay of 1.25 ns and bound
``core_rst_n``, which no clock launches in the functional mode, to 1 ns.

``scan_en`` and ``test_mode`` are constant in each mode and are not timed.
The chip switches them at least 2.3 ns before the next clock edge. On the
released layout ``scan_en`` reaches the last of its 10,543 endpoints
2,259.3 ps after the pin at SS (``u_compositor.skid_data[27]_reg/SE``), and
``test_mode`` the last of its endpoints 636.9 ps after it (``make
integration-arrivals``, build r12-2).

A budget counts from the clock edge at the block's registers (their mean
arrival), not at the clock pin. It therefore assumes that the chip's registers
on the other end of a port are clocked at the same time as the block's, that
is 421.6 ps after the ``core_clk`` pin at SS. Every port met its budget at
all three corners. ``make handoff-reports`` lists the
worst slack of each budget with the other sign-off figures
(``runs/handoff-excerpts.txt``).

Supply
------

``VDD`` and ``VSS`` are block pins on M9. The M9 straps run north to south,
1.6 um wide, one ``VDD`` and one ``VSS`` strap in every 10.8 um, and each strap
is a pin along its whole length, from 2.151 to 126.369 um. There are 23
``VDD`` and 24 ``VSS`` straps. The M8 straps below them run east to west at
the same pitch.

The block assumes that the chip feeds every M9 pin along its whole length, from a
power grid on the Pad layer that covers the block. The sign-off feeds the pins
in the same way, because its configuration (``[power]`` in
``signoff/rfc.toml``) gives no sources of its own. The drop inside the block
must then stay within the specification's 3% of the supply on each rail, with
each ``fakeram_256x128`` drawing 4 mW and each ``fakeram7_256x32`` 1.5 mW on
top of what their Liberty states. At 69.2 mW on the workload at TT, the
static drop was 4.15 mV (0.59%) on ``VDD`` and 6.58 mV (0.94%) on ``VSS``,
fed at the 23 and 24 M9 pins of the two rails.

A chip that feeds the block from bumps instead must give sign-off the bump
positions as sources (``[power]`` sources, a layer and an x and y on the rail's
wires for each bump), and the drop must be judged again. ``make place-ir``
compares both feeds on the placed block at TT, with the timer's default
activity (97 mW in all) and the macros at the figures above (run place-1):

======  ===================  ==========================================
Rail    Fed along the pins   Fed from bumps every 50 um (for comparison)
======  ===================  ==========================================
VDD     1.09%                3.63%
VSS     1.19%                4.46%
======  ===================  ==========================================

The bump case joins one bump of each rail in every 50 um square to the
nearest M9 strap of its net. It is over the limit, so with bumps alone the
block needs a denser grid below M9, or bumps closer together than 50 um.

Platform set-up
---------------

The memory release withdraws ``fakeram7_256x256``, so no tool may read the
installed ASAP7 platform as it stands. ``scripts/setup_platform.sh`` copies it,
removes every file named after the withdrawn macro and every list or
configuration line that names it, and mends the falling arc of the clock gates
in the SEQ Liberty files so that a gate held open by ``scan_en`` still passes
its clock. It then runs ``scripts/check_withdrawn.sh`` on the copy and puts the
copy in place only if that check passes. On an installed kit it is run as::

   FLOW_HOME=/path/to/flow scripts/setup_platform.sh build/platform/asap7

or with ``PLATFORM_SOURCE`` set to the kit's ``platforms/asap7`` folder in
place of ``FLOW_HOME``. ``make platform`` runs it for the project's own build.
The chip's tools should read the views of the SRAMs and cells from such a
copy, since the block was timed with the mended clock gate arcs.

``make check-withdrawn`` searches the platform copy, the netlist, every
database, DEF, GDS and view list of the build, the built views and the
committed views in ``views/`` for the withdrawn macro. It fails on any trace,
and on a view or folder that is missing or empty. On the release build it
found no trace in 233 files.

Views
-----

``make views`` writes the hand-off views of the final layout, each timing
model in a session that loads its corner alone. The models come from a copy of
the functional SDC without ``set_driving_cell``, so that the chip's own drivers
take its place. ``make commit-views`` copies the abstract and the three models
into ``views/``, and the sign-off's rebuilt check holds the committed copies
to the ones just built (the LEF byte for byte, the Liberty within 1% or
0.5 ps).

=======================  ===============================================  =====================
File                     Contents                                         Corner
=======================  ===============================================  =====================
``views/rfc.lef``        abstract: outline, pins, blockages of the        any
                         occupied layers
``views/rfc_SS.lib``     timing model                                     SS, 0.63 V, 100 C
``views/rfc_TT.lib``     timing model                                     TT, 0.70 V, 25 C
``views/rfc_FF.lib``     timing model                                     FF, 0.77 V, 0 C
=======================  ===============================================  =====================

The first line of each committed view names its generator and the last
commit that changed the flow's inputs, so a later commit that adds only views
or documents writes the same first line. Two builds of the same commit give
the same views byte for byte, so a rebuild from the hand-off commit gives the
committed models (flow notes, Repeatability). The sign-off compared them with
the views of a release build that began empty in a checkout of its own. The
second line of each model notes that the SRAMs have a typical view only.

The netlist (``6_final.v``), the extracted parasitics (``6_final.spef``, one
set for all three corners), the GDS and the SDCs (``rfc_func.sdc``,
``rfc_shift.sdc`` and ``rfc_views.sdc``, the one without driving cells) stay
build products in ``build/rfc/views`` and are never committed. In the GDS the
cells are instances of the kit's cell layouts, and the SRAMs are empty cells,
since the kit has no layout for them.

What was not checked
--------------------

Sign-off left these unchecked or only estimated:

* DRC ran on 68 of the die's 338 windows, as the sign-off draws them. The
  other windows were not checked. Rules that stock blocks break too gave
  57,599 markers, which were not judged.
* LVS traced the GDS's metal and vias to the cells' pins and found no open or
  short, but extracted no device, because the kit has no LVS deck. The SRAMs
  were taken as their LEF pins in both decks.
* The SRAMs have a typical Liberty view only, which served every corner with a
  10% derate each way. Every figure that rests on it is an estimate: the
  timing of paths to and from the SRAMs, the SRAM clock lead, the arcs of the hand-off
  models that pass through an SRAM, the SRAMs' 47.2 mW of the power figure
  and so the static drop.
* The kit states no antenna rules, so no antenna check was made.
