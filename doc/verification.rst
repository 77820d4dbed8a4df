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

This section describes the testbench as issued with release 1.1. Its files
(``tb/``, the cases in ``tests/cases`` and the runs in ``design.json``) are kept
as they are, and the testbench of release 1.2 is a patch on them (section
"Release 1.2 testbench"). The issued testbench alone fails on the RTL of
release 1.2, since it expects ID 52464301h.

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

For release 1.2 the settings bench models VIEW (reset 0, bits 1:0 of byte
lane 0) and expects ID 52464302h, and the back-end benches give every
upsampler stripe and compositor set a view from a random generator of its own,
so the other vectors stay those of release 1.1. The compositor's results are
compared with the model and, apart from it, with the blend of section
"Compositor" and the table of "Output views" of the block specification, and
the bench passes only if all four views were checked. The settings bench
checks the mended handshake:

* the request never rises in a cycle in which a settings write completes, and
  each group of back-to-back writes gives exactly one transfer and one take;
* no transfer starts before the eighth fabric edge after a fabric reset's
  release, and a sweep of one-cycle fabric resets over the life of a request
  (1 to 10 fabric cycles, 14 clock phases, with and without writes after the
  release) ends with the core holding a whole set;
* the held set never changes between the edge of a take and the copy one core
  cycle later, which is the property that the quiet cycles after a fabric
  reset protect;
* ``settings_valid`` is low in the cycle in which a copy loads.

The compositor bench asserts the core reset between two edges while
``compose_ready`` is high, and the ready must fall at once. Each of these
checks was seen failing on a copy of the RTL with its mend taken out (the
raise without its write term, the quiet counter starting at 0 or 2,
``settings_valid`` without the load term, ``compose_ready`` without the reset
gate) and on copies with the view forcing or the upsampler's view broken. A
copy that takes the held view from ``view_next`` instead of ``view`` passes,
and it is equivalent, because no transfer starts in a cycle in which a write
completes.

The quiet cycles after a fabric reset assume that ``fabric_clk`` is not
faster than ``core_clk``. The settings bench also runs the core at 7 ns
against the 2.5 ns fabric clock, outside that range, and passes there, with
the held set changing at least 5.4 ns after a copy. Run by hand with the core
at 8 ns, it fails (five errors, the held set changing 3.6 ns before a copy),
so the mend holds up to a core period of about three fabric periods. That run
is not part of ``make unit``.

Formal proof
------------

The mutation check's survivor 110 holds ``committed`` at 1 in the reducer's
``start_take``, and the testbench cannot tell it from the RTL. A proof with
SymbiYosys shows that it is equivalent. In every state reached after a reset,
a start word at the head of the skid buffer of an idle reducer (``!active``,
``head_valid``, ``!took`` and ``head[26]``) comes with ``committed`` high. The
term is therefore 1 whenever the rest of ``start_take`` is, and the mutant
gives the same outputs as the RTL for every input sequence.

The checker ``tests/formal/rfc_reducer_props.sv`` is bound into
``rfc_reducer``, which is the top of the proof. Every input is free, except
that ``rst`` is high in the first cycle and the stripe size (``width_low`` and
``height_low``) does not change between two cycles with ``stripe_active``
high. The top level guarantees the second, because ``rfc_settings`` loads a
new copy only between two cycles in which no stripe is active or committed.
The mutant is not equivalent without it. A bounded check of the RTL against
the mutant with the size free finds a 1 x 1 stripe whose height reads 1,025
in the cycle in which the port accepts its last word. The port then goes on
counting while the reducer ends the stripe, and the next word with bit 31 set
is accepted as a pixel. At the head of the idle reducer it waits forever in
the RTL, while the mutant starts a stripe with it.

The invariants relate the port's count to the reducer's. The port's position
(``port_expect_start``, ``port_x`` and ``port_y``) must equal the reducer's
(``!active``, ``{pair_x, second}`` and ``{row_low, odd_row}``) advanced over
the words in the skid buffer by the port's own rule, and ``committed`` must be
high exactly when one of those words is a start word. Together with two
invariants of the buffer (a spare word only behind a head word, and ``ready``
only with the spare entry empty) they are inductive at depth 1.

=======  ===========================  ==========================================
Task     Mode                         Result
=======  ===========================  ==========================================
prove    k-induction, depth 8         all six assertions proved, in about 1 s
cover    cover, depth 36              a stripe start (cycle 4), a stripe end
                                      (cycle 10) and a stripe end with the next
                                      stripe committed (cycle 31), in about 25 s
=======  ===========================  ==========================================

``make formal`` runs both tasks through ``tests/formal/run.sh``, which prints
``FORMAL PASS`` only when sby reports PASS for both, so an unknown result or a
time-out fails. ``FORMAL_RTL=FILE`` proves a copy in place of
``rtl/rfc_reducer.sv``. ``tests/checks/formal_test.sh`` plants a copy in which
``committed`` is never set, and the base case then fails in cycle 3 on the
start-word assertion and on the ``committed`` invariant.

Release 1.2 testbench
---------------------

Release 1.2 adds the VIEW register at 0x01C (interface specification,
sections "Register map", "Result views" and "Settings updates"). Its testbench
is release 1.1's with a patch, ``tb/rfc_tb.patch``, so the issued files stay
as they are. The patch changes ``tb/rfc_tb.sv``, ``tests/gen_cases.py`` and
the run list of ``design.json``, and it adds the files of eight new cases.
``make bench-sources`` copies the bench, model and cases to
``build/bench/src``, applies the patch there, and writes
``build/bench/design.json``, which names the copied bench with the RTL of
``rtl/``. ``signoff/rfc.toml`` reads that file, so its bench, coverage and
mutation checks run the patched testbench. ``make ci`` runs them.

The sign-off allows at most twelve runs, so the patch adds none. Instead, ten
runs go on to a second case once their release 1.1 case has ended: six view
cases and the four cases of the settings handshake and the core reset
(section "Settings handshake and reset cases"). The release 1.1 cases are read unchanged and run at VIEW 0, so they
still expect release 1.1's words. The new scenes are drawn after every earlier
draw of the generator, which leaves the earlier cases as they were.

Options and files
~~~~~~~~~~~~~~~~~

Two plusargs are new:

==================  ================  =====================================================
Plusarg             Default           Effect
==================  ================  =====================================================
``+cases=FOLDER``   ``tests/cases/``  folder of the case files of both cases, with a
                                      trailing slash
``+then=NAME``      none              a second case, run once the first has passed its
                                      end-of-run checks
==================  ================  =====================================================

The second case starts from the idle block with the registers as the first
case left them. It keeps the stream options of the run (gaps, withdrawn
words, result stalls and lead), and its stripe and word counts start again.
The end-of-run checks (no extra result word, STATUS reads 0) are made at the
end of each case, and the watchdog's limit of 100 us plus 40 ns for each guide
word is counted again from the start of the second case. The workload figures
and the sustained rate check come from the first case only. The last line
before the verdict gives the result words checked over both cases.

Word 7 of a stripe record, which held the flags and the gap, now also carries
the stripe's view and how it is written:

=======  =================  ==========================================================
Bits     Field              Meaning
=======  =================  ==========================================================
31       ``WAIT_RESULTS``   wait for the previous results (release 1.1)
30       ``HOLD_DISABLED``  hold the start word with ENABLE clear (release 1.1)
29       ``HOLD_RESULTS``   hold ``result_ready`` low at the end of the previous
                            stripe, as described below
28       ``KEEP_SETTINGS``  write no register for the stripe, which then runs on the
                            copy that the core holds
27:26    view event         how VIEW is written for the stripe (next table)
25:24    view               the stripe's VIEW value
23:0     gap                gap in cycles (release 1.1), or for view event 1 the
                            delay of the start word in core cycles
=======  =================  ==========================================================

=====  ==========================  ===================================================
Event  Name                        VIEW write
=====  ==========================  ===================================================
0      ``VIEW_WITH_SETTINGS``      with the other settings in the middle of the
                                   stripe before, when the register holds another
                                   value
1      ``VIEW_AT_START_WORD``      in the cycles of the start word. Once the guide
                                   stream has sent every word ahead of the stripe,
                                   the write begins, and the start word is let out
                                   ``gap`` core cycles after the fabric edge of the
                                   write's address phase.
2      ``VIEW_BEFORE_CORE_RESET``  while the stripe runs, followed by a core reset
                                   in the same stripe
3      ``VIEW_REWRITTEN``          twice, with the value that the register holds
=====  ==========================  ===================================================

With ``HOLD_RESULTS`` the testbench holds ``result_ready`` low from 48 words
before the end of the previous stripe until the guide stream has stopped
inside the new stripe (no guide word for 100 cycles), for at most 20,000
cycles. The set FIFO then holds the last sets of one stripe and the first sets
of the next. The run fails if the guide did not stop inside the new stripe.
From 8 words before the boundary, ``result_ready`` then toggles every cycle for
40 cycles.

The generator writes one more file for a case that has a stripe with an
alternate view:

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``NAME_alternate.hex``      expected result words in quad order, each stripe in the view
                            that was set before it, from ``process_stripe`` with that
                            ``view``. A stripe without an alternate view has the words of
                            ``NAME_result.hex``.
==========================  ==============================================================

Only ``view_start`` and ``view_core_reset`` have such a file. The testbench
reads it when a stripe after the first has view event 1 or 2. The comment of
each stripe record in ``NAME_stripes.hex`` names its view, and for a stripe
with an alternate view both (for example ``view 3 or 1``).

View cases
~~~~~~~~~~

``tests/gen_cases.py`` draws four new cases. Every stripe is a portrait, and
each case keeps its size, regularization and blur for all of its stripes:

=====================  =============================  ============================================
Case                   Stripes                        Contents
=====================  =============================  ============================================
``views``              six 96 x 48, regularization    views 0, 1, 2, 3, 3 and 0. Each change is a
                       2601, blur 170                 single VIEW write in the middle of the stripe
                                                      before, and each changed stripe carries
                                                      ``HOLD_RESULTS``. The fifth stripe writes
                                                      VIEW 3 twice while it holds 3. The generator
                                                      checks that the matte of every stripe takes
                                                      0, 255 and at least 200 values.
``view_start``         eleven 64 x 32,                view 1, then five pairs of a stripe whose
                       regularization 2601, blur 200  VIEW write meets its start word and a stripe
                                                      in the same view. The pairs are in views 3,
                                                      0, 2, 3 and 1, with the start word let out 0,
                                                      5, 6, 7 and 12 core cycles after the write.
``view_core_reset``    three 64 x 32,                 view 1. VIEW 3 is written once the second
                       regularization 1200, blur 230  stripe's results have begun and a quarter of
                                                      its guide words are in, and a core reset of
                                                      20 cycles follows at 60 percent of them. In
                                                      the first fabric cycle after release, VIEW 3
                                                      is written again and VIEW and ID are read.
                                                      The third stripe is in view 3.
``view_fabric_reset``  three 64 x 32,                 view 3. A fabric reset of six fabric cycles
                       regularization 1200, blur 200  comes in the middle of the first stripe, and
                                                      VIEW (0) and ID are read in the first fabric
                                                      cycle after release. The second stripe has
                                                      ``KEEP_SETTINGS`` and runs in view 3. The
                                                      third stripe is in view 0 after writes of
                                                      WIDTH, HEIGHT, REGULARIZATION and BLUR alone.
=====================  =============================  ============================================

Checks
~~~~~~

The checks of release 1.1 apply to both cases of a run. The result check
changes as follows:

* Every result word is compared with the model's word in its stripe's view,
  and a mismatch names that view.
* A stripe whose VIEW write met its start word is accepted in its own view or
  in the view before, but every word of it must be in the same one. The first
  word that differs between the two views decides, and every later word is
  compared with that view. A stripe whose words are equal in both views fails
  the run, because it could not tell them apart. The run prints the view that
  each such stripe took.
* In ``view_core_reset`` the words of the second stripe before the core reset
  are expected in view 1 and the words of the restarted stripe in view 3.

The register shadow has VIEW at offset 0x01C with reset value 0, bits 1:0 and
byte lane 0 alone. Every read is compared with it, and ID is expected as
52464302h. The unmapped offset that ``+test=registers`` writes and reads moves
from 0x01C to 0x020. Where a stripe's settings take two or more writes, STATUS
must read BUSY and PENDING right after them, as in release 1.1, and this now
includes VIEW written twice with its own value.

Drain bound
~~~~~~~~~~~

A settings update that is pending when a start word arrives makes the previous
stripe drain alone, and the block specification bounds the start word's wait
(section "Passes") at the rated clock periods. The testbench runs those
periods only (1.0 ns and 2.5 ns), so no slower ``fabric_clk`` is checked. The
testbench measures that wait at every stripe boundary where the start word
waited for such a drain. It counts a boundary when all of the following hold:

* the start word was offered before the last result word of the stripe before,
* it was held at the port at an edge where the guide rate allowed a word,
* a write to CONTROL, WIDTH, HEIGHT, REGULARIZATION, BLUR or VIEW was seen on
  the bus after the previous start word moved, or up to 16 core cycles before
  it (a write that close can reach the core too late for that stripe).

The wait runs from the edge of the stripe's last guide word to the edge of the
next start word. It is printed in core cycles and in passes of ``W`` slots of
8 cycles plus the cycles left over, with the width of the stripe that drains.
The bound is checked as an error only where compose was in time. The testbench
takes that to mean that from the first word of the stripe's last guide row to
the start word every compose word of that stripe was offered as soon as the
line buffer released it, ``result_ready`` stayed high and ENABLE stayed set. The other boundaries are
printed as measured but not checked, with the reason. Every run ends with the
largest checked wait and its width. Boundaries without a drain print nothing.

The figures at commit 44c43d5 (``signoff run signoff/rfc.toml --only
lock,design,bench``), all waits in core cycles:

==================================  ==========  ==============================  =====  =======================
Run and case                        Width       Waits (stripe)                  Bound  Checked
==================================  ==========  ==============================  =====  =======================
``settings``                        64, 80      1523 (1), 1875 (2), 1872 (3),   1528,  yes
                                                1874 (4)                        1880
``views`` after ``settings``        96          2225, 2245, 2243, 2220          2232   no, results held
``limits``                          32          814 (1)                         824    yes
``odd_sizes``                       66          1561 (4)                        1572   yes
``group_fabric_reset``              32          810 (2)                         824    yes
``registers``                       64          1516 (1)                        1528   yes
``registers``, ENABLE clear         64          1861 (2)                        1528   no, ENABLE clear
``solve_range``                     64          1523, 1522, 1523, 1521          1528   yes
``view_start`` after ``drain``      64          1518, 1517, 1523, 1522, 1521    1528   yes
``views`` after ``stalls``, seed 1  96          3102, 2897, 2856, 2598          2232   no, compose and results
``view_start`` after ``stalls``,    64          1624, 2079, 1924, 1736, 1610    1528   no, compose and results
seed 2
==================================  ==========  ==============================  =====  =======================

All 17 checked waits are within the bound, the closest by 5 cycles (1523 at
width 64 and 1875 at width 80). ``workload``, ``early``, ``core_reset``,
``fabric_reset``, ``drain`` and the cases after them have no start word that
waited for a drain.

Runs
~~~~

Every run with ``+then`` also carries
``+cases=build/bench/src/tests/cases/``, which the table leaves out.

================================================  ==============================================================
Run                                               What it checks
================================================  ==============================================================
``+test=workload``                                as in release 1.1, at VIEW 0
``+test=stalls +seed=1 +then=views``              each view against the model with gaps, withdrawn words and
                                                  result stalls, a VIEW change between back-to-back stripes with
                                                  sets of both in the FIFO, VIEW written with its own value
``+test=stalls +seed=2 +then=view_start``         a VIEW write meeting a start word, under the same stalls
``+test=early +then=start_enable``                CONTROL 0 meeting a start word (section "Settings handshake
                                                  and reset cases")
``+test=core_reset +then=view_core_reset``        a VIEW write pending at a core reset, the restart in the
                                                  written view, an access in the first fabric cycle after
                                                  release (with the core reset run's compose lead)
``+test=fabric_reset +then=view_fabric_reset``    VIEW reads 0 at once after a fabric reset, the core keeps its
                                                  view, the next transfer carries VIEW 0
``+test=registers +then=start_group``             release 1.1's checks, then VIEW: values 0 to 3 and wider
                                                  values, byte and halfword lanes, write then read back to back,
                                                  a read of another register after a VIEW write and of VIEW
                                                  after other writes, no write from IDLE or other-slave
                                                  transfers, a write after an address phase held by another
                                                  slave's wait states, ID 52464302h, offset 0x020 unmapped;
                                                  then writes meeting start words
``+test=settings +then=views``                    the ``views`` case without stalls
``+test=limits``                                  as in release 1.1
``+test=drain +then=view_start``                  the ``view_start`` case without stalls
``+test=odd_sizes +then=group_fabric_reset``      a fabric reset inside a group of writes
``+test=solve_range +then=ready_reset``           the readies at six core resets
================================================  ==============================================================

The rules of the interface specification for VIEW are covered as follows:

=============================================  ==================================================
Rule                                           Covered by
=============================================  ==================================================
Each view's result words (section "Result      ``views``, twice: all four views over portraits
views")                                        whose matte spans 0 to 255, every word against
                                               the model
VIEW changed between back-to-back stripes      ``views``: a single write in the middle of the
in mid-traffic (VIEW written while a stripe    stripe before, results held until the set FIFO
runs, and before a start word is accepted),    holds sets of both stripes, every result word of
review finding V1                              each stripe checked against its stripe's view
VIEW written with the value it holds           ``views``, fifth stripe: STATUS reads BUSY and
                                               PENDING after the second write
VIEW write meeting a start word                ``view_start``, twice: either view, one for the
                                               whole stripe, then the next stripe in the new view
VIEW write pending at a core reset             ``view_core_reset``
Fabric reset after a VIEW write                ``view_fabric_reset``: VIEW reads 0 at once, the
                                               core keeps view 3, and a transfer started by other
                                               registers carries VIEW 0
Register map, byte lane 0, read forwarding     ``+test=registers``
The composite of release 1.1 at VIEW 0         the release 1.1 case of every run
=============================================  ==================================================

Of the findings of the release 1.2 review (design review, section "Release
1.2: output view select"), the bench covers V1, in which the last quad rows
of a stripe would take the next stripe's view, with the ``views`` case of
``+test=stalls +seed=1`` and ``+test=settings``.

Settings handshake and reset cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four directed cases check the settings handshake at the moments where a write
or a reset meets a start-of-stripe word, and the readies at the start of a core
reset. They are second cases of four runs that had none (``+then=``), since
the sign-off allows twelve runs. Their stripes are drawn after every earlier
scene of ``tests/gen_cases.py``, so every earlier case file is unchanged. Each
case drives its own stripes and writes from the idle block, and the line
buffer and the result checker are those of every other run.

A start word is let out at a chosen lag after a write's data phase ends. A
write queued at a falling ``fabric_clk`` edge completes 6.25 ns later, and the
start word is offered so that it moves at the first core edge about 2 ns after
that. The lag is quantized by the clock phases of the testbench, and the runs
print it for every such stripe (1.99 or 2.49 ns). At that lag the register
block has seen the write, but ``guide_ready`` has not yet fallen for it.

A group of back-to-back writes cut by a fabric reset may leave the core with
the whole group or with the settings from before it. The case carries the
model's words for both (``NAME_alternate.hex``), and the stripe must match one
of them in all its words. The fabric reset is applied 803 core cycles after the
last guide word of the stripe that runs during the writes, which falls between
the two takes of a group that is split over two transfers.

The core reset case asserts ``core_rst_n`` six times at different phases of the
streams (379, 150, 620 and 850 ps before a core edge) while guide words are
offered in every cycle and compose words flow. At the first ``core_clk`` edge
with the reset low, ``guide_ready`` and ``compose_ready`` must both be low, and
every one of the six edges must have been checked.

===================  ===================================  ===========================================  ===========================  ==========
Run                  Case                                 Check                                        Before the mends             rtl/
===================  ===================================  ===========================================  ===========================  ==========
``early``,           CONTROL 0, start word 1.99 ns        BUSY 500 cycles after the start word, the    BUSY 0, stripe stands still  pass
``start_enable``     later at an idle core (32x32)        stripe completes, the next start word
                                                          waits for ENABLE
``registers``,       REGULARIZATION, BLUR, VIEW alone,    each stripe against the model with the       748, 1023, 1024 and 660      pass
``start_group``      then WIDTH 34 and HEIGHT 36 back to  copy held at its start word, the write in    words differ, 32x32 stripe
                     back, start word 1.99 to 2.49 ns     the next stripe                              read as 34 wide
                     after the write completes
``odd_sizes``,       VIEW, BLUR, REGULARIZATION back to   next stripe with the whole group or with     1024 words match neither     pass
``group_fabric_``    back in a stripe, one-cycle fabric   none of it
``reset``            reset 803 cycles after its last
                     guide word
``solve_range``,     six core resets during streaming,    both readies low at the first edge with      guide_ready high at 3 of 6,  pass
``ready_reset``      at various phases                    the reset low                                compose_ready at 2
===================  ===================================  ===========================================  ===========================  ==========

Two checks of the same mends are not in the testbench. The held settings must
stay stable from a fabric reset until the core's copy has loaded, when the
core takes a request that the reset has just dropped. That shows only inside
the block, and the sign-off fails a testbench that names a signal inside
``dut``, so the check belongs in the handshake unit bench. A group cut by both
resets needs 512x512 stripes, so that the reset values and the group have one
size, and its case files would add over a million lines to the patch.

Results
~~~~~~~

The last runs were made at commit 2dc85ee with a clean working tree:

.. code-block:: text

   make bench-sources && signoff run signoff/rfc.toml \
       --only lock,design,bench,coverage,mutants --out build/signoff/vdoc -j 3 -v

It ended ``SIGNOFF PARTIAL``, as every run with ``--only`` does, with lock (3
of 3 items), design (14 of 14, including 12 runs of at most 12), bench (16 of
16), coverage (3 of 3) and mutants (2 of 2) passing. Every run printed
``BENCH PASS``:

====================================================  =============  =========  =======
Run                                                   Words checked  Simulated  Latency
====================================================  =============  =========  =======
``+test=workload``                                    49,152         110 us     7
``+test=stalls +seed=1 +then=views``                  36,864         111 us     8
``+test=stalls +seed=2 +then=view_start``             31,744         91 us      8
``+test=early +then=start_enable``                    16,896         40 us      7
``+test=core_reset +then=view_core_reset``            15,360         41 us      7
``+test=fabric_reset +then=view_fabric_reset``        12,288         32 us      7
``+test=registers +then=start_group``                 12,488         37 us      7
``+test=settings +then=views``                        45,056         114 us     8
``+test=limits``                                      93,248         205 us     7
``+test=drain +then=view_start``                      30,720         76 us      7
``+test=odd_sizes +then=group_fabric_reset``          17,424         44 us      7
``+test=solve_range +then=ready_reset``               28,672         77 us      7
====================================================  =============  =========  =======

The latency is ``compose_latency_cycles``, the largest that the run checked.
Together the runs check 389,912 result words and simulate 977 us, against
258,640 words and 611 us of release 1.1's bench. The workload gives the
figures of release 1.1 (section "Figures"): 32,768 ``stream_cycles`` for
16,384 ``stream_pixels``, the same on the guide stream, and a window from
44,315.9 ns to 77,083.9 ns.

The stripes whose VIEW write met their start word took these views:

======  =============  ========  ========================  ========================
Stripe  VIEW written   Delay     ``+test=drain``           ``+test=stalls +seed=2``
======  =============  ========  ========================  ========================
1       1 to 3         0         1                         1
3       3 to 0         5         3                         3
5       0 to 2         6         0                         0
7       2 to 3         7         2                         2
9       3 to 1         12        1                         1
======  =============  ========  ========================  ========================

The delay is in core cycles from the address phase. Up to a delay of 7 both
runs took the view before and at 12 the new one: with the commit of an
accepted start word, a word that the port has taken before the hold reaches
it keeps the copy that the core holds.

Coverage and mutants, from the same run:

================================  ===========================================
Figure                            RTL and bench of release 1.2
================================  ===========================================
Lines                             937 of 941 (99.6 percent)
Branches                          393 of 400 (98.3 percent)
Mutants, all modules              27 of 30 caught
Mutants, control logic            17 of 20 caught, 2 more proved equivalent
================================  ===========================================

The lines and branches missed are the ``test_mode`` branch of the reset
synchronizer and the saturation of the solve engine and of the upsampler's
averages. Five survivors are those of section "Mutation check". The sixth,
``committed`` held at 1 in ``start_take`` of the reducer, is equivalent: a
start word reaches the head of an idle reducer only after the port has
committed it, which the reducer's proof shows (section "Formal proof").

Known weaknesses
~~~~~~~~~~~~~~~~

* The mutant draw of the run above put no mutant in the view logic and one in
  the mends (survivor 110, proved equivalent). Of the other mutants in the
  files that release 1.2 changes, every one was caught (compositor output
  skid and set handshake, register select, upsampler steps, reducer port
  logic), but none touches VIEW, the view fields, the quiet cycles after a
  fabric reset or the readies' reset gate. The unit benches' planted faults
  (section "Unit benches") cover those, not the mutation figures.
* Which view a stripe takes when a VIEW write meets its start word is
  accepted either way and not checked, because it depends on when the update
  crosses into the core. The bench checks only that the whole stripe is in
  one of the two views.
* A different VIEW value written right after a core reset is not tested
  (``view_core_reset`` writes again the value already pending). Writes cut
  off by a fabric reset are not tested either, because the fabric reset hook
  lets every access finish before the reset.
* The bench checks result words and STATUS, but does not measure that a VIEW
  change drains the previous stripe rather than overlapping it. Because the
  view travels with the sets, an overlap would give the same words.
* The cases are read from ``build/bench/src/tests/cases/``, a path written
  into the runs of the patched ``design.json``, so the patched bench assumes
  ``BUILD=build`` and a run from the top of the checkout.
* The lag of a start word after a write is quantized by the testbench's clock
  phases. A start word accepted 0.99 ns after the WIDTH write, or 0.49 ns
  after (up to 0.51 ns before) a REGULARIZATION, BLUR or VIEW write, passed on
  the RTL before the mends too, so ``start_group`` uses lags of 1.99 to
  2.49 ns.
* ``group_fabric_reset`` relies on the fabric reset falling between the two
  takes of a group that the RTL before the mends split in two, which a change
  of stripe timing could move. With the mends the stripe always runs with the
  whole group, so the outcome with the settings from before the group is never
  exercised.
