Where the hold buffers of rfc come from
=======================================

The final netlist of rfc (ASAP7, 1.0 GHz) holds about 91,000 cells, and
about 20,500 of them are hold buffers named ``hold<number>``. Three stages
add them. The clock-tree repair repairs the functional SDC to 5 ps, the
shift stage repairs the shift SDC alone to 20 ps, and the global-route stage
repairs the functional SDC again to 25 ps on global-route parasitics. The
chains hold 10,450 scan flops in 16 chains, which gives 10,434 flop-to-flop
links and 16 links from a ``scan_in`` port. 7,072 of the flop-to-flop links
cross from one clock leaf to another.

Every hold buffer of the three stages was traced to the endpoints it serves,
and those endpoints were timed as each stage saw them before its repair. The run
used the build of commit c7e334e in ``/var/cache/rfc-c/rfc`` (read only),
with that build's platform. The checkout's SDCs match that build's stamps.

What was run
------------

For each stage, ``scripts/hold_diagnosis.tcl`` loads the stage's output
database as the flow does and reads the stage's SDC. ``scan_en`` is released
for the functional and global-route stages but not for the shift stage,
which does not release it either. The script lists the ``hold<number>``
instances that the stage's input database lacks. It follows each one forward
through buffers to the register, SRAM or port it feeds. Where a buffer feeds
logic, the endpoint is taken from the worst hold path at FF through that
logic pin. The script then removes the stage's buffers with
``remove_buffers``, estimates placement parasitics again and times every
served endpoint, and every scan link as well, at FF and over all three
corners. The global-route stage is timed on the placement estimate after
removal, not on its global routes.

.. code-block:: text

   HOLD_BUILD=/var/cache/rfc-c/rfc HOLD_STAGE=func HOLD_OUT=/var/cache/holddiag/c7e334e/func \
     openroad -no_init -no_splash -exit -threads 4 scripts/hold_diagnosis.tcl
   (the same with HOLD_STAGE=shift and HOLD_STAGE=route)
   python3 scripts/hold_diagnosis.py /var/cache/holddiag/c7e334e/{func,shift,route} \
     > /var/cache/holddiag/c7e334e/summary.txt

Each stage folder under ``/var/cache/holddiag/c7e334e/`` holds
``buffers.tsv`` (buffer to endpoints), ``endpoints.tsv`` (one row an
endpoint), ``timing.txt`` and ``stage.txt``. ``summary.txt`` has all the
tables below. The three sessions ran one after another on four threads.

The removal brings each stage back to what its repair started from. The
flow's logs and this run agree for the two stages timed on the same
parasitics:

.. code-block:: text

   4_2_cts.log   FF  setup worst    292.3 tns        0.0   hold worst    -88.2 tns   -47401.0 ps
   this run      FF  setup worst    292.2 tns        0.0   hold worst    -87.7 tns   -47733.9 ps
   4_3_shift.log FF  setup worst    927.7 tns        0.0   hold worst    -40.4 tns      -82.4 ps
   this run      FF  setup worst    927.7 tns        0.0   hold worst    -40.4 tns      -82.4 ps

=====================  ===========  ======================  ======================  ======================
Stage                  Buffers      Flow, before repair     This run, buffers out   This run, as written
                                    (hold FF, ps)           (hold FF, ps)           (hold FF, ps)
=====================  ===========  ======================  ======================  ======================
``4_2_func.odb``       6,887        -88.2                   -87.7                   -1.6
``4_cts.odb``          10,301       -40.4                   -40.4                   10.8
``5_1_grt.odb``        3,301        -9.3 (global routes)    0.3 (placement)         12.3 (placement)
=====================  ===========  ======================  ======================  ======================

The flow's own counts are these:

.. code-block:: text

   4_2_cts.log    [INFO RSZ-0046] Found 3538 endpoints with hold violations.
   4_2_cts.log    [INFO RSZ-0032] Inserted 6887 hold buffers.
   4_3_shift.log  [INFO RSZ-0046] Found 11447 endpoints with hold violations.
   4_3_shift.log  [INFO RSZ-0032] Inserted 10301 hold buffers.
   5_1_grt.log    [INFO RSZ-0046] Found 3406 endpoints with hold violations.
   5_1_grt.log    [INFO RSZ-0032] Inserted 3301 hold buffers.

Buffers by endpoint class
-------------------------

A buffer counts under the class of the endpoints it feeds. Buffers on a flop
output that feeds both the next flop's ``SI`` and a functional ``D`` serve
two classes. An endpoint counts once however many buffers it has.

=============================  ==========  ===========  ===========  ======
Buffers                        Functional  Shift        Global       All
                               repair      stage        route
=============================  ==========  ===========  ===========  ======
scan link                      5,828       6,851        2,025        14,704
scan link and functional data  372         2,807        869          4,048
functional data                645         620          395          1,660
reset or removal               0           6            0            6
other                          42          17           12           71
total                          6,887       10,301       3,301        20,489
=============================  ==========  ===========  ===========  ======

=================================  ==========  ===========  ===========
Endpoints served                   Functional  Shift        Global
                                   repair      stage        route
=================================  ==========  ===========  ===========
scan link (QN to SI)               3,031       8,587        2,798
functional D from a register       311         2,589        1,211
functional D from an SRAM          138         229          0
functional D from a port           77          90           31
reset or removal                   0           3            0
``scan_in`` port to SI             16          15           11
clock gate enable                  1           1            1
=================================  ==========  ===========  ===========

Buffers that reach their endpoint through logic number 231, 767 and 668. The
"other" row also holds the one buffer that feeds both a functional ``D`` and
a clock gate's enable.

Scan links
----------

"Capture minus launch" is taken between the midway (early and late) clock
arrivals at FF of the two flops. "As the check sees it" is the late capture
arrival less the common-path credit less the early launch arrival, which is
what the hold check uses. The shared-leaf slack adds that skew back to the
slack, which is the slack the link would have if both flops hung on one leaf.

==============================================  ================  ===============  ===============
Buffered scan links                             Functional        Shift            Global route
                                                repair (5 ps)     stage (20 ps)    (25 ps)
==============================================  ================  ===============  ===============
links buffered                                  3,031             8,587            2,798
links across clock leaves                       3,031             6,184            2,205
capture minus launch, median (range), ps        7.1 (-29 to 75)   0.0 (-62 to 75)  0.0 (-67 to 49)
capture minus launch as the check sees it, ps   26.9              6.5              7.8
derate left after the common-path credit, ps    19.3              9.8              11.6
data path delay, median, ps                     30.2              31.8             43.5
slack at FF before repair, median (range), ps   -8.2 (-88 to 14)  14.5 (-2 to 51)  22.8 (0 to 56)
worst slack over SS, TT, FF, median, ps         -9.1              14.5             22.8
shared-leaf slack, median (least), ps           16.6 (13.8)       18.8 (14.4)      29.9 (15.6)
would meet hold with a shared leaf              3,031             8,587            2,798
would meet the stage margin with a shared leaf  3,031             3,740            2,188
==============================================  ================  ===============  ===============

=============================  ==========  ===========  ===========
Capture minus launch at FF     Functional  Shift        Global
                               repair      stage        route
=============================  ==========  ===========  ===========
below 0 ps                     681         3,251        1,228
0 to 20 ps                     1,827       4,814        1,498
20 to 40 ps                    326         326          63
40 to 60 ps                    157         156          9
60 to 80 ps                    40          40           0
=============================  ==========  ===========  ===========

=============================  ==========  ===========  ===========
Slack at FF before repair      Functional  Shift        Global
                               repair      stage        route
=============================  ==========  ===========  ===========
below -20 ps                   768         0            0
-20 to 0 ps                    1,613       1            0
0 to 5 ps                      568         68           1
5 to 20 ps                     82          8,443        229
20 to 25 ps                    0           54           1,873
25 ps and above                0           21           695
=============================  ==========  ===========  ===========

=============================  ==========  ===========  ===========
Slack at FF, shared leaf       Functional  Shift        Global
                               repair      stage        route
=============================  ==========  ===========  ===========
10 to 15 ps                    60          8            0
15 to 20 ps                    2,488       4,839        104
20 to 25 ps                    274         528          506
25 ps and above                209         3,212        2,188
=============================  ==========  ===========  ===========

The worst corner of the functional stage's links is FF for 2,031 and SS for
907 of them. In the shift and global-route stages FF is the worst corner for
all but 49 and 24 links.

Functional endpoints
--------------------

========================================  =================  ================  ===============
Buffered functional D endpoints           Functional         Shift             Global route
                                          repair             stage
========================================  =================  ================  ===============
endpoints                                 526                2,908             1,242
capture minus launch, median (range), ps  24.6 (-13 to 136)  0.0 (-13 to 136)  0.0 (-23 to 56)
slack at FF before repair, median, ps     0.9                16.7              24.1
worst slack over SS, TT, FF, median, ps   -2.7               16.4              24.1
data path delay, median, ps               41.1               29.8              41.0
clocked launch across clock leaves        448 of 449         1,544 of 2,818    801 of 1,211
========================================  =================  ================  ===============

The 138 SRAM endpoints of the functional stage have their capture flop
clocked 89 to 136 ps after the SRAM at FF. They meet hold at FF (least
+25.7 ps) and are worst at SS (least -55.5 ps, median -4.0 ps), so they come
from the SRAM clock lead. A clocked launch is a register or an SRAM. The 311
register-to-register endpoints of that stage have a median skew of 10.3 ps
and a median slack of -0.1 ps. In the shift stage
1,908 of the 2,589 register endpoints have a data path under 35 ps, which is
a flop output wired straight into the next flop's ``D``.

Reset paths in shift mode
-------------------------

Only three reset endpoints needed repair in shift mode, served by 6 buffers:

==================================  ==========  ==================  ==================
Endpoint                            Launch      Slack at FF (ps)    Worst slack (ps)
==================================  ==========  ==================  ==================
u_reset_sync.first_stage_reg/SETN   core_rst_n  -40.4               -75.6 (SS)
u_reset_sync.second_stage_reg/SETN  core_rst_n  -40.4               -75.6 (SS)
u_reducer.port_expect_start_reg/D   core_rst_n  9.8                 9.8 (FF)
==================================  ==========  ==================  ==================

Causes
------

Functional hold after the tree. These buffers sit on paths whose capture
flop hangs on a later clock leaf than its launch flop. Every one of the
3,031 buffered scan links crosses leaves, and with a shared leaf each of them
would meet the 5 ps margin (least 13.8 ps). The check sees the capture a
median 26.9 ps after the launch, of which 19.3 ps is the 5% derate left on
the clock paths below their common point, and only 7.1 ps is skew between
the midway arrivals. The functional ``D`` endpoints are the same picture,
plus 138 SRAM outputs that fail at SS from the SRAM clock lead and 77 input
ports.

Shift-mode hold. These buffers raise margin, not skew. 8,443 of the 8,587
buffered links already met hold after the functional repair and sat between
5 and 20 ps, and the shift stage lifted them to its own 20 ps margin. A bare
QN-to-SI link has about 30 ps of clock-to-QN and wire at FF, less about 6 ps
of hold time and 8 ps of uncertainty. So even on a shared leaf 4,847 of the
buffered links would read 10 to 20 ps, and any link whose capture is not
clocked earlier needs a buffer. The same margin takes in 2,908 functional
``D`` pins. The shift SDC holds ``scan_en`` at 1, but the SDFH model has a
``D`` hold check with no ``when`` condition beside its conditioned ones, so
``D`` stays timed although it is not captured in shift. 2,807 buffers sit on
flop outputs that feed both the next ``SI`` and a ``D``. The reset paths that
the stage exists for account for 6 of its 10,301 buffers.

Hold on global routes. These buffers are a second rise in margin, from 20 to
25 ps, made on global-route parasitics. On the placement estimate, 1,873 of
the 2,798 buffered links read between 20 and 25 ps before this repair and
695 read 25 ps or more, which only the global-route parasitics brought
under the margin. 610 of the buffered links would fall short of 25 ps even
on a shared leaf, while the other 2,188 would meet it there.

Not checked
-----------

The global-route stage was timed on the placement estimate only, so its
"before repair" slacks are not the ones its repair saw (worst -9.3 ps at FF
on the global routes, +0.3 ps on the estimate). Buffers that reach their
endpoint through logic are counted with the worst hold path through that
pin alone. An endpoint with several buffers counts every one of them, also
where a buffer shared with another endpoint is what the endpoint needed. The
databases after global route (``5_route``, ``5_3_eco``, ``6_final``) were not
read, so it was not checked how many of the 20,489 buffers reach the final
netlist. The clock leaves' own arrival spread was not measured, only the
arrival difference of the register pairs on each path (at most 135.8 ps,
SRAM to register). Whether any of these buffers could be saved by a flow
change was not tried. The same runs on the earlier flow revision in
``/var/cache/rfc-build/rfc`` gave the same counts within 17 buffers a stage.
