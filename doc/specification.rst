Feldkirch-RFC block specification
=================================

Feldkirch-RFC is the portrait refocus compositor of the camera ISP. It takes a
full-resolution RGB stream with a three-level trimap from segmentation, refines
the trimap into a matte with a color-guided filter at half resolution in each
direction, fills and blurs the background by normalized convolution at that
resolution, and blends each full-resolution pixel with the blurred background
through the matte. The block is one flat level, ``rfc``, in ASAP7 at 1.0 GHz,
with eight single-port SRAM macros, about 65,000 cells after synthesis (see
Size).

This document is the behaviour that the RTL, the bit-true model and the
testbench share. Port timing and register behaviour as seen from outside are in
the interface specification.

Data flow
---------

.. code-block:: text

   guide ──> reducer ──> u_pair_mem ──> box-sum ──┬──> solve ───────┬──> upsampler ──> set FIFO ──> compositor ──> result
                                        │  ▲      └──> normalizer ──┘      │  ▲                       ▲
                            u_history_* ┘  └ u_colsum_*          u_coef_mem┘  └ u_upsample_mem     compose

The guide stream is reduced 2x2 to low-resolution pixels. The box-sum unit
keeps 9x9 window sums of 13 guide terms and 4 background terms. For every
window the solve engine computes the guided-filter coefficients and the
normalizer computes the filled background color. The upsampler averages the
coefficients over 3x3 low-resolution positions and hands one coefficient set to
the compositor for each 2x2 quad of the compose stream.

Pixel formats
-------------

Guide and compose words:

========  =========================================================
Bits      Field
========  =========================================================
7:0       blue
15:8      green
23:16     red
25:24     trimap: 0 background, 1 unknown, 2 foreground, 3 unknown
30:26     ignored
31        start of stripe (first pixel of a stripe only)
========  =========================================================

Result word: blue 7:0, green 15:8, red 23:16, matte 31:24 (0 is background,
255 is foreground). The colors are the composite unless the VIEW register
selects another view (section "Output views").

The trimap is read as a matte value ``m`` of 0 (background), 1 (unknown or 3)
or 2 (foreground), so that 2 stands for a matte of 1.0.

Low-resolution pixel (32 bits), one for each 2x2 block:

========  =======================================================
Bits      Field
========  =======================================================
8:0       red, ``(sum of the four red values) >> 1``, 0 to 510
17:9      green, same rule
26:18     blue, same rule
30:27     matte sum ``p``, the sum of the four ``m``, 0 to 8
31        background flag ``f``, set when all four trimap values are 0
========  =======================================================

The 9-bit colors are ``c = (r, g, b)``. A matte of 1.0 is ``p = 8``.

Stripe geometry
---------------

A stripe is ``width`` pixels wide and ``height`` rows high (full resolution).
Both are even and lie in 32 to 512 (width) and 32 to 4094 (height). The
low-resolution stripe has ``W = width / 2`` columns and ``H = height / 2``
rows, so W is 16 to 256 and H is 16 to 2047. The guide stream is in raster
order. The compose and result streams are in quad order: for each
low-resolution row ``y`` and column ``x`` the pixels (2y, 2x), (2y, 2x+1),
(2y+1, 2x), (2y+1, 2x+1).

Every window is clamped at the stripe edges: a position outside the stripe
reads the nearest edge pixel, in each direction. Stripes are independent, so
no result depends on another stripe.

Box sums
--------

For each low-resolution pixel the box-sum forms 17 terms:

=================  =========================  =====  ==============  ==============
Term               Value                      Bits   Column sum      Window sum
=================  =========================  =====  ==============  ==============
r, g, b            color                      9      13              17
p                  matte sum                  4      8               12
rr, rg, rb,        color products             18     22              26
gg, gb, bb
rp, gp, bp         color times matte          13     17              21
f                  background flag            1      5               9
fr, fg, fb         color if background        9      13              17
=================  =========================  =====  ==============  ==============

All terms are unsigned. The window is 9 x 9 low-resolution pixels, N = 81.
Following the growth rule of the CIC filter notebook (section "Bit Growth"),
with one integrator and one comb stage and a window of 9 in each direction,
a column sum needs ceil(log2 9) = 4 bits more than its term and a window sum 4
more again. Registers of exactly these widths wrap around, and because the true
sums fit, add-then-subtract in two's complement is exact.

The vertical sum of column ``x`` for window row ``y`` covers low-resolution
rows ``clamp(y-4) .. clamp(y+4)``. It is kept as the sum over the 8 rows
``clamp(y-4) .. clamp(y+3)`` in the column-sum memories. When row ``y+4``
enters, the 9-row sum is that stored sum plus the entering row's terms, and the
stored sum becomes the 9-row sum minus the terms of row ``clamp(y-4)``. This is
the integrator-comb form of the polyphase decimation and CIC lesson (section
"No multiplications: integrators and combs"): add the entering row, subtract
the leaving one.

Horizontally, window ``(y, x)`` is the running sum over the 9 column sums
``clamp(x-4) .. clamp(x+4)``. The running sum adds the entering column and
subtracts the column that entered 9 steps earlier, taken from a 9-deep delay
line. At the start of a row the sum is set to 9 times column 0 and the leaving
column reads column 0 for the first 9 steps, which is the clamp. After column
``W-1`` has entered, column ``W-1`` enters four more times for the last four
windows of the row.

Solve engine
------------

The solve engine computes, for each window, the guided-filter coefficients
``a = (Sigma + eps I)^-1 cov(c, p)`` and ``b = mean(p) - a . mean(c)``,
in the scaled integer form below. All products use signed 18 x 18 multipliers
with a 36-bit product, and every step is exact integer arithmetic: ``>>>`` is
an arithmetic shift right (floor), ``bitlen(v)`` is the number of bits of the
unsigned value ``v`` (``bitlen(0) = 0``), and ``OR|.|`` is the bitwise OR of
the magnitudes of a group of values. ``S_t`` is the window sum of term ``t``.

1. Covariances scaled by N\ :sup:`2` (6 products ``S_i * S_j`` and 3 products
   ``S_i * S_p``). The regularization term ``E = reg * 6561`` is formed once
   for each stripe from the regularization register.

   | ``C_ij = 81 * S_ij - S_i * S_j`` for ij in rr, rg, rb, gg, gb, bb;
     ``E`` is added to ``C_rr``, ``C_gg`` and ``C_bb``
   | ``V_i = 81 * S_ip - S_i * S_p`` for i in r, g, b

2. Normalization to 18-bit operands by shared exponents.

   | ``s1 = max(0, bitlen(OR|C|) - 17)``, ``c_k = C_k >>> s1`` (six values
     ``c00 c01 c02 c11 c12 c22`` for rr rg rb gg gb bb)
   | ``s3 = max(0, bitlen(OR|V|) - 17)``, ``v_i = V_i >>> s3``

3. Cofactors (12 products).

   | ``A00 = c11*c22 - c12*c12``, ``A11 = c00*c22 - c02*c02``,
     ``A22 = c00*c11 - c01*c01``
   | ``A01 = c02*c12 - c01*c22``, ``A02 = c01*c12 - c02*c11``,
     ``A12 = c01*c02 - c00*c12``

   With six or five multipliers the cofactors are normalized again,
   ``s2 = max(0, bitlen(OR|A|) - 17)``, ``A'_k = A_k >>> s2``, and used as
   18-bit operands. With seven multipliers they are normalized with
   ``s2 = max(0, bitlen(OR|A|) - 34)`` to 35 bits and each one is split into
   ``A'h = A' >>> 17`` (18-bit signed) and ``A'l = A' & 0x1FFFF`` (17-bit
   unsigned), so that a product ``x * A'`` is ``(x * A'h << 17) + x * A'l``.
   That costs 12 more products and keeps the cofactors at full width.

4. Determinant (3 products) and numerators (9 products).

   | ``D = c00*A'00 + c01*A'01 + c02*A'02``
   | ``n0 = A'00*v0 + A'01*v1 + A'02*v2``
   | ``n1 = A'01*v0 + A'11*v1 + A'12*v2``
   | ``n2 = A'02*v0 + A'12*v1 + A'22*v2``

   If ``D <= 0`` the window takes the fallback of step 8.

5. Reciprocal of the determinant (2 products).

   | ``k = bitlen(D)``; ``d = D >> (k - 17)`` if ``k > 17``, else
     ``D << (17 - k)``, so that ``2^16 <= d < 2^17``
   | ``x0 = T[(d >> 10) & 63]`` with
     ``T[i] = min(131071, floor(2^33 / (65536 + 1024*i + 512) + 1/2))``
   | ``t = (2^34 - d*x0) >> 17``
   | ``x1 = min(131071, (x0*t) >> 16)``

   ``x1`` is 2\ :sup:`33`/d to about 14 bits.

6. Coefficient scaling (3 products).

   | ``s4 = max(0, bitlen(OR|n|) - 17)``, ``n'_i = n_i >>> s4``
   | ``P_i = n'_i * x1``
   | ``h = s4 + s3 - s1 - k - 2``
   | ``A_i = P_i << h`` if ``h >= 0``, else
     ``(P_i + 2^(-h-1)) >>> (-h)``; then saturated to -32768 .. 32767.

   ``A_i`` is ``a_i * 2^14``, where ``a_i`` gives matte units (8 for 1.0) per
   unit of the 9-bit color.

7. Offset (3 products). The offset is held as ``B = 32 * b``, in units of the
   8-bit matte (256 for 1.0).

   | ``T3 = A_r*S_r + A_g*S_g + A_b*S_b``
   | ``U = (S_p << 14) - T3``, ``U' = U >>> 9``
   | ``B = (U' * 809 + 32768) >>> 16``, saturated to -32768 .. 32767

   The constant multiply by 809 (about 2\ :sup:`16`/81) is made of adders, not
   on the shared multipliers.

8. Fallback. A window whose determinant is not positive gives ``A_i = 0``
   and the B of step 7 with ``T3 = 0``, that is the window's mean matte.

That is 41 products for each window with five or six multipliers and 53 with
seven. The products are made on a bank of ``SOLVE_MULTIPLIERS`` pipelined
18x18 multipliers with two register stages, in a fixed schedule that repeats
every slot of ``SLOT_CYCLES`` cycles (8 for six and seven multipliers, 9 for
five). The schedule is given in the section "Solve schedule".

Normalizer
----------

The background color of a window is the mean color of its background pixels,
or the window's mean color when it has none:

| ``n' = S_f``, ``s_c = S_fc`` for each color c, if ``S_f > 0``;
  else ``n' = 81`` and ``s_c = S_c``
| ``G_c = min(255, (s_c * R[n'] + 2^23) >> 24)`` with
  ``R[n] = floor(2^23 / n + 1/2)`` for n = 1 .. 81

``G`` is an 8-bit color, the 9-bit color halved. Because the background flag is
set only for blocks that are all background, subject color never enters the
fill.

Upsampler
---------

The upsampler averages each coefficient over the 3x3 low-resolution positions
around ``(y, x)``, clamped at the stripe edges:

| ``Abar_i = (sum of the nine A_i * 7282 + 32768) >>> 16``
| ``Bbar = (sum of the nine B * 7282 + 32768) >>> 16``

Both are saturated to -32768 .. 32767. Nine values at a limit would otherwise
average to one step beyond it. At six multipliers the regularization bound
``REG_MIN`` prevents that, and the saturation covers the other multiplier
counts.

(7282 is about 2\ :sup:`16`/9.) The set for quad ``(y, x)`` is
``Abar_r, Abar_g, Abar_b, Bbar`` (16-bit signed each), the background color
``G(y, x)`` of that position (not averaged), and the stripe's blur and view.

Compositor
----------

For a compose pixel with 8-bit color ``I = (I_r, I_g, I_b)`` in quad ``(y, x)``:

| ``alpha = clamp((Abar_r*I_r + Abar_g*I_g + Abar_b*I_b + (Bbar << 8) + 128) >>> 8, 0, 256)``
| ``D_c = blur * (G_c - I_c)``
| ``out_c = I_c + (((256 - alpha) * D_c + 32768) >>> 16)``
| matte byte ``= min(alpha, 255)``

``blur`` is 0 (background kept sharp) to 256 (background fully replaced by its
blurred color). The blend is ``I + (1 - alpha) * blur * (G - I)``, a convex
combination, so every output lies between ``I`` and ``G``.

The compositor is a pipeline that moves as a whole, one stage a cycle. Stage 0
registers the compose pixel, stage 1 the three matte products, stage 2 the
matte sum, stage 3 the clamp (``keep = 256 - alpha`` and the matte byte),
stage 4 the blend weight ``keep * blur`` and the differences ``G_c - I_c``, and
stage 5 the blend. The output register and a skid entry follow. Each pixel
enters stage 1 with the set of its quad, which a quad set register holds for
the four pixels and refills from the head of the set FIFO.

Output views
~~~~~~~~~~~~

Release 1.2 adds the VIEW register (interface specification, section
"Result views"). Release 1.1 has no VIEW register and always gives the
composite.

The view replaces the blend's operands at stage 3, ahead of the blend weight
multiplier, so the blend and the path from its multipliers to the output
register are the same in every view. With the operands ``keep'``, ``blur'``
and ``G'`` of the table, stages 4 and 5 compute

| ``weight = keep' * blur'`` (17 bits)
| ``out_c = (weight * (G'_c - I_c) + I_c * 65536 + 32768) >> 16``

which for view 0 is the blend above.

====  ==========  ===============  =========  ================  ==========
VIEW  View        ``keep'``        ``blur'``  ``G'``            ``out_c``
====  ==========  ===============  =========  ================  ==========
0     composite   ``256 - alpha``  ``blur``   ``G``             blend
1     pixel       0                ``blur``   ``G``             ``I_c``
2     background  256              256        ``G``             ``G_c``
3     matte       256              256        ``(M, M, M)``     ``M``
====  ==========  ===============  =========  ================  ==========

``M`` is the matte byte ``min(alpha, 255)``, which is made in every view and
always goes to bits 31:24. Each view is exact. A weight of 0 leaves
``(I_c * 65536 + 32768) >> 16 = I_c``, because the rounding term is below
2\ :sup:`16`. A weight of 65,536 gives
``(65536 * (G'_c - I_c) + I_c * 65536 + 32768) >> 16 = G'_c``. The composite
already reaches that weight (alpha 0 with blur 256), and ``M - I_c`` lies in
-255 to 255 like ``G_c - I_c``, so no register of the blend grows. As an
example, a pixel with matte byte 200 (C8h) gives C8C8C8C8h in view 3, and in
view 2 the four pixels of a quad all give the color ``G(y, x)`` of its set.

The compositor can still be composing the last quad rows of a stripe after the
core has taken the next stripe's settings, so the view travels with the sets
like the blur, rather than from the settings copy straight to the compositor.
The upsampler copies it from the settings copy into every coefficient set that
it makes, and the set carries it through the set FIFO and the quad set register
into the pipeline. The new RTL flops are:

=============================  ======================================  =====
Unit                           Holds the view in                       Flops
=============================  ======================================  =====
Register block                 VIEW, its write select, the held set    5
Settings                       the core's settings copy                2
Compositor                     the 16 set FIFO entries                 32
Compositor                     the quad set register                   2
Compositor                     stages 1 and 2 (two flops each)         4
=============================  ======================================  =====

The view is spent at stage 3, so stages 3 to 5 carry no view. The stage
count, the latency and the throughput are those of release 1.1. Because VIEW
is a settings register, a VIEW write drains the running stripe as a BLUR write
does, and the overlap condition of section "Passes" stays as built.

The slot
--------

The block takes one full-resolution pixel every 2 cycles, so one low-resolution
window is needed every 8 cycles. All window-rate units share a free-running
slot counter of ``SLOT_CYCLES`` cycles. The box-sum starts a column only at the
first cycle of a slot, and emits at most one window token per slot, on that
cycle. The solve engine and the normalizer deliver each window's result exactly
``SOLVE_LATENCY_SLOTS`` slots later, also on the first cycle of a slot.

========================  ======  ======  ======
SOLVE_MULTIPLIERS         5       6       7
========================  ======  ======  ======
SLOT_CYCLES               9       8       8
Products per window       41      41      53
Multiplier cycles a slot  45      48      56
Cycles per pixel          2.25    2.0     2.0
========================  ======  ======  ======

Passes
------

The box-sum works in passes of W slots, one slot for each low-resolution
column. A pass that takes low-resolution row ``r`` of a stripe as its entering
row reads the row's pixels from ``u_pair_mem``, writes each into the history
ring, and, for ``r >= 4``, makes window row ``r - 4``. Because the horizontal
window runs four columns behind, the slot for column ``x`` of a pass emits
window ``x - 4`` of its own row for ``x >= 4``, and window ``W - 4 + x`` of the
previous pass's row for ``x < 4``.

Rows 0 to 3 of a stripe make no window. When row 4 enters, the column sums are
built from the ring and the entering row:

| ``stored = 4 * P(0) + P(1) + P(2) + P(3) + P(4)``, 9-row sum ``= stored + P(0)``

where ``P(j)`` are the 17 terms of row ``j``. From row 5 on, the leaving row is
``max(r - 8, 0)``, read from the ring.

The last four window rows of a stripe, ``H-4`` to ``H-1``, come from four
padding passes in which the entering row is row ``H-1`` again. The last
averaged coefficient row (quad row ``H-1``) needs one more pass in the
upsampler. What happens then depends on the next stripe:

* Overlap. If the first pixel of the next stripe has been accepted on the
  guide port by the time the first padding pass is due (that is, when the pass
  of row ``H-1`` ends), and no settings update is pending, padding pass ``k``
  (k = 0 to 3) runs together with the pass of the new stripe's row ``k``. Each
  slot reads the old leaving row from the history word and writes the new
  row's pixel into the ring position that the padding pass frees, in the same
  word access. The pass of the new stripe's row 4 then makes the new window
  row 0 and, in the upsampler, the old stripe's last averaged row. Back-to-back
  stripes therefore cost no extra pass.
* Drain alone. Otherwise the four padding passes and one more pass (in which
  the box-sum emits flush tokens that make the old stripe's last averaged row)
  run without new input. The guide port keeps accepting the next stripe's first
  rows until ``u_pair_mem`` is full, and then holds ``guide_ready`` low. A
  drain costs five passes after the pass of the stripe's last row. With
  compose in time and both clocks at their rated periods, the next stripe's
  start word is accepted at most 5.5 passes and 120 core cycles after the last
  guide word.

A stripe starts only with the settings that the core took before its first
pixel was accepted. A settings update that is pending when a stripe's first
pixel is at the guide port holds that pixel until the previous stripe has
fully drained (its last set made), then the core takes the update, then the
pixel is accepted. So every pixel of a stripe, to its last composed pixel, uses
one set of settings. The blur and view values travel with each coefficient
set, because the compose stream of the old stripe may still be running when
the new values are taken.

Compose delay bound
-------------------

The bound on the compose stream follows from the pipeline depth. The
low-resolution pixels of row ``r`` are made while guide row ``2r + 1`` passes
the reducer, and the box-sum takes them in its pass for row ``r``, which runs
on through guide row ``2r + 2``. That pass makes window row ``r - 4`` with a
lag of four columns plus two slots, the solve engine adds four slots, and the
upsampler makes the averaged set for quad ``(y, x)`` when the coefficients of
window ``(y + 1, x + 1)`` arrive. So the sets of quad row ``y`` come out during
the box-sum's pass for row ``y + 5`` (guide rows ``2y + 11`` and ``2y + 12``),
and the last one only once the first pixels of guide row ``2y + 13`` have been
reduced. The first set of a row is about 90 cycles behind the start of guide
row ``2y + 11``.

The set FIFO holds 16 sets, and the box-sum issues a window only while the sets
promised stay within it. Compose quad row ``y`` must therefore be offered by the
start of guide row ``2y + 11``. From then on the compositor takes one set every
8 cycles, as fast as they are made. Offered later, the FIFO fills after about
16 sets (128 cycles, 64 guide pixels), and then the guide stops. For the last
five quad rows of a stripe the bound is the start of the stripe's last guide
row, because their sets are made by the padding passes, which may have to run
without any further guide row.

Window tokens
-------------

Each window token carries the column ``x``, and flags for the first row of a
stripe (``y = 0``), the last row (``y = H-1``), the last column
(``x = W-1``), a flush token (no window; drain pass only) and
``closes_previous`` (the token also completes the previous stripe's last
averaged row: set on the tokens of window row 0 of an overlapping stripe and
on flush tokens).

The upsampler turns token ``(y, x)`` into sets as follows.

* For ``y >= 1``, or for ``y = 0`` with ``closes_previous``: no set for
  ``x = 0``, the set for ``(y', x-1)`` for ``1 <= x <= W-1``, and for
  ``x = W-1`` the set for ``(y', W-1)`` as well. ``y'`` is ``y - 1``, or the
  previous stripe's ``H - 1``.
* For ``y = 0`` without ``closes_previous``: no set.

Every token is therefore worth a number of sets known when it is issued. The
set FIFO ahead of the compositor holds 16 sets. The box-sum issues a token
only if the sets already promised (made or yet to be made, and not yet taken by
the compositor) plus two stay within 16, so the FIFO can never overflow.

Rate conversion in u_pair_mem
-----------------------------

In even rows the reducer writes the pair sums (two 9-bit colors, matte and flag
of each pixel pair) into word ``x`` of ``u_pair_mem``. In odd rows it reads
word ``x``, adds the odd pair and writes the finished low-resolution pixel
back into word ``x``. The box-sum reads word ``x`` for the pass of that row
through a 4-entry prefetch FIFO, which reads ahead of the box-sum's slot. The
next even row must not overwrite word ``x`` before it has been read, and
``guide_ready`` is held low while that would happen. At one pixel every two
cycles the port sees 3 accesses a slot in even rows and 5 in odd rows.

The guide port accepts at most one pixel every two cycles.

Memories
--------

All eight memories are single-port, one access per cycle, with one word per
low-resolution column. Read data is captured in a register one cycle after the
address, through at most a 2:1 bank select and three further gates.

================  ===================  ================================================
Instance          Macro                Contents of word x
================  ===================  ================================================
u_pair_mem        fakeram7_256x32      pair sums of the even row, then the finished pixel
u_history_lo      fakeram_256x128      low-resolution pixels of ring rows 0 to 3
u_history_hi      fakeram_256x128      ring rows 4 to 7
u_colsum_lo       fakeram_256x128      stored column sums, first 128 bits
u_colsum_hi       fakeram_256x128      stored column sums, next 128 bits
u_colsum_ext      fakeram7_256x32      stored column sums, last bits (274 in all)
u_coef_mem        fakeram_256x128      A_r, A_g, A_b, B of the two previous rows
u_upsample_mem    fakeram7_256x32      background color of the previous row
================  ===================  ================================================

The macros have no write mask, so every update is a read followed by a
full-word write.

The column-sum word packs whole fields, lowest first:

================  ==================================================================
Macro             Fields (bits)
================  ==================================================================
u_colsum_lo       rr, rg, rb, gg, gb (22 each), r (13), f (5): 128 bits
u_colsum_hi       bb (22), rp, gp, bp (17 each), g, b, fr, fg (13 each): 125 bits
u_colsum_ext      fb (13), p (8): 21 bits
================  ==================================================================

Unused bits are written as 0. A history word holds ring row ``j`` in bits
``32(j mod 4) + 31 .. 32(j mod 4)`` of ``u_history_lo`` (rows 0 to 3) or
``u_history_hi`` (rows 4 to 7). Ring row of stripe row ``r`` is
``(base + r) mod 8``, where ``base`` moves on by H at every stripe end, so
that the new stripe's rows fill the ring positions that the padding passes
free. ``u_coef_mem`` holds, for each of A_r, A_g, A_b and B, the older row in
the upper and the newer row in the lower 16 bits of a 32-bit field, A_r in
bits 127:96 down to B in 31:0.

Accesses in one slot of 8 cycles, for the slot that takes column x (t is the
slot's first cycle):

==========  ==========================  ==========================  ==================  =====================
Cycle       u_pair_mem, even row        u_pair_mem, odd row         u_history_lo/hi     u_colsum_lo/hi/ext
==========  ==========================  ==========================  ==================  =====================
t           prefetch read               prefetch read               write (new row)
t+1         reducer write (pair sums)   reducer write (pixel)
t+2                                     reducer read
t+5         reducer write               reducer write
t+6                                     reducer read                read column x+1     read column x+1
t+7                                                                                     write column x
==========  ==========================  ==========================  ==================  =====================

The reducer's accesses follow the guide stream, so their cycles shift with its
phase against the slot, and the prefetch takes any free cycle. That is 3
accesses a slot in even rows and 5 in odd rows. The upsampler reads word x of
``u_coef_mem`` and ``u_upsample_mem`` at t+1, captures the data at t+2 and
writes the word back at t+3 (flush tokens write nothing). With 9-cycle slots
the box-sum reads at t+7 and writes the column sums at t+8.

Settings
--------

The core holds a copy of width, height, regularization, blur, view and
enable. It takes a new copy from the register block through a request and
acknowledge handshake: the register block holds the values stable and raises a
request, which the core synchronizes. The core takes the values only between
stripes (or after its own reset), then acknowledges. The register block raises
a request after a group of writes to the settings registers and whenever the
core reports, through a synchronizer, that it has no valid copy (after a core
reset). Writes in back-to-back bus cycles form a group, and the request rises
only in a cycle in which no write completes, so one transfer carries the whole
group. The core accepts no guide pixel until it holds a valid copy. A second
synchronized level, high from a write until its transfer is done, holds a
start-of-stripe word at the port, so that a group of writes is never split
across a stripe start.

A stripe counts as in progress from the edge at which the guide port accepts
its first word until its last set is made, including the windows inside the
solve engine, and the settings stay unchanged for that time. The guide port's
ready is a register, so a start word can be accepted in the cycle after the
hold has risen. Such a word still starts its stripe when it reaches the head
of the port buffer, and the take waits from that edge, and in every cycle in
which the port may accept a start word. No stripe starts in the cycle in which
a new copy loads.

The regularization register has a lower bound ``REG_MIN``. A smaller value is
stored as ``REG_MIN``. At and above it, the model's accuracy against a
floating-point guided filter meets the figures in the section "Accuracy".

Resets
------

``core_rst_n`` is asserted asynchronously and released through a two-flop
reset synchronizer. ``fabric_rst_n`` is released synchronously to
``fabric_clk`` by the fabric and is used directly as a synchronous reset.

A core reset alone empties every pipeline, drops the window, set and pixel
state, and holds every ready low until the block can take a transfer. The
readies are gated by the synchronizer's output, which the reset sets
asynchronously, so they fall without waiting for a clock edge. The register
block keeps its values, and the core takes them again, through the transfer
that is up at the release or a new one, before it accepts a guide pixel. The line buffer is reset together
with the core, and restarts both streams at the first pixel of a stripe.

A fabric reset alone returns the registers to their defaults and holds
``hreadyout`` high. It drops a request that was up, but the core may already
be taking it, because the request reaches the core through a synchronizer. The
take comes at most three ``core_clk`` cycles after the drop and the copy loads
one cycle later, so the register block starts no transfer in the first seven
``fabric_clk`` cycles after the reset's release, and the held values stay
stable until the copy is done. The reset itself raises no request, so the core
keeps the values that it last took.

Start of stripe
---------------

The first guide word after a core reset, and the first after the last pixel of
a stripe, must have bit 31 set. A word without it there is accepted and
dropped. Bit 31 on any other guide word is ignored. The compose stream carries
the same bit, and the compositor does not read it.

Units and their connections
---------------------------

Every unit runs on ``core_clk`` with the synchronous reset ``rst`` (active
high, from the reset synchronizer) except the register block, which runs on
``fabric_clk``. Types are those of ``rfc_pkg``. The top, ``rfc``, holds the
eight memory wrappers, the slot counter, the settings handshake and the units.
The slot counter gives ``slot_start`` on the first cycle of every slot and
``slot_phase`` (0 to ``SLOT_CYCLES - 1``).

.. code-block:: systemverilog

   module rfc_reducer (
     input  clk, rst,
     input  guide_valid, input [31:0] guide_data, output guide_ready,   // port, through a skid buffer
     input  settings_t settings, input start_allowed,                   // start_allowed gates a start-of-stripe word
     output stripe_start_accepted,                                      // one-cycle pulse
     output stripe_active,                                              // a stripe's guide rows are not all in
     output pixel_valid, output [31:0] pixel_data, output pixel_first,  // low-resolution pixels in raster order,
     input  pixel_ready,                                                //   pixel_first on (0, 0) of a stripe
     output pair_ce, pair_we, output [7:0] pair_addr, output [31:0] pair_wdata, input [31:0] pair_rdata);

   module rfc_boxsum (
     input  clk, rst, slot_start, input settings_t settings,
     input  pixel_valid, input [31:0] pixel_data, input pixel_first, output pixel_ready,
     input  stripe_start_accepted, input set_taken, input test_enable,
     output busy,                                                       // a stripe's windows or flush tokens are not all out
     output window_valid, output window_tag_t window_tag,               // window_valid on slot_start only; data held for the slot
     output guide_sums_t guide_sums, output background_sums_t background_sums,
     // history_lo/hi and colsum_lo/hi/ext memory ports: ce, we, addr[7:0], wdata, rdata
     ...);

   module rfc_solve #(SOLVE_MULTIPLIERS, SLOT_CYCLES) (
     input  clk, rst, slot_start, test_enable, input [28:0] regularization_scaled,   // reg * 6561
     input  window_valid, input window_tag_t window_tag, input guide_sums_t guide_sums,
     output coefficients_valid, output window_tag_t coefficients_tag, output coefficients_t coefficients);
     // coefficients_valid exactly SOLVE_LATENCY_SLOTS slots after window_valid, on slot_start

   module rfc_normalizer #(SLOT_CYCLES) (
     input  clk, rst, slot_start, test_enable,
     input  window_valid, input background_sums_t background_sums, input [16:0] sum_r, sum_g, sum_b,
     output background_valid, output color_t background);               // same timing as rfc_solve's output

   module rfc_upsampler (
     input  clk, rst, slot_start, test_enable, input settings_t settings,
     input  coefficients_valid, input window_tag_t coefficients_tag, input coefficients_t coefficients,
     input  color_t background,
     output set_valid, output coefficient_set_t set_data,               // up to two sets a slot, never in one cycle
     output busy,
     // coef_mem (128 bits) and upsample_mem (32 bits) ports
     ...);

   module rfc_compositor (
     input  clk, rst, test_enable,
     input  set_valid, input coefficient_set_t set_data, output set_taken,   // 16-set FIFO inside
     input  compose_valid, input [31:0] compose_data, output compose_ready,
     output result_valid, output [31:0] result_data, input result_ready);

   module rfc_registers (                                              // fabric_clk, AHB-Lite slave
     input  fabric_clk, fabric_rst_n, <AHB-Lite signals>,
     output request, output settings_t held_settings,                   // held stable while request is high
     output update_waiting,                                             // from a write until its transfer is taken
     input  acknowledge_sync, core_needs_settings_sync, core_busy_sync);

   module rfc_settings (                                               // core side of the handshake
     input  clk, rst, test_enable,
     input  request_sync, input settings_t held_settings, input stripe_active,
     output acknowledge, output needs_settings, output settings_t settings,
     output [28:0] regularization_scaled, output settings_valid);

Accuracy
--------

The bit-true model is compared with a floating-point guided filter that works
on the same low-resolution pixels, with the same clamped 9x9 windows, the same
clamped 3x3 averaging of ``a`` and ``b`` and the same clamping of the matte to
0 to 255. Its ``eps`` is the regularization register, in units of the 9-bit
color squared, and its matte is rounded to a byte. Errors are counted over the
pixels whose quad averages at least one window with a nonzero ``a``, because
elsewhere both give the window's mean matte exactly. The matte error is in
units of 1/255, taken as the 99th percentile of the worst test stripe and as
the largest error over all of them. The error of ``a`` is the largest of the
three components in units of 2\ :sup:`-14` (one step of ``A_i``), over all
windows with a nonzero ``a``.

=====  =====  =====  ======  =====  =====  =====  ======  =====
\      six multipliers              seven multipliers
-----  ---------------------------  ---------------------------
reg    matte  matte  a       a      matte  matte  a       a
\      p99    max    p99     max    p99    max    p99     max
=====  =====  =====  ======  =====  =====  =====  ======  =====
1      212    215    1859    32420  17     24     661     4166
2      99     129    639     4841   3      5      282     880
3      31     35     353     1217   2      3      157     573
4      28     40     230     1035   2      2      108     297
16     8      10     23      64     2      2      12.6    36
32     4      4      7.1     19     2      2      4.4     12
48     3      3      3.9     12     2      2      2.3     5
64     2      3      2.4     7      2      2      1.6     3
128    2      3      1.1     2      2      2      0.8     1
1024   2      2      0.5     1      2      2      0.5     1
4096   2      2      0.5     1      2      2      0.5     1
=====  =====  =====  ======  =====  =====  =====  ======  =====

The criterion is a matte error of at most 2 at the 99th percentile of every
test stripe and at most 8 on any pixel, at the bound and at every larger value
of the sweep. With six multipliers, and with five, which use the same
arithmetic, it holds from 64 over the sweep. Seven multipliers would allow a
bound of 3, but ``REG_MIN`` is 64 at every multiplier count.

Edges of high contrast near the gray axis, of the kind the sweep holds six of,
can exceed the 99th percentile limit with six multipliers below 256, while
every pixel stays within the limit of 8. Gray 38 against gray 240 at 64 gives 3
at the 99th percentile and 3 at most, and gray 1 against gray 250 gives 4 and 5
at 64 and 3 and 4 at 72. In the terms of ``two_color_edge`` in
``model/accuracy.py`` they are ``((38, 38, 38), (240, 240, 240), 4.54 + pi,
6.0, 3)`` and ``((1, 1, 1), (250, 250, 250), 3.46 + pi, 1.0, 2)``. With seven
multipliers both give 2 at the 99th percentile and 2 at most.

A survey of 12,000 random edges of that kind, each taken at one random
regularization in each range below, gives the share that misses the criterion
with six multipliers. Seven multipliers ran on every tenth edge and none missed
it in any range, with a largest error of 3.

==============  ===========  ============  =======  =======
Regularization  Edges        Missed        Worst    Worst
\                                          p99      max
==============  ===========  ============  =======  =======
64              12,000       712 (1/17)    6        6
65 to 79        12,000       632 (1/19)    4        5
80 to 95        12,000       141 (1/85)    3        4
96 to 127       12,000       18 (1/667)    3        3
128 to 191      12,000       10 (1/1200)   3        3
192 to 255      12,000       0             2        3
256 to 4096     12,000       0             2        3
==============  ===========  ============  =======  =======

The edges are dark gray 0 to 49 against bright gray 180 to 255 (half of them),
or each channel 0 to 29 against 225 to 255, at any angle, an offset of -10 to
10 pixels and a band of 2 to 6, a quarter of them with Gaussian noise of sigma
up to 3. The survey is printed by ``model/edge_survey.py`` (``make
edge-survey``), and the figures above are its run at commit 6625b06, kept in
``runs/edge-survey.txt``.

At small regularization the error comes from dark-to-bright edges near the
gray axis. Their covariance is close to rank one, so the cofactors are small differences
of large products, and the 18-bit cofactors of step 3 lose about
log2(variance / reg) bits. Seven multipliers keep them at 35 bits, and only
the 18-bit covariances limit the result. At large regularization the error
settles at 2. That is the resolution of the averaged coefficients, because one
step of each ``Abar_i`` moves the matte of a bright pixel by almost one unit.

The sweep covered 32 stripes of 96 x 64 pixels at 20 regularization values
from 1 to 4096: 15 two-color edges at various angles and offsets (6 of them
dark against bright), 13 subjects with a lobed outline over contrasting or
similar backgrounds, some with color gradients and Gaussian noise of sigma 4
to 15, 2 smooth gradients under a wide unknown band, and 2 noise fields
(sigma 8 and 60) with a random trimap. It did not cover photographs, thin
structures such as hair, wider stripes, regularization above 4096, or the
color outputs, whose arithmetic has no approximation beyond the rounding of
the blend. The table is printed by ``model/accuracy.py``.

Solve schedule
--------------

Every step of a window runs at a fixed offset from its arrival (offset 0 is
the ``slot_start`` of ``window_valid``), so the schedule repeats every slot and
the multiplier bank serves the four windows in flight. The tables give, for
each phase of the slot (offset modulo ``SLOT_CYCLES``) and each multiplier, the
product whose operands enter then and, in parentheses, the slot of its window
(offset divided by ``SLOT_CYCLES``). ``Cij`` is ``S_i*S_j``, ``Vi`` is
``S_i*S_p``, ``Akk+`` and ``Akk-`` are the two products of cofactor ``Akk`` in
the order of step 3, ``Dj`` is ``c0j*A'0j``, ``ni.j`` is ``v_j`` times the
``j``-th cofactor of ``n_i`` (with seven multipliers ``h`` and ``l`` for the
high and low part of the cofactor), ``dx0`` is ``d*x0``, ``x0t`` is
``x0*t``, ``Pi`` is ``n'_i*x1`` plus the rounding term ``2^(-h-1)``, and ``Ti``
is ``A_i*S_i``. The covariance, cross, minus cofactor, ``dx0`` and ``T``
products are made negated. A product is in its multiplier's register two
cycles after its operands, and its adder or user takes it then.

SOLVE_MULTIPLIERS 5 (SLOT_CYCLES 9), 41 products:

=====  ========  ========  ========  ========  ========
Phase  m0        m1        m2        m3        m4
=====  ========  ========  ========  ========  ========
0      Crr (0)   Crg (0)   Crb (0)   Cgg (0)   Cgb (0)
1      Cbb (0)   dx0 (2)   n1.0 (2)  n1.1 (2)  n1.2 (2)
2      Vr (0)    Vg (0)    Tr (3)    Tg (3)    Tb (3)
3      Vb (0)    x0t (2)   n2.0 (2)  n2.1 (2)  n2.2 (2)
4      D0 (1)    D1 (1)    D2 (1)    -         -
5      n0.0 (1)  n0.1 (1)  n0.2 (1)  -         -
6      A00+ (0)  A00- (0)  A11+ (0)  A11- (0)  A22+ (0)
7      A22- (0)  A01+ (0)  A01- (0)  A02+ (0)  A02- (0)
8      A12+ (0)  A12- (0)  Pr (2)    Pg (2)    Pb (2)
=====  ========  ========  ========  ========  ========

SOLVE_MULTIPLIERS 6 (SLOT_CYCLES 8), 41 products:

=====  ========  ========  ========  ========  ========  ========
Phase  m0        m1        m2        m3        m4        m5
=====  ========  ========  ========  ========  ========  ========
0      Crr (0)   Crg (0)   Crb (0)   Cgg (0)   Cgb (0)   Cbb (0)
1      Vr (0)    Vg (0)    Vb (0)    dx0 (2)   -         -
2      Tr (3)    Tg (3)    Tb (3)    -         -         -
3      D0 (1)    D1 (1)    D2 (1)    x0t (2)   -         -
4      n0.0 (1)  n0.1 (1)  n0.2 (1)  n1.0 (1)  n1.1 (1)  n1.2 (1)
5      A00+ (0)  A00- (0)  A11+ (0)  A11- (0)  A22+ (0)  A22- (0)
6      A01+ (0)  A01- (0)  A02+ (0)  A02- (0)  A12+ (0)  A12- (0)
7      Pr (2)    Pg (2)    Pb (2)    n2.0 (1)  n2.1 (1)  n2.2 (1)
=====  ========  ========  ========  ========  ========  ========

SOLVE_MULTIPLIERS 7 (SLOT_CYCLES 8), 53 products:

=====  ========  ========  ========  ========  ========  ========  =======
Phase  m0        m1        m2        m3        m4        m5        m6
=====  ========  ========  ========  ========  ========  ========  =======
0      Crr (0)   Crg (0)   Crb (0)   Cgg (0)   Cgb (0)   Cbb (0)   Vr (0)
1      n1l0 (2)  n1l1 (2)  n1l2 (2)  n2h0 (2)  n2h1 (2)  n2h2 (2)  dx0 (2)
2      n2l0 (2)  n2l1 (2)  n2l2 (2)  Tr (3)    Tg (3)    Tb (3)    Vg (0)
3      D0h (1)   D1h (1)   D2h (1)   D0l (1)   D1l (1)   D2l (1)   x0t (2)
4      n0h0 (1)  n0h1 (1)  n0h2 (1)  n0l0 (1)  n0l1 (1)  n0l2 (1)  Vb (0)
5      A00+ (0)  A00- (0)  A11+ (0)  A11- (0)  A22+ (0)  A22- (0)  -
6      A01+ (0)  A01- (0)  A02+ (0)  A02- (0)  A12+ (0)  A12- (0)  -
7      Pr (2)    Pg (2)    Pb (2)    n1h0 (1)  n1h1 (1)  n1h2 (1)  -
=====  ========  ========  ========  ========  ========  ========  =======

The other steps, one cycle each, at these offsets:

===========================================  ==============  ============  ============
Step (for SOLVE_MULTIPLIERS)                 5               6             7
===========================================  ==============  ============  ============
Covariance adders; cross adders              2, 3; 4, 5      2; 3          2; 2, 4, 6
``s1``, ``c``; ``s3``; ``v``                 4, 5; 6; 13     3, 4; 4; 11   3, 4; 7; 10
Cofactor adders, ``s2``, ``A'``              8-10, 11, 12    7-8, 9, 10    7-8, 9, 10
Determinant sum, ``k``, ``d``, seed          15 to 18        13 to 16      13 to 16
``x1``                                       23              21            21
Numerator sums                               16, 21, 23      14, 17        14, 17-20
``s4``, ``n'``, ``h``                        24, 25, 25      18, 19, 20    21, 22, 22
Scaling of ``A_i``                           28              25            25
``U``, ``W = U' * 809 + 32768``              31, 32          28, 29        28, 29
Output registers                             35              31            31
===========================================  ==============  ============  ============

With five multipliers the plus product of ``A22`` is made a cycle before its
minus product and waits in a register. The coefficients are loaded into the
output registers at offset ``4 * SLOT_CYCLES - 1`` and appear with
``coefficients_valid`` on the ``slot_start`` four slots after ``window_valid``:
a latency of 36 cycles with five multipliers and 32 with six and seven. The
longest chain (covariances, cofactors, determinant, reciprocal, scaling,
offset) has ``W`` ready two cycles (five) or one cycle (six, seven) before
that load.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README, with
``SOLVE_MULTIPLIERS`` = 6. The last change before the freeze registers the
box-sum's column-sum controls a cycle early, from the next phase count and
the next front-slot flags; its reason is the worst setup path of the
sign-off trial (``u_boxsum.phase_count`` to ``u_column.entering``, -46.8 ps at
SS, runs/signoff-trial-1.rst). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the testbench's line
and branch coverage (at least 90% each) runs in CI.

Synthesis of the frozen RTL, and the 2:1 outline whose core holds it at 53%
(``build/rfc/reports/floorplan_size.txt`` of ``make floorplan``):

==========================================================  ===================
Synthesized standard-cell area                              8,558.4 um2
Macro area (5 x 1,404.5 + 3 x 351.1 um2 of LEF outlines)    8,075.8 um2
Core area at 53%                                            31,385.2 um2
Core, width x height (460 rows)                             252.72 x 124.20 um
Die, width x height (2:1)                                   257.04 x 128.52 um
Die area                                                    33,034.8 um2
==========================================================  ===================

Size
----

The plan estimated about 52,000 cells as placed. Synthesis of the frozen RTL
at six multipliers gives 64,661 standard cells, and the estimate is corrected
here unit by unit. The synthesized counts come from ``make unit-cells``, which
gives each logic cell of the flat netlist to the unit of the nearest register
or macro input that it feeds (the netlist keeps the register names, not the
hierarchy). The design is neither padded nor cut to reach a figure.

========================  ========  ===========  ======================================================
Unit                      Planned   Synthesized  Reason for the difference
========================  ========  ===========  ======================================================
Solve engine              22,000    23,830       six multipliers at about 1,600 cells each, as planned,
                                                 with the cofactor adders and the window registers
Product and box-sum       12,000    19,309       4,844 flops: the 9-deep delay line of 17 terms at the
                                                 growth width and the running sums
Compositor                4,000     12,826       the 16-entry coefficient set FIFO (1,552 flops) and
                                                 seven small multipliers (three matte products, the
                                                 blend weight and three blends)
Normalizer                3,000     2,862
Upsampler                 3,000     1,948
Reducer, stream buffers   2,500     1,945
Registers, settings,      1,500     1,941
crossings, top level
Total synthesized         48,000    64,661
========================  ========  ===========  ======================================================

The plan's remaining 4,000 cells were for placement buffers, the clock tree
and 800 hold buffers at the macro inputs. The layout adds about 25,000 cells
instead, most of them hold buffers on the scan and functional paths at the
fast corner. The breakdown by class is in the run record of each full pass
(``scripts/area_breakdown.py``). The size check holds the synthesized count,
buffers and ties aside, to 78,000 cells (1.5 times the plan's 52,000).

