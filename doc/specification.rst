.. ----------------------------------------------------------------------------
.. specification.rst  Arnprior-XAE block specification
.. ----------------------------------------------------------------------------

=================================
Arnprior-XAE block specification
=================================

1. Design
=========

Arnprior-XAE is the position-embedded cross-attention engine of the camera
bird's-eye-view detection SoC. It attends 512 object queries of one 32-wide
attention head over a frame of image tokens. Before a token key is used, the
block adds a position embedding computed from the token's camera and pixel
coordinate. The block is built on ASAP7 with OpenROAD-flow-scripts and runs
at 800 MHz.

The block has two levels. The top level ``xae_top`` holds the position
encoder, the APB register interface, the stream ports and the output merge.
Eight copies of the hardened partition ``xae_slice`` each hold 64 queries and
compute their attention. All eight copies share one layout, so the partition
is closed once and placed eight times.

The stream ports, registers and reset behaviour seen by software and by the
neighbouring blocks are given in the Arnprior-XAE interface specification.
This document gives the arithmetic, the internal schedule, the floorplan,
the clocking and the budgets.

2. Operation
============

A frame is processed in three phases.

1. Query load. The 512 queries of the frame arrive on the query stream in
   index order. The top broadcasts each query to all partitions, and the
   partition whose ``slice_id`` equals bits 8 to 6 of the index writes it to
   its query memory at bits 5 to 0.
2. Tiles. Tokens arrive in tiles of 32 keys followed by the 32 values of the
   same tokens. The position encoder adds the embedding to each key. The top
   broadcasts keys and values to both rows of partitions, with at least one
   idle cycle between two broadcast beats. Each partition writes the tile into
   the free half of its double-buffered key and value memories and scores it
   against its 64 queries.
3. Output. After the last tile of the frame, every partition normalizes its
   64 result rows to BF16 and sends them east. The top merges the two row
   chains into the output stream.

Every frame loads a new set of 512 queries. The token stream is not accepted
after reset, and after the last token of a frame, until the 512th query of
the next set has been broadcast. The query stream is accepted only from reset,
or from the time the previous frame's last row has left the output port,
until the 512th query has been accepted.

The frame phase is visible in the ``STATUS`` register.

3. Arithmetic
=============

All formats below are exact. The reference model and the RTL give identical
bits for every input.

3.1 Scores
----------

Queries, keys and values are vectors of 32 signed 8-bit integers. A query
``q`` and a key ``k`` give the dot product ``d = sum(q[i] * k[i])``, a signed
21-bit value. The score is

.. code-block:: text

   s = min(d >>> 8, 2047)

where ``>>>`` is an arithmetic shift (rounding toward minus infinity). The
score is a signed 12-bit number in units of 1/16 of a base-2 exponent, so
that a key's weight is ``2^(s/16)`` relative to a score of zero.

3.2 Exponent function
---------------------

For a difference ``x <= 0`` of two scores, the exponent function is

.. code-block:: text

   n = (-x) >> 4         integer part
   f = (-x) & 15         fraction, in 1/16
   E(x) = T[f] >> n      0 when n >= 9

with the 16-entry table ``T[f] = round(256 * 2^(-f/16))``:

.. code-block:: text

   f     0    1    2    3    4    5    6    7
   T   256  245  235  225  215  206  197  189
   f     8    9   10   11   12   13   14   15
   T   181  173  166  159  152  146  140  134

``E`` is an unsigned 9-bit probability in units of 1/256, so ``E(0) = 256``
is 1.0.

3.3 Running state
-----------------

Each query holds a running maximum ``m`` (signed 12 bits), a running sum
``l`` (unsigned 16 bits) and 32 output accumulators ``o[j]`` (signed 24
bits). At the first key of a frame the state is ``m = -2048``, ``l = 0`` and
``o[j] = 0``.

For each key ``k`` with value ``v`` and score ``s``, in order, the state is
updated as follows.

.. code-block:: text

   m'    = max(m, s)
   alpha = E(m - m')
   p     = E(s - m')
   l'    = min(65535, ((l * alpha) >> 8) + p)
   o'[j] = sat24(((o[j] * alpha) >>> 8) + p * v[j])

``sat24`` clamps to the range -8,388,608 to 8,388,607. Keys are taken in
tile order, and within a tile in token order 0 to 31.

Because each key adds at most 256 to the sum and at most 32,768 in
magnitude to an accumulator, neither saturates in a frame of at most 255
keys. The longest frame that is exact is therefore 7 tiles (224 keys).
Longer frames are accepted, and their sums and accumulators saturate as
stated.

The maximum and the sum share one 28-bit word of the state memory, with
``m`` in bits 11 to 0 and ``l`` in bits 27 to 12. The 32 accumulators take
768 bits, with ``o[j]`` in bits ``24j+23`` to ``24j`` across the three output
state memories (memory ``n`` holds bits ``256n+255`` to ``256n``).

3.4 Normalization
-----------------

After the last tile, each output ``y[j] = o[j] / l`` is formed as a BF16
number. The sum is at least 256 after the first key, so the division is
always defined. The steps are:

1. Sum. ``ks`` is the position of the leading one of ``l`` (8 to 15).
   ``ms = l >> (ks - 7)`` is the 8-bit mantissa (128 to 255), truncated.
   The reciprocal is ``r = floor(32768 / ms)`` (128 to 256).
2. Output. If ``o[j] = 0`` the result is ``0x0000``. Otherwise the sign is
   taken, ``a = |o[j]|`` (up to 2^23), ``ka`` is the position of the leading
   one of ``a`` (0 to 23), and ``ma`` is ``a`` shifted so that its leading
   one is bit 7 (left for ``ka < 7``, right with truncation otherwise).
3. Product. ``P = ma * r`` lies in 16,384 to 65,280. If bit 15 of ``P`` is
   set, the mantissa is ``P[15:8]``, the round bit ``P[7]``, the sticky bits
   ``P[6:0]``, and ``e = ka - ks``. Otherwise they are ``P[14:7]``,
   ``P[6]``, ``P[5:0]``, and ``e = ka - ks - 1``.
4. Rounding. The 7 fraction bits below the leading one are rounded to the
   nearest value, ties to even. A carry out of the mantissa sets the fraction
   to zero and increments ``e``.
5. Packing. The result is ``{sign, e + 127, fraction}``. The exponent ``e``
   lies in -16 to 16, so every nonzero result is a normal number.

A row is the 32 results packed with ``y[j]`` in bits ``16j+15`` to ``16j``.

The truncations of ``ms``, ``r`` and ``ma`` give the product a relative error
of -1.6% to +0.8% before rounding, so a result can lie up to about 3.3 units
in the last place from the exact quotient. Results are judged against the
reference model, which follows these steps exactly, and never against the
exact quotient. The outputs are at most about 128 in magnitude, so ``e``
stays within -16 to 7 in practice.

3.5 Position encoder
--------------------

Each key's token carries a camera number ``c`` (0 to 7) and a pixel
coordinate ``u``, ``v`` (unsigned 11 bits). The camera's inverse projection
is three rows ``i`` (x, y, z) of four signed 16-bit entries
``a[i][0..2]`` and ``t[i]``, read from the parameter memory.

.. code-block:: text

   r[i]    = a[i][0] * u + a[i][1] * v + a[i][2] * 1024
   p[i][k] = (r[i] << k) + (t[i] << 14)          depth k = 0..3
   x[3k+i] = sat8(p[i][k] >>> 16)

The four depths are 1, 2, 4 and 8 units along the pixel's ray, so each pixel
gives twelve signed 8-bit inputs ``x[0..11]``. The matrix carries the BEV
scale, and the shift by 16 and the clamp to -128 to 127 map the BEV range
onto the INT8 inputs.

The MLP has 32 hidden and 32 output units with INT8 weights ``W1``, ``W2``
and signed 16-bit biases ``B1``, ``B2``. The shifts ``S1`` and ``S2`` (0 to
15) are fields of the ``CTRL`` register.

.. code-block:: text

   h[j] = min(127, max(0, (B1[j] + sum(W1[j][i] * x[i], i < 12)) >>> S1))
   e[j] = sat8((B2[j] + sum(W2[j][i] * h[i], i < 32)) >>> S2)
   key'[j] = sat8(key[j] + e[j])

Values pass the encoder unchanged.

The intermediate values need the following signed widths, which the model
and the RTL hold without overflow.

.. table:: Encoder widths

   ==================================  ============================  =====
   Quantity                            Range                         Bits
   ==================================  ============================  =====
   r[i]                                +-167,706,624                 29
   p[i][k]                             +-1,878,523,904               32
   B1[j] + sum(W1 x)                   -227,840 to 229,375           19
   B2[j] + sum(W2 h)                   -552,960 to 548,895           21
   ==================================  ============================  =====

3.6 Encoder schedule
--------------------

The encoder reads one 64-bit word, eight weights, per cycle from the
parameter memory, and applies each weight word to a batch of two keys with
16 multipliers. A batch reads 64 W1 words, 128 W2 words and 16 bias words,
and the three camera rows of each key. The camera rows are read every other
cycle, because one multiplier tree takes two passes for each row. Each bias
word is read ahead of the four units that it serves.

The ingress takes the two keys of a batch, waits until the encoder is idle,
and then broadcasts the encoded keys. A batch at the ingress takes the
following cycles. The last column gives the same steps for a batch of ``n``
keys. Four steps grow with the batch, and the key update at the end of the
drain takes one cycle for each key.

.. table:: Cycles of one batch

   ===========================================  ======  ==========
   Step                                         Cycles  Batch of n
   ===========================================  ======  ==========
   Token ready turnaround                       1       1
   Keys taken, one a cycle                      2       n
   Camera rows, 3 per key, every other cycle    12      6n
   Inputs settle                                1       1
   W1 and B1, 8 groups of 1 + 8 words           72      72
   Hidden units settle                          2       2
   W2 and B2, 8 groups of 1 + 16 words          136     136
   Pipeline drain and key update                7       5 + n
   Busy seen by the ingress                     1       1
   Keys broadcast, two cycles apart             3       2n - 1
   Total                                        237     217 + 10n
   ===========================================  ======  ==========

The encoder is busy for 230 of these cycles. The first encoded key leaves
the ingress 233 cycles after the batch's first key is accepted. A tile of 16
batches and its 32 values, taken every other cycle, takes 16 x 237 + 64 =
3,856 cycles from its first key to the first key of the next tile.

The partitions score a tile in 8,192 cycles, and the next tile must be in
their free buffers by then. The budget of the ingress is three quarters of
that, 6,144 cycles. The last quarter is kept for gaps in the token stream,
the credit round trip of section 4.2 and the latency of the broadcast chain
and the tile loaders, which the ingress cannot overlap with a batch.

The following table applies the last column above to each batch size. A
tile takes ``32/n`` batches of ``217 + 10n`` cycles and 64 cycles of values.
The rows for two and four keys were also measured in the testbench's
workload run, the four-key row with the encoder and ingress of commit
a6e602c. The row for one key is counted only. The batch of two is the
smallest within the budget.

.. table:: Tile cycles at the ingress by batch size

   =====  ===========  ============  ===========  =============
   Batch  Multipliers  Batch cycles  Tile cycles  Share of tile
   =====  ===========  ============  ===========  =============
   1      8            227           7,328        89%
   2      16           237           3,856        47%
   4      32           257           2,120        26%
   =====  ===========  ============  ===========  =============

The batch of two leaves 2,288 cycles of margin below the budget.

4. Partition schedule
=====================

4.1 Scoring
-----------

A partition scores one query-key pair every four cycles on 8 INT8 lanes. It
works through a tile query by query, 32 keys for each query, so a tile
against 64 queries takes 64 x 32 x 4 = 8,192 cycles. Cycle numbers in this
section and in section 4.3 count from the tile's first key read, so the key
of pair ``(q, k)`` is read in cycle ``128q + 4k``. The key and value memories
are each read once a pair, the value six cycles after the key, and the tile
loader writes them in the other cycles. A held beat that meets a read is
written in the next cycle, before the next broadcast beat arrives.

The four cycles of a pair take the elements in quarters, as the following
table gives. The score lanes add the products of a quarter in each cycle, and
the partial sums meet in a single register. Accumulator lane ``l`` (0 to 7)
updates element ``l + 8n`` in cycle ``n``, so it holds elements ``l``,
``l + 8``, ``l + 16`` and ``l + 24``. For a pair whose key is read in cycle
``K``, the score lanes run in cycles ``K + 2`` to ``K + 5`` and the score is
ready in cycle ``K + 7``. The accumulator lanes multiply in cycles ``K + 8``
to ``K + 11``, and each element is written in the cycle after its multiply.

.. table:: Elements by cycle of the pair

   =====  ===============  =====================
   Cycle  Score products   Accumulator elements
   =====  ===============  =====================
   0      0 to 7           0 to 7
   1      8 to 15          8 to 15
   2      16 to 23         16 to 23
   3      24 to 31         24 to 31
   =====  ===============  =====================

The running maximum, sum and accumulators of the current query are held in
registers while its 32 keys are scored. The next query's state is read into a
prefetch register together with the key of the current query's 17th pair, in
cycle ``128q + 64``. The state of query ``q`` is written to the memories 13
cycles after the key read of its last pair, in cycle ``128q + 137``. In that
cycle the accumulators hold the finished state of every element, because
elements 8 to 31 have had their last update and elements 0 to 7 take the
next query's first update only at the end of the cycle. No separate
write-back register is needed and one query follows the next with no idle
cycle. The store is timed from the query's own last pair and does not wait
for a next query, so query 63 is stored in cycle 8,201 in every tile,
including the last tile of a frame. Only the maximum is held in a 12-bit
register until the store, because the next query's first score replaces it
two cycles earlier.

At least one of ``alpha`` and ``p`` equals 256 in every update, because
either the maximum rises (``p = 256``) or it holds (``alpha = 256``). A score
equal to the maximum makes both 256 and is taken as a hold. Each lane
therefore uses one multiplier, for ``o * E`` or for ``E * v``. Each lane
registers its own copy of the operand selects and of the normalizer's
select, because a single register that drives all lanes cannot reach them
within the cycle.

In the first tile of a frame, the first pair of every query takes the
initial state of section 3.3 in place of the prefetch register, and no state
is prefetched for queries 1 to 63. In cycle 8,128 query 63 of that tile
still prefetches query 0 for the next tile, reading the state that query 0
stored in cycle 137. In the last tile of a frame query 63 makes no prefetch,
so a frame of one tile reads no state before its rows.

During the output drain the normalizer uses the eight lane multipliers,
which are idle then. The last pair of a frame multiplies in cycles 8,196 to
8,199 and writes its last elements in cycle 8,200. The normalizer takes the
multipliers from cycle 8,204, two cycles after its first state read
(section 4.3). Each forms two of the 16 mantissa products of a half row in
one cycle, with the two mantissas 16 bits apart in its 24-bit multiplicand,
so a half row still takes one cycle. The upper mantissa fills
the multiplicand's sign bit, so its product comes out short by ``r * 256``
modulo 2^16, and the rounding stage adds ``r`` back to its upper byte when
the element is nonzero.

The rescale of the accumulators and of the sum feeds itself once per pair,
every four cycles. Each is a loop of two register stages, the multiply and
then the add with its clamp. The two stages of an accumulator lane serve its
four elements in turn. No multicycle exception is needed.

If the next tile's buffer is full, its first key is read in cycle 8,192,
the cycle after the last pair of the current tile. A tile buffer becomes
free once the last value of its tile has been read, in cycle 8,194.

4.2 Tile credit
---------------

``credit_out`` of a partition is registered, and is high when the partition
has a free tile buffer and ``credit_in`` from its east neighbour is high. The
east-most partition's ``credit_in`` is tied high. A buffer is claimed by the
first key beat of a tile. After it receives a tile marked last, a partition
holds its free buffers unclaimed and its credit low until all 64 rows of the
frame have left it.

The top starts a tile only when both rows give credit. The broadcast heads
register the credit once more, so the claim of the east-most partition is
seen at the ingress 10 cycles after the top sends the key beat that makes
it. The ingress samples the credit in every cycle from the one after the
previous tile's beat 63 is accepted, and raises the token ready in the next
cycle only if both rows give credit. The previous tile claimed its buffers
with its first broadcast key, not with its first accepted token, and the 64
broadcast beats of a tile are at least two cycles apart. That key therefore
left the top at least 127 cycles before the first sample, and the credit
that the ingress reads includes every claim. With the encoder of section 3.6
and tokens offered in every cycle, the gap is 3,622 cycles.

4.3 Rows
--------

After the last tile, a partition reads the final state of each query in
index order, normalizes it (section 3.4) and sends it east as two 256-bit
halves, elements 0 to 15 first. The store of query 63 in cycle 8,201 of the
last tile starts the drain, and the first final-state read follows in cycle
8,202, so the single-port state memories never take a read and a write in
one cycle. Each partition registers the row chain once, at its east edge, in
a stage with a two-entry skid buffer and a registered ready. The stage takes
a whole row, both halves, from one source before it switches. When both its
own rows and rows from the west wait, it alternates between them row by row.

The path of a row from the final-state read to the east handshake, with no
contention, is budgeted as follows.

.. table:: Row latency budget of the west-most partition

   ================================  ========
   Step                              Cycles
   ================================  ========
   State read and normalization      5
   Own and three east stages         4
   Merge at the top                  2
   Second half, one cycle behind     1
   Total                             12
   ================================  ========

The bound is 14 cycles.

5. Memories
===========

All memories are single-port ASAP7 fakeram macros, each behind a wrapper
module of its type. A read gives its data in the cycle after the address.

.. table:: Memories

   ============  ==================  ====  ==========================================
   Memory        Macro               Per   Access
   ============  ==================  ====  ==========================================
   Query         fakeram7_64x256     1     Written in query load, read once a query
   Key           fakeram7_64x256     1     Two tiles, read every fourth cycle
   Value         fakeram7_64x256     1     Two tiles, read every fourth cycle
   Output state  fakeram7_64x256     3     One read and one write a query run
   Max and sum   fakeram7_64x28      1     One read and one write a query run
   Parameters    fakeram_256x64      top   Written over APB, read by the encoder
   ============  ==================  ====  ==========================================

The key and value memories hold tile buffer ``b`` at addresses ``32b`` to
``32b+31``, token ``t`` at ``32b+t``. The block holds 7 x 8 + 1 = 57 memories.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

.. table:: Clocks

   =====  =====  ========  ========  ==========================================
   Clock  Port   func      shift     Source
   =====  =====  ========  ========  ==========================================
   clk    clk    1.25 ns   10 ns     LPDDR5-6400 controller clock
   pclk   pclk   10 ns     10 ns     APB clock, asynchronous to clk
   =====  =====  ========  ========  ==========================================

Setup uncertainty is 38 ps and hold uncertainty 8 ps in both modes. Setup is
timed at SS (0.63 V, 100 C) with 5% OCV derates, hold at SS and FF. Clock
skew between any two registers of the block, across levels, is at most
100 ps.

6.2 Clock skew budget
---------------------

The 100 ps between any two registers of the block, memories included, is
split into parts that each level meets on its own. A part is the larger of
the early and the late spread (greatest less least latency) at SS and at
FF, the derates included, as the flat timing measures the whole.

.. table:: Clock skew budget

   ===========================================  ==========  =========
   Part                                         Budget, ps  Level
   ===========================================  ==========  =========
   Flip-flops and memories of one partition     70          xae_slice
   Clock pins of the eight partitions           10          xae_top
   Top registers outside the partitions' span   10          xae_top
   Margin for extraction and routing            10
   ===========================================  ==========  =========

Each level measures its parts at the clock tree stage and again on the
global routes, before detailed routing. A tree that misses a part stops the
run at the tree stage. The partition's span at each corner is written with
its timing views, and the top places its own registers inside it.

A memory clocked ahead of the registers that write it needs fewer hold
buffers on its inputs, because the memory's hold time is 50 ps. Its clock
may lead the partition's latest flip-flop by at most the partition's part
less 15 ps, and never comes after it. Input hold that this bound leaves is
repaired by hold buffers at global routing, and input setup by timing
repair.

The tree stage times the tree on a placement estimate. A branch net whose
loads lie far apart came out more than twice as slow once routed (22.8 ps
estimated, 53.9 ps routed, over 83 x 59 um in run ``clean-d2ad4ae``), so
every branch net wider than 60 um (width plus height of its loads) is cut
into parts within it, each on a buffer of its own, before the tree is
balanced.

6.3 Resets
----------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``. Both assertion and release pass a two-stage synchronizer in their
own domain, so every reset-driven output changes only at a clock edge. All
flip-flops use synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous one, and every flip-flop is on a scan chain.

The synchronized core reset first clears the stream ready outputs. One cycle
later it starts a reset pipeline of four registers in the central channel,
whose last stage is the partitions' ``rst_n``. Its four registers stand
side by side and hang on one strip's clock tap, so that no hop between them
sees the skew between the two strips' trees. Each partition registers it
once more. ``s_axis_qry_tready`` rises again at the edge at which that
partition stage releases, the seventh ``clk`` edge at which ``rst_n`` is
sampled high. The clock gate wrapper opens its gate while its domain's reset
is asserted, so every gated register sees the reset.

.. table:: Minimum reset lengths

   ========  ==============================  ==========================================
   Reset     Minimum low time                Covers
   ========  ==============================  ==========================================
   rst_n     32 clk cycles, and 40 ns        Synchronizer, pipeline, detection in pclk
   presetn   4 pclk cycles                   Synchronizer, detection in clk
   ========  ==============================  ==========================================

Both clocks run during reset. What a reset of one domain alone does is given
in the Arnprior-XAE interface specification, section 5.

6.4 Modes
---------

The mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. The mode ``shift``
holds ``test_mode`` at 1, drives both clock ports at the scan shift rate and
times the scan chains with ``scan_en`` free. Clock gates are built from
``ICGx1_ASAP7_75t_R`` with the test enable on ``test_mode``.

Scan uses eight chains in each partition and five at the top, four on
``clk`` and one on ``pclk``. At the top the chains of the four partitions of
a row are joined west to east, so the block has 21 chains. No chain mixes
clock domains or ends on the first stage of a synchronizer.

7. Timing budget
================

The clock period is 1,250 ps. After the 38 ps uncertainty, the port budgets
leave 712 ps inside the block for token inputs, 772 ps for query inputs and
652 ps for row outputs. A memory read gives its data about 240 ps after the
clock, with the 10% derate of its typical-only view.

A path between partitions starts at the east-edge register of one partition
and ends at the east-edge register of the next. The partition's port budgets
split the cycle between the driving and the receiving partition.

.. table:: Partition port budgets

   ===============================================  ==========  ==========
   Ports                                            Input, ps   Output, ps
   ===============================================  ==========  ==========
   bcast_in_*, row_in_valid/half/index/data         270
   row_out_ready, credit_in, rst_n, slice_id        270
   bcast_out_*, row_out_valid/half/index/data                   1000
   row_in_ready, credit_out                                     1000
   ===============================================  ==========  ==========

An output must therefore reach its pin 250 ps after the clock, less the
38 ps of uncertainty, which leaves room only for a register and a buffer. An
input has 942 ps to cross the partition to its east-edge register. The 20 ps
between them is the channel.

8. Floorplan
============

8.1 Partition
-------------

The six 64 x 256 memories stand in three columns of two. The west column
(key and query memories) and the centre column (value and state memory 0)
are placed MY so their pins face east, and the east column (state memories
1 and 2) is placed R0 so its pins face west. The score logic sits between
the west and centre columns, and the accumulators, state access and
normalizer between the centre and east columns, with the 64 x 28 memory at
the north edge of that band, above the columns. Broadcast and row inputs
are on the west edge and their outputs on the east edge, both on M6. The
clock, reset, test and identity pins are on the south edge on M5. The
registers that drive the broadcast and row outputs are placed in the free
rows along the east edge, above and below the east column, each in
the band nearest its pin.

The free width between the columns is shared by the two bands in proportion
to the cell area of their units: score, softmax, tile loader and broadcast
stage in the west band, and accumulators, normalizer and state access in the
east band. With eight lanes this gives 11.72 um and 35.41 um. A fixed share
of 0.45 for the score band, sized for sixteen lanes, overflowed global
routing beside the centre column (run ``grt-bands``).

The two memories of a column are 12.96 um apart. Over a memory only M6 runs
east-west, so the gap is the channel by which the score and accumulator
bands trade data across the centre column. With a gap of one row pair the
centre column's gap overflowed at global routing.

The width follows from the synthesized cell area, counted with scan
flip-flops, grown by the allowance for taps, repair, the clock tree and hold
buffers, divided by the 54% utilization, plus the 9,424 um2 of memories, all
over the core height. The allowance is the growth from synthesis to the
final layout of the last routed partition, run ``s1`` (5,358.1 um2 at
synthesis, 6,222.6 um2 on the final layout with 637 hold buffers, 1.16).
That run was laid out in the outline that the allowance of 1.13 gave
(149.040 um, from run ``trial-cebcff9``), came to 55.4%, and its global
route cleared its overflow only in the last of its 30 iterations. The
height is chosen so that the top comes out at 2.4:1 (8.2), and is a whole
number of reserved-track periods plus one tenth of a period, so the
partition keeps the reserved M6 tracks in both the R0 and the MX copy. The
outline below is derived from the eight-lane synthesis, run
``synth-2f7cdd8``. Run ``clean-d2ad4ae`` laid the partition out in it at
53.9%, and its global route cleared the overflow in 11 of 30 iterations.

.. table:: Partition outline

   =========================  ====================
   Item                       Value
   =========================  ====================
   Cell area at synthesis     5,358 um2
   Memory area                9,424 um2
   Area allowance             1.16
   Outline                    151.200 x 142.752 um
   Die area                   21,584 um2
   =========================  ====================

The die area is at most 21,830 um2. The sixteen-lane partition was
167.616 x 151.392 um, from 6,845 um2 of cells with an allowance of 1.20.

8.2 Top
-------

The partitions stand in two rows of four, the north row R0 and the south row
MX, with 10 um channels. A west strip holds the encoder, the parameter
memory, the APB unit and the broadcast heads, and an east strip holds the
row merge. Tokens and queries enter on the west edge, rows leave on the east
edge, and APB, clocks and scan are on the north edge.

The west strip is as wide as the cell area of its units needs at the
planned utilization over the core height, with the growth of the top's own
cells from synthesis to the final layout in run ``clean-1175498`` (1.22).
The east strip is set by routing
instead. Each bit of the output row can come from either chain, so about 512
nets cross the height of the central channel inside the strip, besides the
row merge's own wiring. At 12 um its vertical tracks overflowed by about
20,000 at global routing, and it is 36.288 um wide, which triples them. The
top's width is the west strip, four partitions, three channels and the east
strip, and its height two partitions, the central channel and the edge
bands. The outline below is the one that the 54% partition utilization, the
channels and the strips give, and is the top's outline goal.

.. table:: Top outline

   =========================  ====================
   Item                       Value
   =========================  ====================
   Partition                  151.200 x 142.752 um
   West strip                 39.744 um
   East strip                 36.288 um
   Outline                    717.120 x 302.080 um
   Die area                   216,627 um2
   Aspect                     2.37
   Channels                   10 um
   =========================  ====================

The die area is at most 219,000 um2 and the aspect lies between 2.3 and
2.5. The partition of 149.040 um gave 708.480 x 302.080 um (2.35:1) in run
``clean-1aacbcd``, and that of 152.496 um gave 725.760 x 302.080 um
(2.40:1) in run ``clean-a594483``. The sixteen-lane block was 794.880 x 319.360 um
(2.49:1).

9. Sizing
=========

The planned sizes were 27,000 cells in each partition and 16,000 at the top,
about 232,000 placed cells in all. The number of INT8 lanes in a partition
is the sizing parameter. Sixteen were planned, with eight accepted if trial
synthesis ran over. The first synthesis of the sixteen-lane partition
counted 52,526 cells, so the partition has eight lanes, one score every four
cycles and 8,192 cycles a tile. The cell counts below are from the runs
named.

.. table:: Cell counts

   ========================  ==========  ==========  ==========  =======  =======
   Level                     Synthesis   Placement   Final       Planned  Ceiling
   ========================  ==========  ==========  ==========  =======  =======
   xae_slice, 16 lanes       52,526      53,505                  27,000   54,000
   xae_slice, 8 lanes        39,689      42,512      52,960      27,000   54,000
   xae_slice, 8 lanes        39,689      42,384      46,168      27,000   54,000
   xae_slice, 8 lanes        39,689      42,384      46,378      27,000   54,000
   xae_slice, 8 lanes        39,689      43,005      46,075      27,000   54,000
   xae_top (own), batch 4    34,271      38,809                  16,000   32,000
   xae_top (own), batch 2    31,524      34,094      45,346      16,000   32,000
   xae_top (own), batch 2    31,524      34,151      37,018      16,000   32,000
   xae_top (own), batch 2    31,524      34,280      37,082      16,000   32,000
   xae_top (own), batch 2    31,524      34,191      37,058      16,000   32,000
   ========================  ==========  ==========  ==========  =======  =======

The sixteen-lane and four-key rows are from run ``place-0534a8b``. The
eight-lane and two-key rows are, in order, from runs ``clean-a594483``,
``clean-1aacbcd``, ``resume-9644a44`` and ``clean-d2ad4ae``. All but the
third are a ``make signoff`` from a clean checkout, and the third took the
placed partition of ``clean-1aacbcd`` and built the rest afresh. Run
``clean-d2ad4ae`` has the wider partition outline of section 8.1. All give the synthesis
counts of runs ``synth-2f7cdd8`` and ``synth-cadba4a``. Placement counts
include the placement stage's repair buffers, and final counts the clock
tree, the hold buffers and every later repair. Taps, fillers and macros
are not counted. In the eight-lane partition the accumulator lanes with
their multipliers are about 14,400 cells at synthesis and the normalizer
about 12,000.

The following table gives the block's totals and what each level gains
after placement in the last four runs.

.. table:: Block totals and growth after placement

   ==================================  ==============  ==============  ==============  ==============
   Figure                              clean-a594483   clean-1aacbcd   resume-9644a44  clean-d2ad4ae
   ==================================  ==============  ==============  ==============  ==============
   Block, placed                       374,190         373,223         373,352         378,231
   Block, final                        469,026         406,362         408,106         405,658
   Partition, gain after placement     10,448          3,784           3,994           3,070
   Partition, hold buffers (global     about 6,500     176             637             407
   route stage)
   Top, gain after placement           11,252          2,867           2,802           2,867
   Top, hold buffers (global route)    4,891           174             2,025           2,012
   ==================================  ==============  ==============  ==============  ==============

Run ``slice-hold`` reads the cause of the hold buffers of run
``clean-a594483``, most of them on memory write data and scan hops, and
run ``top-clock`` the register clock spread behind the top's. The bounded
memory clocks of run ``resume-9644a44`` (section 6.2) cost the partition
461 more hold buffers than run ``clean-1aacbcd``.

With eight lanes the partition is 57% over its planned size at placement
(run ``clean-a594483``) and within its ceiling. The top's own logic is 1.5% under its ceiling at
synthesis and 6.5% over it at placement, which adds 2,570 cells. Eight lanes is the end of the sizing parameter's
range, so the planned sizes are corrected here to the measured placement
counts of run ``clean-a594483``: 42,500 cells a partition and 34,100 at
the top, about 374,200 placed cells in the block, against about 232,000
first planned. The
design is neither padded nor cut to meet the first estimate. With sixteen
lanes the block came to about 467,000 placed cells.

The encoder in batches of two keys (section 3.6) has 16 multipliers in place
of 32. The following table gives the synthesized cells of the top's own
logic with each encoder. Both counts are from ``make top-synth`` with the
partition's views from global placement, run ``synth-cadba4a`` for two keys
and the same flow at commit a6e602c for four.

.. table:: Top cells by encoder batch

   =====  ===========  =============  =======  =====
   Batch  Multipliers  xae_top (own)  Encoder  Share
   =====  ===========  =============  =======  =====
   4      32           41,837         25,247   60%
   2      16           31,524         14,932   47%
   =====  ===========  =============  =======  =====

The four-key count of this flow is above the 34,271 of run
``place-0534a8b``, and the table compares the two encoders within one flow.

10. Power
=========

10.1 Estimate
-------------

The estimate is for the sustained workload at TT, 0.7 V, 800 MHz. The
memories take the powers that the requirements give. Logic and clock are
estimated from the cell counts of section 9 with about 1 fF switched per
cell at an activity of 0.1, and about 60 pF of clock pins and wire
switching every cycle. The figure measured on the routed layout with the
workload's activity replaces it once both levels are signed off.

.. table:: Power estimate

   =========================================  ==========
   Item                                       Power
   =========================================  ==========
   48 memories of 64 x 256, 3 mW each         144 mW
   8 memories of 64 x 28 and the 256 x 64     9 mW
   Clock network                              24 mW
   Logic                                      17 mW
   Total                                      194 mW
   =========================================  ==========

Over the 245,575 um2 of the top's outline this is about 0.8 W/mm2.

10.2 IR drop
------------

Static drop is at most 3% of each rail. It is split between the levels as
the table gives, and each level is signed off against its own share.

.. table:: IR-drop split

   ================================================  ===========
   Part of the grid                                  Share
   ================================================  ===========
   Bumps, M9 and M8 mesh, M7 and M6 to partitions    2.0%
   Partition M6 pins, M5 and M6 straps, M1 rails     1.0%
   ================================================  ===========

The top's mesh is fed at bumps on a 50 um grid, VDD and VSS offset by half a
pitch in both directions. Each bump is given as three points on every M9
strap of its net under its 16 um pad.
