Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported faults with a failing case each. A second review of the plan added
cases S1 to S4. Every fault below is fixed in the specification, and each row
names the testbench run (``+test=NAME``), unit bench or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With compose 16 full-resolution rows behind the guide, the block stops
       the guide in row 12 to wait for compose quad row 0, which a line buffer
       gated on guide progress never sends: deadlock.
     - high
     - The compose delay is an upper bound. Quad row y is sent no later than
       the first word of guide row min(2y + 11, height - 1), and the line
       buffer keeps serving the guide while compose waits. A 16-set FIFO takes
       up the phase within a row.
     - ``workload`` (compose at the bound), ``early``
   * - R2
     - A skid entry on ``compose_ready`` accepts one compose word after the
       sets have run out. With a 500-cycle gap in the guide that word waits
       about 470 cycles, against a latency of 12.
     - high
     - ``compose_ready`` is a register set only when the next word's set will
       exist in the next cycle. No skid entry on compose.
     - ``stalls``, with the latency of every compose word checked while
       ``result_ready`` stays high
   * - R3
     - An AHB-Lite access in the first fabric cycle after reset was lost,
       because a reset synchronizer held the register block in reset while
       ``hreadyout`` was high.
     - high
     - ``fabric_rst_n`` is released synchronously by the fabric and used
       directly as a synchronous reset.
     - ``fabric_reset``: a write and a read in the first cycle after release,
       checked by value
   * - R4
     - Five padding rows with ``guide_ready`` low at every stripe end cost 2.04
       cycles a pixel for 512 x 512 stripes and 2.31 for 512 x 64.
     - high
     - The padding passes overlap the next stripe's first four low-resolution
       rows, and the new column sums are built when its row 4 enters. Only a
       settings update drains first.
     - ``workload``: cycles per pixel over three back-to-back 512 x 32 stripes
   * - R5
     - With a 4-pixel mean color and a background count, subject color leaked
       into the background fill: three red subject pixels and one blue
       background pixel added (191, 0, 64) with weight 1.
     - medium
     - A 2x2 block is background only when all four pixels are. The
       low-resolution pixel carries 9-bit colors, the matte sum and the flag.
     - ``limits`` (subject edge over a contrasting background), model tests
   * - R6
     - The quad order of compose and result was not stated, and a raster
       compose would need a 256 x 88-bit row of sets that no memory holds.
     - medium
     - Quad order is an interface requirement on the line buffer.
     - Interface specification, integration notes; the bench's line buffer
       sends quad order
   * - R7
     - ``u_pair_mem`` was given 2 to 3 accesses a slot, but odd rows need 5.
     - medium
     - 3 accesses a slot in even rows and 5 in odd rows.
     - Memory access table of the specification; the box-sum unit bench
       (``make unit``), whose single-port memory model takes one access a
       cycle, with the accesses of each slot phase recorded in its
       ``overlap_wide`` case
   * - R8
     - With cofactors cut to 18 bits a rank-one window loses the determinant
       to cancellation: at regularization 1, a_r came out 0.0057 for 0.01046.
     - medium
     - Cofactors are normalized by their own shared exponent, the
       regularization register has a lower bound from the accuracy study, and
       a determinant that is not positive gives a = 0 and b = mean matte. At
       seven multipliers the cofactors go at full width.
     - Accuracy study of the model; ``limits`` (two-color edge at the lowest
       regularization)
   * - R9
     - The multiplier count nearest 52,000 cells could be five, which misses
       the throughput target, or seven with an idle multiplier.
     - high
     - The count is chosen among six and seven only. At seven the spare
       products carry full-width cofactors.
     - First synthesis run record, with the cell count of each count tried
   * - R10
     - A macro clock lead set at SS shrinks at FF with the buffer delays, and
       hold slack at the 816 macro inputs came out near 10 ps before skew.
     - medium
     - The taps are picked at SS for a target derived from the routed tree's
       measured FF/SS ratio, so that at least 60 ps remain at FF, and hold
       buffers at the macro inputs are budgeted.
     - Sign-off hold at FF; ``make final-clock-report``, which fails under
       60 ps at FF (62.5 ps in release 1.1, 67.8 ps in release 1.0.1)
   * - S1
     - The last rows of a stripe had no way out when no next stripe follows,
       and a new stripe starting part-way through the padding passes broke the
       alignment of ring rows and passes.
     - high
     - The choice is made once, when the first padding pass is due: overlap if
       the next stripe's first word has been accepted, otherwise a drain alone
       of five passes. The line buffer sends the last five quad rows once the
       stripe's last guide row has started.
     - ``drain``
   * - S2
     - A new blur value taken at the next stripe's start was applied to the
       last eleven pixel rows of the previous stripe, and a changed height had
       no drain rule.
     - high
     - Any settings update drains the previous stripe before it is taken, and
       the blur value travels with each coefficient set.
     - ``settings`` (each register changed alone between back-to-back
       stripes)
   * - S3
     - A read whose address phase meets the data phase of a write to the same
       register returned the old value.
     - medium
     - The written value is forwarded into the read data register.
     - ``registers`` (write and read back to back, and with an idle cycle)
   * - S4
     - After a core reset alone, guide and compose had no rule for realigning,
       so old compose rows could be blended with new coefficients.
     - medium
     - The line buffer is reset with the core and restarts both streams at the
       first word of a stripe. The block drops guide words until a start of
       stripe.
     - ``core_reset``

Release 1.2: output view select
-------------------------------

The plan's section on release 1.2, the VIEW register, was reviewed once in the
same way, by an engineer who had no part in it and had only the requirements
and the plan. The runs of the testbench are named as in the first table. The
review also raised three cases of the functional ECO on release 1.1 that the
plan asked for. Release 1.2 was laid out anew instead, so they no longer
apply, and runs/view-eco.rst keeps them with the ECO's attempts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan said that only a new width or regularization drains a stripe.
       Read so, a VIEW write during stripe N is taken at the first pixel of
       N+1 without a drain, while the last five quad rows of N are still
       composed in the padding passes that overlap N+1, so the last ten
       full-resolution rows of N carry the view of N+1.
     - high
     - Stripes overlap only when no settings update is pending at the next
       stripe's first pixel, so a VIEW write drains like a BLUR write. The
       drain condition stays as built, and the view travels with every
       coefficient set through the set FIFO.
     - ``stalls +seed=1 +then=views`` and ``settings +then=views`` (VIEW
       changed between back-to-back stripes in mid-traffic, the set FIFO
       holding sets of both stripes, every result word checked against its
       own stripe's view)

Release 1.2: settings handshake and readies
-------------------------------------------

Four faults of the settings handshake and of the readies at a core reset were
found at the ports of release 1.2's first RTL, at six and at seven solve
multipliers, and are mended in the RTL. The third cannot show in a zero-delay
simulation, so its check is a property of the unit bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The guide port's ready is a register, so a start word can be accepted
       in the cycle after a settings write has made ``start_allowed`` fall.
       The word then waited inside the block with the stripe not yet active,
       the core took the update, and the stripe ran with the new size or
       stood still with ENABLE clear while BUSY read 0.
     - high
     - A start word that the port accepts commits its stripe. It starts at
       the head of the buffer without ``start_allowed``, counts as active
       from the accepting edge, and the take also waits while the port may
       accept a start word.
     - ``early +then=start_enable``, ``registers +then=start_group``, the
       formal proof of the reducer
   * - H2
     - A transfer started at the first write of a group, so back-to-back
       writes travelled in two transfers, and a fabric reset between them left
       the core with part of the group.
     - high
     - A transfer starts only in a cycle in which no write completes, so one
       transfer carries the group.
     - ``odd_sizes +then=group_fabric_reset``, settings unit bench (one
       transfer and one take per group)
   * - H3
     - A fabric reset drops the request at once, but the core can still take
       it for up to three core cycles. The register block raised the next
       transfer one fabric cycle later and changed the held set while the core
       copied it.
     - high
     - No transfer starts in the seven fabric cycles after the reset's
       release, which covers the take and the copy while ``fabric_clk`` is
       not faster than ``core_clk``.
     - settings unit bench (held set stable from take to copy, no transfer
       in the quiet cycles, a sweep of fabric resets over a request)
   * - H4
     - ``guide_ready`` and ``compose_ready`` were reset synchronously, so
       they were still high at the first core edge with ``core_rst_n`` low,
       and a word moved into logic in reset.
     - medium
     - Both readies are gated by the synchronizer's output, which the reset
       asserts asynchronously.
     - ``solve_range +then=ready_reset``, compositor unit bench
