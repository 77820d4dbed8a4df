Feldkirch-RFC verification
==========================

Testbench
---------

The testbench ``rfc_tb`` plays the ISP's line buffer on the three streams and
the fabric on the AHB-Lite port, and compares every result word with the
bit-true model. It is written from the block specification and the interface
specification alone and sees the block only at its ports. Verilator builds it
(``--binary --timing``, timescale 1ns/1ps) with the RTL, and each run is
selected by ``+test=NAME`` with an optional ``+seed=N``. ``core_clk`` takes its
period from ``+period_ns`` (1.0 ns by default) and ``fabric_clk`` runs at 2.5 ns.
The two clocks start at unrelated offsets (0.37 ns and 1.13 ns). ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

Stimulus and expected results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/gen_cases.py`` writes three files for each run into ``tests/cases``,
which the testbench reads with ``$readmemh``:

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``NAME_stripes.hex``        stripe count, ``REG_MIN``, then eight words for each stripe:
                            width, height, regularization as written, blur, first guide
                            word, first result word, words to drop before the stripe, and
                            flags (a gap in cycles, wait for the previous results, hold
                            the start word with ENABLE clear)
``NAME_guide.hex``          guide words in raster order, stripe after stripe
``NAME_result.hex``         expected result words in quad order, from ``process_stripe``
==========================  ==============================================================

The scenes are synthetic. A portrait scene has a head and shoulders with a
soft edge over a textured background of contrasting color (stripes, blotches
and noise), and its trimap marks an unknown band along the edge, with both
codes 1 and 3. There are also two-color edges, gradients with noise, uniform
noise and a flat foreground. For the solve engine there are edges whose
contrast grows from nothing at the top row to full at the bottom (in green
alone and in gray), flat colors with sparse noise of one level, a small subject
on a large flat background, and edges whose trimap changes on the same 2x2
block as the color. The generator takes ``SOLVE_MULTIPLIERS`` from the
default of the top's parameter, because the seven-multiplier solve rounds
differently, and it checks that the model and ``rfc_pkg`` agree on
``REG_MIN``. After a change of the model or of that parameter the files are
written again with ``make cases``.

Line buffer
~~~~~~~~~~~

The guide stream sends the guide words in order. The compose stream sends the
same pixels of each stripe in quad order. Compose quad row ``y`` is released
when the guide stream reaches the first word of guide row
``min(2y + 11, height - 1)`` of the same stripe, less ``+lead`` guide words.
With a lead of 0 this is the bound of the interface specification (section
"Compose timing"), met up to the one or two cycles that a guide word waits at
the port. The guide stream never waits for compose.

On request the streams leave random gaps, withdraw an offered word before it
moves (which the interface allows), and ``result_ready`` drops at random and
now and then for 40 to 300 cycles.

Settings are written in the middle of the stripe before the one that needs
them, each write followed at once by a read of the same register. A single
write is left to the block, which must hold the next start-of-stripe word
until the update is taken. Where two or more registers change, the first write
starts a transfer that the core takes at the end of the running stripe, and
the later writes follow in a second transfer. The testbench then checks that
STATUS reads BUSY and PENDING, and holds the next stripe until PENDING reads 0
and 40 fabric cycles more. Otherwise the next stripe could start between the
two transfers with half of its settings.

Checks
~~~~~~

============================================  ==============================================
Check                                         Rule
============================================  ==============================================
Result words                                  equal to the model's, in order
Result held                                   ``result_valid`` and ``result_data`` stay
                                              until the word moves
Composition latency                           at most 12 cycles from the compose word's
                                              edge to its result's edge, for words during
                                              which ``result_ready`` stayed high
Guide rate                                    no guide words on consecutive edges
Core reset                                    ``guide_ready``, ``compose_ready`` and
                                              ``result_valid`` low from the second edge
                                              with the reset low to the third edge after
                                              release (two-flop synchronizer)
AHB-Lite                                      every read compared with its expected value;
                                              ``hreadyout`` high and ``hresp`` OKAY at
                                              every edge after the first fabric reset
Sustained rate                                in the workload, at most 2.0 cycles for each
                                              result word and for each guide word, from the
                                              first word of the second stripe to the first
                                              word of the last
End of run                                    no extra result word, STATUS reads 0
Watchdog                                      no transfer on any stream for 40,000 cycles,
                                              or a run longer than 100 us plus 40 ns for
                                              each guide word, ends the run with a failure
============================================  ==============================================

A run prints ``BENCH PASS`` as its last line only with no error. A mismatch is
reported with its stripe, word, quad row, column and pixel, the word received,
the word expected and the compose word. ``+print_limit=N`` prints more than the
first ten.

Runs
~~~~

=================================  ===========================================================  ===============================================
Run                                Stimulus                                                     Covers
=================================  ===========================================================  ===============================================
``+test=workload``                 three back-to-back 512 x 32 stripes, cut from one 64 x 512   guide rate, sustained rate of both streams at
                                   portrait at rows 0, 16 and 32, equal settings, compose at    the widest stripe (all 256 words of each
                                   the bound, no stalls                                         memory), throughput and latency figures,
                                                                                                power activity
``+test=stalls +seed=N``           three 96 x 32 stripes with gaps on guide and compose (25     every result under backpressure, late compose,
                                   and 20 percent), withdrawn words, ``result_ready`` low 20    ignored bits 30:26, stray start bits, words
                                   percent with long stalls, ignored bits and stray start       dropped before a start word
                                   bits, run with seeds 1 and 2
``+test=early``                    three 96 x 48 stripes with compose 2,400 guide words ahead   compose sent early, across stripe ends
                                   of the bound
``+test=core_reset``               core reset for 20 cycles at 60 percent of the second         core reset alone, restart of both streams,
                                   stripe; both streams restart at its first word, offered      readys low in reset, settings taken again
                                   from the cycle after release (and during the reset)
``+test=fabric_reset``             fabric reset in the middle of the first stripe; a write      fabric reset alone, streams run on, access in
                                   and a read of WIDTH in the first fabric cycle after          the first cycle after release, defaults
                                   release, then the defaults read back
``+test=registers``                reset values, limits, read-only and unmapped registers,      register map, byte lanes, write then read
                                   byte and halfword lanes, IDLE and other-slave transfers,     back to back, update pending at a start word,
                                   an address phase held by another slave's wait states; then   update after a start word, ENABLE cleared, BUSY
                                   BLUR changed in the first stripe and ENABLE cleared in the
                                   second with the third start word waiting
``+test=settings``                 six stripes, each changing one of width, height,             settings change between back-to-back stripes,
                                   regularization and blur, and one unchanged                   the old stripe keeps its blur to its end
``+test=limits``                   32 x 32, 512 x 32 and 32 x 2050 stripes, a two-color edge,   width and height limits, the row counters past
                                   a subject and noise at ``REG_MIN`` (one written as 10), a    1024 low-resolution rows, ``REG_MIN``, mean
                                   flat foreground                                              color fill with no background
``+test=drain``                    a stripe with none after it, the next one after all          drain alone, words dropped before a start
                                   results (with four words to drop), one 300 cycles after      word, next stripe arriving during a drain,
                                   the previous guide, and one back to back                     overlap after a drain
``+test=odd_sizes``                34 x 34, 66 x 42 and 98 x 38 stripes (odd low-resolution     odd window counts, overlap with an odd row
                                   width and height), back to back where the settings are       count, updates that wait for such a stripe
                                   equal, with changes of size, blur and regularization         to end
``+test=solve_range``              nine stripes at regularization 64, 300, 4000 and 65535:      the solve engine's exponents (section "Solve
                                   edge ramps, sparse noise, a small subject, aligned edges,    exponents")
                                   a portrait and noise
=================================  ===========================================================  ===============================================

Each run's output names the time and the stripe that completes. All twelve
runs take about 4 s of Verilator time together on the RTL (3.7 s in the bench
check of ``signoff run signoff/rfc.toml --only bench``). The workload is the
longest run after ``+test=limits``: it simulates 110 us, where the earlier
workload of four 128 x 64 stripes simulated 69 us, and the twelve runs
together simulate 611 us instead of 570 us. The gate-level simulation of the
sign-off repeats every run on the netlist, so its simulated time grows by the
same 7 percent.

Figures
~~~~~~~

Every run prints ``FIGURE compose_latency_cycles``, the largest latency that it
checked. The workload also prints ``stream_cycles``, the cycles from the
transfer of the first result word of the second stripe to that of the first
result word of the last stripe, and ``stream_pixels``, the result words
transferred in that span (the words of the second stripe, 16,384). Their ratio
is the sustained cycles per pixel. The span holds the end of the second stripe,
where the box-sum's padding passes overlap the first rows of the third.
``stream_start_ns`` and ``stream_end_ns`` give the same window in time, for the
power analysis of the workload's activity. ``guide_cycles`` and ``guide_words``
are the same span on the guide stream, from the first guide word of the second
stripe to the first of the last.

The figures of the bench check (``signoff run signoff/rfc.toml --only bench``)
with the present workload, and with the earlier one of four 128 x 64 stripes
on the same testbench and RTL:

============================  ==================  ==================
Figure                        512 x 32, three     128 x 64, four
============================  ==================  ==================
``stream_cycles``             32,768              32,768
``stream_pixels``             16,384              16,384
cycles per pixel              2.0                 2.0
``guide_cycles``              32,768              32,768
``guide_words``               16,384              16,384
``compose_latency_cycles``    7 (7 to 8 in all    7 (7 to 8 in all
                              runs)               runs)
``stream_start_ns``           44,315.9            19,499.9
``stream_end_ns``             77,083.9            52,267.9
============================  ==================  ==================

The power figure of signoff-3 (69.2 mW at TT) was taken on the earlier
workload's window. The next sign-off takes its activity from the present one.

Solve exponents
~~~~~~~~~~~~~~~

The shared exponents of the solve engine select shifts and leading-one
detectors that only some windows reach, so the model lists which
values the runs reach (``python3 tests/gen_cases.py --exponents`` prints
them). Over the 62,356 windows of all runs:

========  ==========  ================================  ===============================
Value     Reached     Lowest in                         Highest in
========  ==========  ================================  ===============================
``s1``    2 to 13     flat colors at ``REG_MIN``        aligned gray edge at 65535
``s2``    6 to 17     green edge ramp at ``REG_MIN``    flat or noisy windows
``s3``    0 to 6      flat matte                        full color step on the trimap
                                                        step
``s4``    0 to 18     flat matte                        noise (``+test=stalls``,
                                                        ``+test=limits``)
``k``     24 to 34    edges at ``REG_MIN``              flat windows
``h``     -48 to -22  aligned gray edge at 65535        green edge ramp at ``REG_MIN``
========  ==========  ================================  ===============================

Every value inside each range is reached, except ``h`` from -47 to -45. The
lowest ``s2`` needs a strong edge in one channel at ``REG_MIN``. The case puts it in
green because with an edge in red alone the only large cofactors are
``A11`` and ``A22``, which meet zero cross terms and never reach ``D``, so a
wrong ``s2`` would leave the result unchanged. The largest ``|A_i|`` of all
runs is 1,716, and no window has ``D <= 0``.

Mutation check
~~~~~~~~~~~~~~

The sign-off's mutation check (30 mutants over all modules, 20 in control
logic) runs the testbench alone, and catches 27 of 30 and 18 of 20 with these
runs (``signoff run signoff/rfc.toml --only bench,coverage,mutants`` with the
workload of three 512 x 32 stripes, the same counts as with the earlier one).
Two more control mutants are proved equivalent. The mutant that lets the solve
engine's ``coefficients_valid`` last a whole slot is caught by
``+test=odd_sizes``. The top's count of windows in the solve engine then loses
7 for each window, which cancels only over a multiple of 8 windows. After the
two 34 x 34 stripes (578 windows) the count is not zero, so the stripe never
ends, the size update is never taken and the watchdog stops the run. The
mutant that reads 0 for ``s2 = 6`` is caught by the green edge ramp of
``+test=solve_range``, and the one that never lets the box-sum overlap two
stripes by the sustained rate check of the workload (43,008 cycles for 16,384
result words, 2.625 a word, where the earlier workload gave 37,888). The
reducer's ``pair_x[6]`` held at 0 needs a stripe wider than 128 pixels, and the
check now names the workload as the run that catches it, where it named
``+test=limits`` before.

Five mutants survive, and no test at the ports can catch them. Three of them
change a unit's own behaviour, and a unit bench catches each (section "Unit
benches"). ``tests/unit/mutants.sh`` writes each mutant into a copy of its RTL
file under ``build/unit/mutants`` and runs the bench on that copy through
``UNIT_RTL``. The same bench passes on the RTL as written.

* The saturation window of the coefficient scaling for bit 20 of the
  product (``right_shift <= 5`` read as ``<= 7``) changes a result only for a
  right shift of 6 or 7 and ``|A_g| >= 2^13``. With ``eps >= REG_MIN = 64``,
  ``|a| <= sqrt(var(p) / (4 eps)) <= 0.25`` matte units per color unit,
  because ``var(p) <= 16``, so ``|A_i| <= 4096`` up to the few steps of error
  of the fixed-point solve. No window of the runs has a right shift below 22.
  The solve bench drives ``rfc_solve_scale`` directly with 3,216 operand
  sets, most of them at shifts 6 and 7 with ``|A|`` from 2^13 up to and past
  the limits, and compares each result with step 6 of the specification. On
  the mutant (``scale_window_bit20``) 401 of them fail, for example
  ``value[35:15] 000020 shifted 4000 right_shift 6: result 7fff, expected
  4000``. The random windows of the same bench also see it (2 windows at five
  multipliers and 1 at six).
* The fallback for ``D <= 0``. Before normalization the matrix is
  ``6561 Sigma + E I`` with ``Sigma`` positive semidefinite, so its smallest
  eigenvalue is at least ``E``. At ``REG_MIN`` the largest entry is below
  ``6561 * 65025 + E``, so ``s1 = 12`` at most and the truncated ``c`` keeps
  a smallest eigenvalue of at least ``E / 2^12 - 3 = 99``. Truncating the
  cofactors by ``s2 > 0`` then lowers ``D`` from ``det(c) / 2^s2 >= 99 * 2^16``
  by less than ``|c00| + |c01| + |c02| < 3 * 2^17``, so ``D`` stays positive
  (with ``s2 = 0``, ``D`` is ``det(c)`` itself).
  A larger regularization only widens the margin. (``D = 0`` would need no
  flag, as it gives ``A_i = 0`` on its own.)
  The solve bench sends eight windows with ``D <= 0`` through the engine at
  five, six and seven multipliers and expects ``A_i = 0`` and the mean matte
  of step 8. Three are two-color windows at ``E = 0``, where truncation takes
  ``D`` below 0, one is flat with ``D = 0``, and four have indefinite
  covariances that no window of pixels has. Only the last four show the
  mutant (``fallback_stuck``), which fails 4 of the 8 at every multiplier
  count. A window of pixels reaches ``D <= 0`` only through truncation at
  small ``E``, and its numerators are then near 0 as well, so the engine
  gives about the same result with or without the fallback. The random
  windows of the bench, which include indefinite sums, fail 616, 615 and 385
  times at five, six and seven multipliers.
* The first stage of the core reset synchronizer without its reset. The core
  reset then ends one edge earlier after the release, and after a short pulse
  it lasts one edge instead of two. Every register with a reset is reset on
  the first edge either way, so the core runs exactly as before, one cycle
  earlier. Every ready and ``result_valid`` stays low until the core has
  asked for and taken the settings through both synchronizers, which takes
  several fabric cycles, and the interface ties no port event to a fixed
  cycle after release. The testbench checks the outputs low up to the third
  edge after release, which both versions meet.
  The top bench (``tb_infrastructure``) releases the reset at random points
  and expects ``rst`` high after the first edge and low after the second, and
  sends 20 pulses that contain no clock edge, which must last two edges. On
  the mutant (``reset_first_stage``) 40 of its 7,492 checks fail, every
  release (``reset released on the second edge, seen on edge 1``) and every
  pulse at its first edge (``short pulse: still asserted after the first
  edge``). The release check was in the bench before, and the pulses are new.
* The box-sum's ``tail_closes`` loaded at every column of a pass but the last,
  instead of at the last. The value that it loads depends only on the pass
  kind and ``closing``, which change only at the end of a pass, and in the
  four tail slots it loads its own value again. Because every pass has at
  least 16 columns, the register holds the same value as before whenever it
  is read, in the tail slots of the next pass. The mutant is equivalent, but
  the proof does not finish on the whole design. The box-sum unit bench
  passes on it too (``tests/unit/run.sh boxsum`` with the mutant in
  ``UNIT_RTL``).
* The box-sum's ``front_work_next`` held at 1 outside a launch, so that the
  early column-sum controls are decoded as if every slot carried a column.
  The difference is in slots whose column does no work (flush, tail and
  idle slots), where the controls now add the terms in phase 2 and subtract
  them in phase 3. The terms register loads only when a column works, so it
  holds the same value in both phases, and two's complement arithmetic gives
  the column sums back exactly after phase 3. The sums are written to memory
  only at the end of a working slot, and reloaded from memory at the end of
  every slot, so no port sees the change. This reasoning is not a proof run
  by a tool. The box-sum unit bench passes on it too, run in the same way,
  because it sees the same window sums.

Not simulated
~~~~~~~~~~~~~

* The tallest stripe at the widest width (512 x 4094) is 2.1 million guide
  words, about 4.2 million cycles. It would take well over the time that all
  runs together are allowed, and the size of its files. Height 2050 at width 32
  reaches the same counter bits, and width 512 runs at height 32.
* Only the parameter default of ``SOLVE_MULTIPLIERS`` is simulated, because
  the testbench may not override a parameter.
* A start word that arrives between two transfers of one group of writes is
  avoided. Its outcome depends on when the second request crosses into the
  core, which the interface does not tie to a cycle.
* Scan shift and ``scan_out`` are not exercised.
* Only one clock ratio (1.0 ns and 2.5 ns) is run.

Unit benches
------------

The unit benches drive one unit, or a few, at their own ports and compare
them with the model or with the specification's arithmetic. They reach what
the testbench cannot, such as operands that no stripe produces or a reset
released at any point of a clock cycle. ``make unit`` runs all four through
``tests/unit/run.sh`` and builds them in ``build/unit``:

===========  =====================================  ==============================================
Bench        Units                                  Contents
===========  =====================================  ==============================================
``top``      ``rfc_registers``, ``rfc_settings``,   settings handshake with the core at 1 ns and at
             ``rfc_synchronizer``,                  7 ns, synchronizer latency, reset release and
             ``rfc_reset_sync``,                    short reset pulses, test mode, clock gate,
             ``rfc_clock_gate``, memory wrappers    memory wrappers
``backend``  ``rfc_normalizer``, ``rfc_upsampler``  vectors from the model, at 8- and 9-cycle slots
             (8- and 9-cycle slots),
             ``rfc_compositor``
``boxsum``   ``rfc_reducer``, ``rfc_boxsum``        every window sum and flush token against the
                                                    model, in ten cases of stripes, gaps and
                                                    stalls (``--quick``)
``solve``    ``rfc_solve`` at five, six and seven   12,984 windows for each count against the
             multipliers, ``rfc_solve_scale``       model with slot gaps and resets, eight windows
                                                    with ``D <= 0``, 3,216 scaling vectors, the
                                                    reciprocal's properties, lint
===========  =====================================  ==============================================

Every bench ends with a line ``N passed, N failed``. The run fails when a
bench exits with an error, prints no such line or passes nothing, so a missing
Verilator, a compile error or a crash fails ``make unit`` as well. The benches
run one after another, each with at most ``THREADS`` jobs. From an empty
folder, ``make unit THREADS=4`` took 2 min 24 s (top 60 s, backend 26 s,
box-sum 16 s, solve 41 s). Without ``--quick`` the box-sum bench adds a
512 x 4094 stripe and four more random cases, which take far longer, so
``make unit`` leaves them out.

``UNIT_RTL`` takes files that replace the RTL files of the same names in every
bench that compiles them, and ``UNIT_BENCHES`` picks benches. A planted fault
is run like this, with the first stage of the reset synchronizer left without
its reset:

.. code-block:: text

   $ make unit THREADS=4 UNIT_BENCHES=top \
       UNIT_RTL=build/unit/mutants/reset_first_stage/rfc_reset_sync.sv
     source .../unit/mutants/reset_first_stage/rfc_reset_sync.sv in place of rtl/rfc_reset_sync.sv
     settings: PASS
     settings_slow_core: PASS
     ERROR at 5.510 ns: reset released on the second edge, seen on edge 1
     ...
     infrastructure: FAIL (exit 0, see .../unit/unit_top/infrastructure.log)
   top: FAIL (exit 1, 2 passed, 1 failed, 42 s, see .../unit/top.log)
   UNIT FAIL (1 of 1 benches)

``tests/unit/mutants.sh`` does this for the three survivors of the mutation
check that a unit can show (section "Mutation check").
