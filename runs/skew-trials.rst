.. ----------------------------------------------------------------------------
.. skew-trials.rst  Skew budget, memory taps and the global route hook
.. ----------------------------------------------------------------------------

====================================================
Runs s1 and t1: skew parts, memory taps, hold, slew
====================================================

1. Runs
=======

Run s1 took the partition from the placed database of run clean-1aacbcd
(the placement inputs are unchanged since commit a7d223e) through the
clock tree and global route, three times at the tree stage as the memory
taps changed. Run t1 took the top from the placed database of run
clean-1aacbcd, on that run's partition views, through the clock tree,
global route and detailed route. Both ran at 8 (s1) and 4 (t1) threads in
build folders of their own, with the files of commit 9644a44 except where
a section says otherwise.

2. Skew parts at the tree stage
===============================

The skew report (``skew_cts.rpt``) gives the larger of the early and late
spread of each part at SS and FF. In the first tree of s1, with the leaf
cut of commit e3813b2 and the memory taps as in run clean-1aacbcd, the
flip-flops spread over 39.4 ps at SS, but the memories over 318 to 450 ps:
the value memory's tap clocked it 72 ps ahead of the flip-flops, and the
first state memory, held on a low level by its input setup, 20 ps after
them.

.. code-block:: text

   Group                      Pins Early min Early max  Late min  Late max   Spread
   flip-flops                 4936     341.5     375.2     390.4     429.8     39.4
   memories                      7     326.1     398.3     367.2     449.5     82.4

The first state memory's input setup path starts at ``row_out_ready``
(270 ps of input budget) and runs through the row stage and normalizer
into the memory's address, so it needs the later clock. The taps now keep
every memory between the latest flip-flop and 55 ps ahead of it (the
partition's 70 ps less 15 ps), and fill in between tree levels with delay
buffers: the first state memory sits one level higher with one delay
buffer, at 394.0 ps with 53.7 ps of input setup.

.. table:: Memory taps, s1, last tree

   ==============  =====  ======  ========  ==============  ===========
   Memory          Level  Delays  Clock     Input hold      Input setup
   ==============  =====  ======  ========  ==============  ===========
   key             3      1       361.6 ps  +4.1 ps         534.6 ps
   max and sum     3      0       371.7 ps  +28.8 ps        135.6 ps
   query           4      2       366.1 ps  +3.8 ps         563.4 ps
   state 0         3      1       394.0 ps  -29.9 ps        53.7 ps
   state 1         5      2       366.9 ps  -12.4 ps        118.5 ps
   state 2         4      1       379.3 ps  -15.4 ps        45.3 ps
   value           6      2       349.5 ps  +3.7 ps         750.0 ps
   ==============  =====  ======  ========  ==============  ===========

Clock figures are the taps' own, midway between early and late at SS.

.. table:: Partition skew at the tree stage, s1

   ==================  ================  ================
   Figure              First tree        Last tree
   ==================  ================  ================
   Registers, SS       131.9 ps          60.5 ps
   Registers, FF       88.9 ps           58.6 ps
   Flip-flops, SS      39.2 ps           40.5 ps
   Memories, SS        318.3 to 450.2    370.6 to 419.3
   ==================  ================  ================

At the top (t1) the eight partition clock pins spread over 2.0 ps at SS
and 1.8 ps at FF, and the top's registers lay inside the partitions' span.

3. Global route
===============

.. table:: Global route stage, s1 against run clean-1aacbcd

   ==============================  ==================  ==================
   Figure                          clean-1aacbcd       s1
   ==============================  ==================  ==================
   Extra iterations for overflow   27                  30 (of 30)
   Wirelength                      563,060 um          565,149 um
   Hold endpoints at the repair    1,465               1,629
   Hold buffers                    176, stopped        637, margin met
                                   at -37.0 ps
   Timing repair time              25 min              35 min
   Slew misses after the hook      1                   0
   Setup after the hook            -129.1 ps           -103.9 ps
   Hold after the hook             -37.7 ps            -2.0 ps
   Skew, SS                        -                   93.0 ps
   Skew, FF                        -                   96.7 ps
   ==============================  ==================  ==================

The bounded taps cost 461 more hold buffers, most of them on the state
memories' write data. The overflow cleared at the last of the 30
iterations that the stage allows, so the partition's routing margin is
thin.

The partition's part, met at the tree stage, is missed on the global
routes: the flip-flops now spread over 68.7 ps at SS. The latest leaf,
``clkbuf_leaf_2_clk_regs`` of the score band, hangs from a branch net of
17 loads and 49.8 fF whose far end reaches a balancing buffer 120 ps after
its driver on the global routes:

.. code-block:: text

   17   49.8   18.3   40.1  919.2 v clkbuf_2_2__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
    1    1.0   25.6  151.9 1071.1 v clkbal_clk_p2_11_016061/Y (BUFx4_ASAP7_75t_L)
   20   17.4   20.5   34.2 1142.8 v clkbuf_leaf_2_clk_regs/Y (BUFx24_ASAP7_75t_L)

The tree stage times such a net with the trunk layer's resistance over a
placement estimate of its length, and the balancing trusted that figure.
A long branch is the tree builder's, which was given no buffer distance.

.. table:: Top global route, t1 against run clean-1aacbcd

   ==============================  ==================  ==================
   Figure                          clean-1aacbcd       t1
   ==============================  ==================  ==================
   Hold buffers, stage repair      174, stopped at     170, stopped at
                                   -24.0 ps            -59.1 ps
   Hold buffers, hook              -                   8 at 3 endpoints
   bcast_index[8] SI hold          -24.0 ps            +24.8 ps
   Slew misses after the hook      26                  0
   Setup after the hook            -12.7 ps            +1.9 ps
   Hold after the hook             -24.7 ps            0.0 ps
   Partition clock pins, SS        -                   2.2 ps
   ==============================  ==================  ==================

The stage's hold repair stopped at ``u_bcast_north/bcast_index[8]`` SI
again, whose input delay is referred to a register of the east strip and
whose capture clock comes 65 ps later in the west strip. Three buffers at
the pin, placed by the hook, met the margin there. The encoder net of 30
loads over 70 um that missed slew in run clean-1aacbcd kept its route in
t1 and met the limit after the hook's design repair.

Run t1 then went through detailed routing (4 threads, 0 violations). The
column tree and the strip runs, in rows of their own, stayed on M6 where
the column run east of the centre had left it 17 times:

.. table:: Top trunk after detailed routing, t1 against run clean-1aacbcd

   ===================================  ==================  ==================
   Figure                               clean-1aacbcd       t1
   ===================================  ==================  ==================
   clktrunk_ce_1_net, M6 / M2 to M5     46.1 / 35.7 um      78.1 / 0.7 um
   clktrunk_ce_1_net, vias              82                  10
   clktrunk_ce_2_net, vias              38                  16
   Partition clock pins, SS (routed)    1,037.8 to 1,067.9  931.3 at all eight
   Trunk wire off its layers            220.3 um            157.1 um
   ===================================  ==================  ==================

The arrivals are those of the falling edge at the pins, each on the flow's
own extraction (of the routed database in t1, of the final database in
``clean-1aacbcd``). The trunk wire that remains off its layers
lies in short M3 to M5 jogs of the strips' gated trees, such as
``clknet_0_u_row_merge/out_clk`` (6.8 um of M5).

4. Shorter branches, run s2
===========================

Run s2 repeated the tree of s1 with the tree builder's buffer distance at
60 um (``CTS_BUF_DISTANCE``). An earlier attempt with
``repair_clock_nets -max_wire_length 60`` after the tree was stopped: it
also buffered leaf nets, whose registers then fell outside the balancing
(registers from 352.0 ps against leaves from 396.8 ps). With the buffer
distance, the flip-flops spread over 32.5 ps at SS at the tree stage, but
two state memories ended after them, at 441.8 and 456.0 ps: their input
setup kept them low in the tree, and the delay buffers that fill between
levels overshot. The skew check stopped the run at the tree stage (85.6 ps
at SS against 70 ps), as it should.

The same global route, run alone on the tree of s1 (without the stage's
repairs), read 91.6 ps at SS against the flow's 93.0 ps, so the figure
does not come from the repairs. Its latest registers were the east edge's
row and broadcast registers, behind the buffers of the leaf cut:

.. code-block:: text

   3   25.8   22.0   39.2 1017.5 v clkbuf_leaf_13_u_row_stage/out_clk/Y (BUFx24_ASAP7_75t_L)
   1    0.7   14.9   61.0 1078.6 v clkbal_clk_p1_20_016018/Y (BUFx4_ASAP7_75t_L)
   1    0.6   12.7   31.0 1109.6 v clksplit_1015804/Y (BUFx4_ASAP7_75t_L)

Both cases are nets of the tree that the balancing timed on a placement
estimate and that came out slower on the global routes.

5. Balancing on the global routes, run s3
=========================================

Run s3 took the tree of s1, routed it globally without repairs, and ran
the balancing again on the global routes' parasitics, with its delay
buffers routed incrementally. The balancing read its leaves from 442.2 to
469.5 ps, but once its 196 buffers were routed the spread was wider than
before it:

.. code-block:: text

   Group                      Pins Early min Early max  Late min  Late max   Spread
   flip-flops                 4936     415.2     499.2     477.8     570.7     92.9
   registers slow                         98.5  budget   70.0  OVER
   registers fast                        109.9  budget   70.0  OVER

The incremental route of the new buffers moved other clock wires, and the
insertion rose by about 70 ps with it. Balancing after routing is not the
fix on its own; the tree has to be built so that the estimate holds.

6. Long branch nets, runs s4 and s5
===================================

Runs s4 and s5 took the placed partition of run clean-d2ad4ae through the
clock tree and global route at 6 threads, in a build folder of their own,
with the changes below. Run clean-d2ad4ae itself met the partition's part
at the tree stage (63.2 ps at SS) and missed it widely on the global
routes (124.9 ps). Its latest registers were ``u_norm/first_query``, whose
clock crosses one branch net of the normalizer's gated tree, 10 leaf
buffers over 83 x 59 um. On that run's final database (its own extraction,
SS, late arrival from the driver to the latest load of each clock net)
only this net differs much from the tree stage's estimate:

.. code-block:: text

   Net                                     Loads  Span, um  Estimate  Routed
   clknet_1_1__leaf_u_norm/first_clk          10     144.6   22.8 ps  53.9 ps
   clknet_1_0__leaf_u_tile_loader/hold_clk     9     129.1   12.3 ps  27.4 ps
   clknet_1_0__leaf_u_norm/third_clk          10     152.8   32.9 ps  46.4 ps
   Nets of a span under 40 um (628, mean)      -         -    1.1 ps   1.6 ps

Its registers' mean latencies on the final database run from 341.3 ps
(the first state memory) to 434.5 ps (``u_norm/first_query[5]``), and all
but 1% of them lie between 363.0 and 397.6 ps.

.. table:: Changes of runs s4 and s5

   ===================================================  ====  ====
   Change                                               s4    s5
   ===================================================  ====  ====
   Tree builder's buffer distance 60 um                 yes   no
   Memories never after the latest flip-flop            yes   yes
   Branch nets over 60 um (width plus height) cut, one  no    yes
   BUFx24 for each part, ahead of the balancing
   Stage's repairs keep 20 ps of setup on the global    yes   yes
   routes (hold repair included)
   Fanout of every net at most 32 after the hold        yes   no
   repair
   Scan enable nets cut into groups of at most 32       no    yes
   loads after the hold repair
   ===================================================  ====  ====

In the first tree of s4 every memory's tap, on its lowest level, came 19
to 70 ps after the latest flip-flop, and the tree stage stopped the run at
79.5 ps. The memories now go up the tree while they are late, and a
memory that a delay buffer makes late takes it off again.

.. table:: Partition skew, registers (flip-flops and memories), in ps

   ==================  =============  =====  =====
   Stage, corner       clean-d2ad4ae  s4     s5
   ==================  =============  =====  =====
   Tree stage, SS      63.2           64.2   62.5
   Tree stage, FF      55.4           58.5   46.0
   Global route, SS    124.9          126.4  81.2
   Global route, FF    106.3          106.4  59.2
   Flip-flops, GR, SS  98.2           96.0   56.9
   ==================  =============  =====  =====

The buffer distance left the normalizer's branch as it was, and s4's
latest registers were again ``u_norm/first_query`` (493.2 ps). Cutting
the branch nets took 76 buffers on 26 nets in s5. Its latest registers
on the global routes are still behind the normalizer's gate
(``u_norm/g_lane[3].first_lead``, 498.0 ps at SS), and its earliest the
value memory (416.8 ps), so the part is still missed at SS by 11.2 ps
there.

The bound on every net's fanout in s4 put chains of BUFx2 buffers, each
driving 32 loads at 170 ps of slew, on a select net of the normalizer:

.. code-block:: text

   26   44.1   54.2  114.8  675.0 ^ u_norm/place15232/Y (BUFx10_ASAP7_75t_L)
   30   26.9  170.1   89.3  858.3 ^ fanout19092/Y (BUFx2_ASAP7_75t_L)
   32   27.9  178.1  124.8  983.1 ^ fanout19091/Y (BUFx2_ASAP7_75t_L)
   32   26.5  167.7  111.4 1094.4 ^ u_norm/fanout19090/Y (BUFx2_ASAP7_75t_L)

and setup fell to -321.9 ps after the hook. Run s5 groups only the scan
enable's nets instead (167 buffers), which hold still in the functional
mode.

.. table:: Global route stage

   ================================  =============  =========  ========
   Figure                            clean-d2ad4ae  s4         s5
   ================================  =============  =========  ========
   Extra iterations for overflow     11 of 30       10 of 30   12 of 30
   Hold buffers, stage repair        407            64         2,583
   Hold buffers in the database      2,618          -          3,260
   Setup after the hook              -6.4 ps        -321.9 ps  -19.7 ps
   Hold after the hook               0.0 ps         -2.2 ps    +0.5 ps
   ================================  =============  =========  ========

Run s5 then went through detailed routing (5 threads, 0 violations), the
ECO (78 swaps, setup +6.2 ps and hold 0.0 ps on the flow's extraction)
and the finish. On its final database and extraction, at the same
measure as run clean-d2ad4ae's:

.. table:: Partition skew on the final database, in ps

   ==================  =============  =====
   Figure              clean-d2ad4ae  s5
   ==================  =============  =====
   Registers, SS       105.0          75.0
   Registers, FF       89.2           55.7
   Flip-flops, SS      81.1           62.3
   Memories, SS        16.0           23.8
   ==================  =============  =====

The part is met at FF and missed by 5.0 ps at SS. The latest registers
are still behind the normalizer's gate (``u_norm/g_lane[3].first_lead``,
481.0 ps late at SS) and the earliest the value memory (406.0 ps). With
the 13 ps that the top added in run clean-d2ad4ae, the skew across the
levels would come to about 88 ps at SS; no flat timing of s5 was run.

The partition sign-off's slack, clocks and electrical checks alone
(``--only``) on s5's final database: clocks pass, electrical passes but
for the stale pending row of its commit, hold is met (+8.0 ps at FF), and
setup misses by 18.9 ps on 8 endpoints, all on the path from
``row_out_ready`` into ``u_state_mem0`` ``addr_in`` (-2.4 ps on 1 in run
clean-d2ad4ae). That memory's tap stands 65 ps ahead of the latest
flip-flop on the final database. In run clean-d2ad4ae its input setup
read +48.9 ps at the tree stage; s5's tree-stage log was lost to a stopped
rerun of the stage. The ECO's own extraction read +6.2 ps after its
swaps, so the flow and sign-off differ by about 25 ps on this input path.
The ECO again on s5's routed database with a margin of 30 ps in place of
15 made 212 swaps in place of 78 and left the flow's worst setup at the
same +6.2 ps, so a larger margin does not reach this path. In sign-off's
report it runs through a BUFx10 driving 32.5 fF (126.9 ps in the next
gate) and a BUFx2 driving 18.2 fF of wire to the memory's address pin
(113.5 ps), which the swaps cannot change.

Runs t2 and t3 took the placed top of run clean-d2ad4ae, on that run's
partition views, through the tree stage (t2 and t3) and the global route
(t2) at 4 threads. Run t2 has the files of commit a7d75bb: the scan enable
grouping cut the top's enable nets with 150 buffers, and after the hook
setup was +4.5 ps and hold +2.7 ps (+1.1 and +2.7 ps in run
clean-d2ad4ae). Run t3 adds the leaf cut that counts a leaf's driver (commit
69c21c7). It cut the three encoder leaves whose buffers stood 61 to 68 um
from their registers (with the registers, width plus height), each on one
buffer among them, and left the partition clock pins 2.0 ps apart at SS.
On the placement estimate at SS the worst encoder clock-pin slew fell from
55.3 ps (``u_penc/inputs[4][1]``, 128.4 ps at TT once routed in run
clean-d2ad4ae) to 35.0 ps. Neither was routed.

7. Not run or not read
======================

- Run t1 used the partition views of run clean-1aacbcd, whose span is
  170 ps wide. Its figures for the top's registers against that span do
  not carry over to a partition built with the bounded taps.
