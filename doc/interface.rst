Feldkirch-RFC interface
=======================

The block sits between the ISP's line buffer, which sends the guide and compose
streams and takes the result stream, and the AHB-Lite fabric, which programs
it. This document gives what is seen at the ports and registers, closely
enough to verify the block from it. The function itself (formats and
arithmetic) is in the block specification.

Ports
-----

===================  =====  =====  ============  =============================================
Port                 Dir    Width  Clock         Timing (func)
===================  =====  =====  ============  =============================================
core_clk             in     1                    1.0 ns
core_rst_n           in     1      async         asserted asynchronously, low active
fabric_clk           in     1                    2.5 ns, asynchronous to core_clk
fabric_rst_n         in     1      fabric_clk    low active, released synchronously
guide_valid          in     1      core_clk      400 ps input delay
guide_data           in     32     core_clk      400 ps input delay
guide_ready          out    1      core_clk      450 ps output delay
compose_valid        in     1      core_clk      400 ps input delay
compose_data         in     32     core_clk      400 ps input delay
compose_ready        out    1      core_clk      450 ps output delay
result_valid         out    1      core_clk      450 ps output delay
result_data          out    32     core_clk      450 ps output delay
result_ready         in     1      core_clk      400 ps input delay
hsel, htrans,        in            fabric_clk    1.25 ns input delay
hwrite, haddr,
hsize, hburst,
hprot, hwdata,
hready
hrdata, hreadyout,   out           fabric_clk    1.25 ns output delay
hresp
scan_en              in     1                    0 in func, 1 in scan shift
test_mode            in     1                    0 in func, 1 in scan shift
scan_in              in     16     shift only
scan_out             out    16     shift only
===================  =====  =====  ============  =============================================

Every input is registered at the port. Every output comes from a register,
except ``guide_ready`` and ``compose_ready``, which are also cleared by the
core reset (Resets). ``hburst`` and ``hprot`` are not used.

Either clock may run slower than rated, as long as ``fabric_clk`` is not
faster than ``core_clk``.

Streams
-------

A stream word moves on a rising edge of ``core_clk`` at which valid and ready
are both high. The block holds ``result_valid`` and ``result_data`` stable until
the word moves. The block never needs valid to be held by the sender, but the
line buffer normally holds it.

The guide stream is in raster order, one stripe after another. The compose and
result streams are in quad order (pixels (2y, 2x), (2y, 2x+1), (2y+1, 2x),
(2y+1, 2x+1) for each low-resolution column x of quad row y). The quad order is
a requirement on the line buffer: the compositor uses each averaged coefficient
set for exactly four consecutive compose words.

Start of stripe
   The first guide word of a stripe has bit 31 set. After a core reset, and after
   the last word of a stripe, the block drops guide words until one has bit 31
   set. Bit 31 elsewhere is ignored. The stripe's size is the width and height
   that the core holds when that word is accepted.

Guide rate
   The block accepts at most one guide word every two cycles. With guide words
   offered in every cycle, compose offered in time and ``result_ready`` high, it
   accepts exactly one guide word every two cycles and sends one result word
   every two cycles on average, also across back-to-back stripes with unchanged
   settings.

``guide_ready`` is low in reset, while the block has no valid copy of the
settings, while a start-of-stripe word waits (for an update to be taken, or
with ENABLE clear), and while the block is full. Between stripes it is low
while a start-of-stripe word would wait, whatever bit 31 of the offered word.
A start-of-stripe word that has been accepted always starts its stripe, with
the settings that the core held at that edge.

Compose timing
--------------

The block makes the coefficient sets of quad row ``y`` while guide rows
``2y + 11`` to ``2y + 13`` pass through it, and holds at most 16 sets. The line
buffer must therefore send compose quad row ``y`` no later than the cycle in
which it sends the first word of guide row ``min(2y + 11, height - 1)`` of the
same stripe, and must keep sending guide words while compose waits. It may send
compose words earlier; ``compose_ready`` then stays low until the word's set
exists. Sending later costs guide throughput (about 64 guide words later the
guide stops), and a line buffer that sends compose rows only after further
guide rows deadlocks.

For the last five quad rows of a stripe this means that they are sent once the
stripe's last guide row has started, without waiting for the next stripe. If
the next stripe's first word has been accepted by the time the block reaches
the stripe's end, those rows are completed with the next stripe's first rows
at no cost in throughput. Otherwise the block finishes them alone, in about
five low-resolution rows, while it holds ``guide_ready`` low once its buffer is
full.

``compose_ready`` comes from a register that is set only when the set for the
next compose word will exist in the next cycle, so an accepted compose word
never waits inside the block.

Composition latency
   A compose word accepted at rising edge ``t`` leaves as a result word at edge
   ``t + L`` with ``L <= 12`` when ``result_ready`` is high. The measured figure
   ``compose_latency_cycles`` is the largest ``L`` of a run.

Throughput figures
   In the sustained workload the testbench measures ``stream_cycles``, the
   cycles from the transfer of the first result word of the second stripe to
   the transfer of the first result word of the last stripe, and
   ``stream_pixels``, the result words transferred in that span. Their ratio
   must be at most 2.0.

Register map
------------

AHB-Lite slave on ``fabric_clk``, 4 KB (``haddr[11:0]``), zero wait states.
``hreadyout`` is always high and ``hresp`` always OKAY. Reads return the whole
word. Writes of every size are taken on their byte lanes (from ``hsize`` and
``haddr[1:0]``), and the merged word is then limited as the table says.

========  ===============  ====  =========  =====================================================
Offset    Name             Bits  Reset      Description
========  ===============  ====  =========  =====================================================
0x000     ID               31:0  52464302h  read only (52464301h in release 1.1)
0x004     CONTROL          0     1          ENABLE: the block starts new stripes
0x008     STATUS           0     0          BUSY: the core is processing a stripe (read only)
                           1     0          PENDING: a write waits for its transfer to start (read only)
0x00C     WIDTH            9:0   512        stripe width in pixels, even, 32 to 512
0x010     HEIGHT           11:0  512        stripe height in rows, even, 32 to 4094
0x014     REGULARIZATION   15:0  2601       eps in 9-bit color units squared, at least REG_MIN
0x018     BLUR             8:0   256        0 keeps the background sharp, 256 replaces it fully
0x01C     VIEW             1:0   0          what the result colors carry (see Result views)
others                                      read 0, writes ignored
========  ===============  ====  =========  =====================================================

A value outside its range is stored as the nearest limit, and bit 0 of WIDTH
and HEIGHT is stored as 0. CONTROL and VIEW are written through byte lane 0
only, and take bit 0 and bits 1:0 of it, ignoring the rest of the byte. Unused
bits read 0.

Release 1.1 has no VIEW register, so there offset 0x01C reads 0, a write to it
is ignored and the result is always the composite. Software tells the two
releases apart by ID.

The data read in a cycle is the register as it will stand at the end of that
cycle's data phase: a read whose address phase meets the data phase of a write
to the same register returns the new value.

Result views
------------

VIEW selects what bits 23:0 of every result word carry (red 23:16, green 15:8,
blue 7:0). Bits 31:24 carry the matte byte in every view.

====  ==========  ==================================================================
VIEW  View        Bits 23:0 of the result word
====  ==========  ==================================================================
0     composite   the blend of the compose pixel with the blurred background through
                  the matte, as in release 1.1
1     pixel       bits 23:0 of the compose word, unchanged
2     background  the filled, blurred background color of the pixel's coefficient
                  set, the same for the four pixels of a quad
3     matte       the matte byte in each of the three colors
====  ==========  ==================================================================

Every view is exact, and the bit-true model gives the same words for the same
``view`` input. The arithmetic is in the block specification (sections
"Compositor" and "Output views"). In view 3, for example, a foreground pixel
gives FFFFFFFFh and a background pixel 00000000h. Latency and throughput are
the same in every view.

The view is a setting and applies to whole stripes. A new value takes effect
at the first stripe whose start-of-stripe word is accepted after the core has
taken it, and every result word of a stripe, to the last word of its last quad
row, is in the view of that stripe.

Settings updates
----------------

Writes change the registers at once, but the core works from its own copy.
A write to CONTROL, WIDTH, HEIGHT, REGULARIZATION, BLUR or VIEW sets PENDING,
also when its byte lanes leave the value unchanged. Writes in back-to-back bus
cycles form one group, and one transfer carries it: the register block hands
all six values to the core in the first cycle after the group's last write,
and the core takes them only when no stripe is in progress. PENDING clears when
the transfer starts. Writes during a transfer set PENDING again and are taken
by the next one. A start-of-stripe word waits at the port from at most four
``core_clk`` cycles after the first write completes until the core has taken
the transfer, so a stripe never starts with part of a group of writes. A word
accepted before then starts with the copy that the core holds. Writes that
continue without a pause hold the next stripe back.

Where requests meet, the outcome is:

====================================================  =======================================================
Case                                                  Outcome
====================================================  =======================================================
Update pending when a start-of-stripe word arrives    The word waits. The previous stripe drains (its last set
                                                      is made), the core takes the update, then, within 16
                                                      ``fabric_clk`` cycles, the word is accepted and the
                                                      stripe runs with the new values.
Update written after the start-of-stripe word was     The running stripe keeps its values. The update is taken
accepted                                              after it, and the next stripe waits for the drain.
Several writes before the core takes them             One transfer carries the last value of each register.
Two stripes with equal settings, back to back         No drain, no lost cycle.
Write and read of one register back to back           The read returns the written value.
ENABLE cleared                                        The running stripe completes. The next start-of-stripe
                                                      word waits until ENABLE is set and taken.
Compose quad row sent early                           compose_ready stays low until its set exists.
VIEW written before a start-of-stripe word is         The word waits for the drain as for any update. The
accepted                                              previous stripe ends in the old view, including the
                                                      quad rows composed after the core took the new value,
                                                      and the new stripe's first word is in the new view.
VIEW written while a stripe runs                      Every result word of the running stripe stays in the
                                                      old view. The next stripe waits for the drain and runs
                                                      in the new view.
VIEW written with the value it already holds          It counts as an update. PENDING is set and the next
                                                      stripe waits for the drain.
VIEW write pending at a core reset, or written        The register keeps the written value, and the core
during it                                             takes it with the other registers before
                                                      ``guide_ready`` rises after release.
Fabric reset after a VIEW write                       VIEW reads 0 at once, but the core keeps the view it
                                                      last took until the next transfer. A write still
                                                      pending at the reset is lost. One whose transfer had
                                                      started reaches the core, whole, only if the core
                                                      takes it within three core_clk cycles after the reset
                                                      cut the transfer short. The next
                                                      transfer carries VIEW 0 unless VIEW is written again,
                                                      also when a write to another register starts it.
====================================================  =======================================================

Resets
------

==================  ============================================================================
Reset               Effect
==================  ============================================================================
core_rst_n alone    Every pipeline empties and every ready is low from the first core_clk edge
                    with the reset low, once the reset has reached the ready's gate (at most
                    0.8 ns after core_rst_n falls, Feldkirch-RFC integration notes, Resets).
                    The register block keeps its values. After release the
                    core asks for the settings again and takes them (at most 16 fabric_clk
                    cycles) before ``guide_ready`` rises. The line buffer is reset with the core and restarts
                    both streams at the first word of a stripe. Words offered in the first cycle
                    after release wait until the block is ready.
fabric_rst_n alone  Registers return to their reset values, PENDING clears and ``hreadyout``
                    stays high. A transfer that was up is cut short, and no transfer starts in
                    the first seven fabric_clk cycles after release, so a take that the core had
                    begun ends with the whole set that the transfer carried. The core keeps the
                    values that it last took and the streams run on. An access in the first
                    fabric cycle after release is decoded normally.
==================  ============================================================================

No port accepts a transfer while the logic behind it is in reset.
