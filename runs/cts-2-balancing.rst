Clock tree 2: balancing the gated branches
==========================================

Almost every register of the block sits behind one of the 44 clock gates
(``ICGx1`` through ``rfc_clock_gate``), and about a thousand are clocked
straight from ``core_clk``. With the settings of the first clock-tree record,
the registers' arrivals on the netlist of commit c3c43eb spread by 131 ps at
SS and 74 ps at FF (``scripts/clock_report.tcl`` on ``4_cts.odb``), and on the
global routes setup ended at -57 ps after repair. All trials below start from
the same stitched database (``3_4_scan.odb`` of that netlist) with the flow's
settings, and are judged first after the tree and then on the global routes.

Diagnosis
---------

The tree builder treats the gates' clock pins as sinks of a tree of their own,
beside the tree of the ungated registers, builds a tree below each gate, and
then balances the two by their average arrivals:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 44 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1006 sinks.
   [INFO CTS-0010]  Clock net "u_boxsum.u_window.column_clk" has 2806 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 52 delay buffers

In this version of the tool the balancing buffers stand above the gates, not
below them, but they are shared. Seven of them in a row feed every gate in the
east half, and one leaf buffer serves up to four gates (clusters of four within
168 um). The registers were grouped by the gate above them, and each group's
mean arrival at SS was taken on the tree database, with placement parasitics:

==================================  =========  ===========  =============
Branch                              Registers  Mean (ps)    Range (ps)
==================================  =========  ===========  =============
box-sum column gate                 2,806      455.5        445 to 468
box-sum slot gate                   530        456.8        415 to 474
compositor pipeline gate            426        457.6        451 to 467
ungated registers                   1,006      485.1        473 to 516
upsampler chain gate                144        503.2        500 to 508
settings scale gate                 29         513.9        514
==================================  =========  ===========  =============

The big box-sum branches come 30 ps before the ungated registers, and the
smallest branches up to 29 ps after them. Inside the branches, five
registers hang one buffer above the leaves of their branch and are clocked 30
to 45 ps before the rest of it. One of them (``u_boxsum.u_column.entering[268]_reg``, 399 ps
on ``4_cts.odb``) is the earliest register of the block.

The tree builder also moves every clock gate towards its registers before it
builds the tree, by up to 100 um (``u_sums_gate``), and no message says so.
Placing the gates at their registers' centroid beforehand therefore changes
nothing. On this netlist no enable check of a gate fails after the tree: the
worst is ``u_last_gate`` with 49 ps at SS, before any repair.

Fix
---

After ``clock_tree_synthesis``, ``flow/cts.tcl`` now does two things:

* Every gate whose registers arrive more than ``CTS_TRIM_EARLY`` (6 ps) before
  the ungated registers' mean at SS gets a ``BUFx4`` ahead of its clock pin,
  and this is repeated until none is early. Twelve gates got one buffer
  each. Because the delay is added above the gate, the gate's own clock moves
  with its registers (the column gate's clock moves from 265 to 294 ps), and
  the worst enable check after the tree goes from 49 to 59 ps.
* A register that hangs above the leaves of its branch is moved to the
  nearest leaf buffer of that branch (5 registers, 6 to 16 um away).

.. code-block:: text

   [INFO FLW-0073] 12 buffers ahead of early clock gates
   [INFO FLW-0074] 5 registers moved down to a leaf of their branch

The database that was repaired and routed below was built by trial scripts
with the same steps. ``flow/cts.tcl`` was then run on ``3_4_scan.odb`` and
gave the same 12 buffers, the same 5 moves and the same branch means (spread
50.1 ps at SS on the tree database, against 101.3 ps). The SRAM taps are built
as before, and the least lead at FF is 75.7 ps against 77.3 ps.

Results
-------

Spread is the latest minus the earliest register arrival of ``core_clk``. On
``4_cts.odb`` it comes from ``scripts/clock_report.tcl``. On ``5_1_grt.odb`` it
is each register's latest arrival with one corner loaded, on the parasitics of
a fresh global route of that database, since the report script estimates
from the placement until the block is routed in detail.

==========================  ==============  ==============  ==============  ==============
Spread (ps)                 SS, before      SS, after       FF, before      FF, after
==========================  ==============  ==============  ==============  ==============
``4_cts.odb``               131.1           89.0            73.6            51.8
``5_1_grt.odb``             153.0           101.5           98.4            65.1
==========================  ==============  ==============  ==============  ==============

Setup is at SS and hold at FF, with the three corners loaded, as the flow
reports them (``cts_timing.txt`` and ``route_timing.txt``):

================================  ==================  ==================  ==========  ==========
Step                              Setup SS before     Setup SS after      Hold FF     Hold FF
                                  (ps / TNS ns)       (ps / TNS ns)       before      after
                                                                          (ps)        (ps)
================================  ==================  ==================  ==========  ==========
after the tree                    -123.6 / -32.9      -111.9 / -26.8      -61.3       -54.4
``4_cts.odb``                     -30.4 / -0.88       -29.2 / -0.46       -2.8        -3.3
global routes, before repair      -104.5 / -31.3      -84.5 / -21.8       -29.7       -26.5
global routes, after repair       -57.1 / -4.89       -44.3 / -3.75       -10.4       -9.9
================================  ==================  ==================  ==========  ==========

On the global routes the setup repair alone reached -37.3 ps (260 failing
endpoints) against -48.8 ps (278) before, and the hold repair needed 1,359
buffers against 1,399. Both runs routed without overflow (538,402 um against
537,871 um). After repair the worst endpoints differ:

.. code-block:: text

   before  -57.1 ps  u_boxsum.u_column.entering[146]_reg   (slot gate, the earliest branch)
   after   -44.3 ps  u_normalizer.product[23]_reg

The normalizer's products already failed by 8 ps with ideal clocks after
placement, so what is left there is in the logic, not in the tree. Hold at FF
still fails by about 10 ps in both runs (-38 ps on the first netlist).

Other trials
------------

============================  ============================================================
Trial                         Result
============================  ============================================================
``-balance_levels``           the same tree as without it (101.3 ps at SS on the tree
                              database)
gates to centroid first       the same tree (101.2 ps), since the tree builder moves
                              every gate towards its registers itself
``-macro_clustering_size 1``  the tree builder crashed (signal 11 in
                              ``writeClockNetsToDb``)
early and late gates trimmed  48.3 ps at SS on the tree database, but setup after the
                              tree -117.1 ps / -32.7 ns, and -33.1 ps / -0.83 ns after
                              the setup repair
============================  ============================================================

The late trim took out 10 balancing buffers that served only late gates. It
narrows the spread a little more, but setup after the tree came out 5 ps and
6 ns of TNS worse than with the early trim alone, most likely because those
branches then capture earlier, so only the early gates are trimmed. On the
global routes, though, the east branches behind the chain of seven balancing
buffers (upsampler, normalizer and compositor entries, 538 to 546 ps at SS)
come 55 to 60 ps after the box-sum slot branch (484 ps), so the late side may
pay off there. That variant was not routed.

Not checked
-----------

The trimmed late side on global routes, useful skew (the worst endpoints are
not a matter of the tree), ``-obstruction_aware``, the spread with extracted
parasitics after detailed routing, and the shift-mode timing. The detailed
route was not started.
