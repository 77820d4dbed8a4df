Full pass 1: the committed flow from synthesis to GDS, and the whole sign-off
=============================================================================

Flow of commits b86caac to the commit that adds this record, from an empty
build folder: synthesis with the early column-sum controls, floorplan,
placement with port buffers and one tie cell a load, scan stitching, the
trimmed clock tree, functional repair, the shift-mode reset repair, global
route with resistance-aware layer assignment, detailed route, the
threshold-swap ECO on extracted wires, fill and the GDS. runs/runs.csv
lists each stage (place-4 to final-2). Then ``signoff run signoff/rfc.toml
--record`` (signoff 1.6d), every check in both modes at SS, TT and FF.

Stages (flow's own reports, build/rfc/reports)::

    placement    SS setup met after repair (-60.2 ps after global placement)
    clock tree   -147.2 ps after the tree, -20.9 ps after repair, FF hold +1.3 ps
    shift hold   worst -123.7 ps (removal, u_reset_sync.first_stage_reg/SETN) before, +14.4 ps at FF after
    global route -54.3 ps before repair, -39.8 ps after (TNS -0.56 ns), FF hold +19.4 ps, no overflow
    detailed     0 violations, 0 antenna nets after 4 iterations, 43 minutes on 8 threads, 29 GB peak
    extracted    SS setup -7.7 ps (TNS -14.9 ps), FF hold +11.2 ps
    ECO          53 cells to SLVT in two rounds: SS setup +11.9 ps, FF hold +4.3 ps

Sign-off, after the last fixes below: ``signoff run signoff/rfc.toml
--record``, SIGNOFF OPEN, 27 passed, electrical open on the pending list,
antenna (no rules in the kit), frozen, rebuilt, levels, faults and record with
nothing to judge (report.json of build/signoff/rfc)::

    setup  func SS +11.9 ps, TT +214.3 ps, FF +310.6 ps; shift SS +862.2 ps
    hold   func SS +19.2 ps, TT +13.4 ps, FF +4.3 ps; shift the same
    clocks core_clk latency 382 ps at SS, 281 ps TT, 226 ps FF; skew 86 ps; clock slew 32.9 ps
    die    254.88 x 129.60 um (33,032.4 um2), core 250.56 x 125.28 um (31,390.2 um2)
    cells  89,466 placed (fillers and taps included), cell area 11,574 um2, macros 8,075.8 um2, 63.0 %
    wire   435,805 um (M2 75,382, M3 113,529, M4 51,480, M5 28,547, M6 98,304, M7 68,562, M8 and M9 0), 823,046 vias
    power  69.3 mW on the workload (macros 47.2, clock 4.2, leakage 1.2)
    IR     0.86 % (6.0 mV) static, fed at the 23 M9 pin shapes of each rail
    DRC    0 violations on the windows run; 55,857 markers in rules that stock blocks break too
    bench  16 of 16, coverage 99.6 % lines and 98.2 % branches, mutants 27 of 30 and 18 of 20

What the first full sign-off run found, and what was done:

- ``structure`` and ``equiv``: a loop and two drivers on ``result_valid``.
  The placement's output port buffer drove a new net while the driver's net
  kept the port's name, and the netlist names a port's net after the port.
  flow/finish.tcl now gives each output port's net the port's name (two
  nets renamed). Both checks pass.
- ``routing`` and ``drc``: 16,502 minimum-area and thousands of corner
  spacing markers, and 24,557 via enclosures in the deck. The ECO had
  written its database after ``extract_parasitics``, which drops the router's
  patches. The ECO now chooses its swaps in one session and applies them in
  a second one that extracts nothing (flow/eco_apply.tcl). Both pass.
- ``lvs`` gds/wires: six, then one, short wire ends missing from the GDS.
  KLayout's DEF reader shortens a wire that ends in a segment a few
  nanometres long with no extension. scripts/def_short_tails.py rewrites
  those ends in the DEF that is streamed.
- ``electrical``: 4 pins over the 320 ps slew limit at SS (place8734/A at
  382 ps, _114240_/A1 at 374 ps). Open: signoff/pending.
- The pending rows of every other check named figures of earlier layouts
  and were removed.

The project's own checks on the final layout: ``make checks`` (size, SLVT
share 16.9 % after synthesis, reset X-check), ``make check-withdrawn`` (no
trace in 228 files, the GDS and hand-off views among them), ``make
final-check`` (floorplan, pins, macros, layers, 16 chains of 10,450 flops;
SLVT 14.8 % in the final netlist) and ``make scan-shift`` (16 chains shift
through the final netlist) pass. ``make final-clock-report`` fails: the SRAM
clock lead at FF is 35.3 to 58.9 ps against 60 ps (runs/full-pass-1-excerpts.txt).

During this pass a recursive ``make`` (``final-clock-report`` calls ``make
clock-report``, which does not inherit ``-o``) rebuilt ``4_1_tree.odb``,
``4_2_func.odb`` and ``4_cts.odb`` of the build folder from the same scripts
and was stopped in global routing; ``5_1_grt.odb`` and everything after it
come from the first chain of stages.
