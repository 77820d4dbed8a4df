Sign-off trial 1: the exploratory routed layout
================================================

Run: ``signoff run`` (signoff 1.6d) with every layout, decks, timing and logic
check and ``gatesim``, in a scratch configuration equal to ``signoff/rfc.toml``
but for its three ``[files]`` paths, which named the exploratory build of
runs/runs.csv (``route-1-explore``, ``final-1-explore``): netlist of c3c43eb,
flow of a1ac252 with the base clock tree (no trim of early branches), no ECO.
The GDS was streamed from that build's ``6_final.def`` with ``make gds``.
The function checks (bench, coverage, mutants) were left out, since their
inputs are the RTL and bench of this commit and pass in CI. The run took
9.5 minutes. It is not a sign-off figure: the layout is not the committed
flow's, and the verdict was SIGNOFF FAIL.

Passed (17): placement, macros, grid, routing (0 router violations),
parasitics, corners, clocks, sdc, constrained, exceptions, equiv, rtl
(143 of 32,270 compare points by 20,000 random cycles, not by proof), lvs
(metal and vias traced to the cells' pins; the kit has no device deck),
drc (0 violations on 68 of 338 windows; 43,084 markers in 15 rules that the
tool does not judge), power, ir, gatesim (24 of 24). Not applicable: antenna
(the kit has no antenna rules).

Failed (4):

- **slack** (both modes, three corners)::

    setup/func/SS    -46.8 ps  u_boxsum.phase_count[0]_reg/QN to u_boxsum.u_column.entering[146]_reg/D; 71 endpoints, -574 ps in all
    hold/func/FF      -8.6 ps  u_compositor.g_entry[9].entry[0]_reg/QN to ...g_entry[15].entry[0]_reg/SI; 61 endpoints
    hold/func/TT      -0.4 ps  same path
    removal/shift/SS -100.3 ps  core_rst_n to u_reset_sync.second_stage_reg/SETN (TT -76.2, FF -61.3)
    hold/shift/FF    -14.9 ps  core_rst_n to u_reducer.port_expect_start_reg/D; 62 endpoints

  The flow repairs only in its functional SDC, where core_rst_n is cut for
  hold, so the shift mode's reset paths never got hold or removal repair.
- **electrical**: 39 pins over the 320 ps slew limit at SS, 61 at FF; the
  worst twelve (517 ps) are the loads of one TIELOx1 cell (net _060552_ of
  the final netlist), which drives twelve output buffers and the reset
  synchronizer's D: the flow does not yet give each tie load its own tie
  cell (repair_tie_fanout). 56 ports meet logic with no buffer between
  (core_rst_n, guide_data[12] and others): the flow has no port-buffering
  step.
- **structure**: 12 constant outputs (the reserved bits of hrdata) and 21
  unread inputs (compose_data[31:24], guide_data[30:26], htrans[0],
  hprot[3:0], hburst[2:0]) are not yet listed under [[allow]].
- **crossings**: scan_out[15], whose chain holds fabric_clk flops, had a
  core_clk budget, so u_registers.write_lanes[2]_reg to scan_out[15] was an
  unlisted crossing. Fixed in both SDCs (chain 15's ports take the fabric_clk
  budget); not re-run on a layout.

Figures (report.json of the run)::

    die 254.99 x 129.60 um (33,046 um2), core 250.67 x 125.28 um (31,404 um2)
    cell area 10,604 um2, macro area 8,075.8 um2, utilization 59.9 %, 76,278 placed cells
    wire 427,030 um (M2 114,210, M3 176,260, M4 70,729, M5 26,926, M6 36,690, M7 2,217, M8 and M9 0)
    power 69.0 mW on the workload (macros 47.2 mW, clock 4.1 mW, leakage 1.2 mW)
    static IR drop 0.63 % (4.4 mV), fed at the 23 M9 pin shapes of each rail
    clock latency 417 ps at SS, skew 128 ps, port skew 43 ps, clock slew 53.5 ps

The flow's own final report of that build (``final-1-explore``, +110.4 ps at
SS) had read no parasitics: ``extract_parasitics`` annotates nothing until its
SPEF is read. flow/finish.tcl now writes and reads the SPEF. The sign-off's
-46.8 ps matches the -57.1 ps measured on global routes.
