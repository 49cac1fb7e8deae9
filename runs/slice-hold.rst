.. ----------------------------------------------------------------------------
.. slice-hold.rst  Partition hold repair, its cause and a fix
.. ----------------------------------------------------------------------------

===========================================================
Run slice-hold: the partition's hold repair at global route
===========================================================

1. Cause
========

The partition of commit a594483 was taken through the tree stage on 4
threads. Its tree is the same as that of run clean-a594483 of the same
commit (12 threads), and every figure below read the same on both
databases. On the tree stage's placement parasitics, 5,003 endpoints stood
under the 15 ps hold margin.

.. table:: Endpoints under the hold margin after the tree, commit a594483

   ======================  =========
   Endpoint                Count
   ======================  =========
   Memory inputs           1,538
   Scan inputs (SI)        2,700
   Other                   765
   ======================  =========

Each memory hangs on the register leaf whose buffer is nearest, at the end
of that leaf's longest wire. Its clock pin stood 4.8 to 54.2 um from the
leaf buffer and was clocked 4 to 37 ps at FF after the mean of that leaf's
registers (``u_query_mem`` 309.5 against 272.7 ps). The registers that
write the memories are clocked from 223 to 281 ps, so the 50 ps hold time,
the 8 ps of uncertainty, the 20 ps of memory uncertainty and the 15 ps
margin all fall on the data path. The worst memory input after the tree
reads as follows (fast corner, ps).

.. code-block:: text

     Cap   Slew  Delay   Time   Description
          11.1    0.7  208.5 ^ u_accum/g_lane[4].g_element[3].accumulator[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    2.8   22.8   35.2  243.7 ^ u_accum/g_lane[4].g_element[3].accumulator[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          55.6   20.8  290.2 v u_state_mem2/u_macro/wd_in[173] (fakeram7_64x256)
          57.5   24.6  264.9 ^ u_state_mem2/u_macro/clk (fakeram7_64x256)
                 28.0  292.9   clock uncertainty
                 50.0  342.9   library hold time
                       -52.7   slack (VIOLATED)

The chains are stitched by location after global placement, before the
tree, so 3,278 of the 4,911 hops between flops joined two leaves. A hop's
hold check carries the derate of both clock branches below the net where
they part, so its slack falls with that net's height in the tree.

.. table:: Scan hops after the tree by the net where their clocks part

   =============================  =====  ==============  ===============
   Clocks part                    Hops   Mean slack, ps  Under margin
   =============================  =====  ==============  ===============
   on the same leaf               1,633  18.4            14
   one level above the capture    675    12.1            425
   two levels above               247    11.5            177
   three to seven levels above    715    -4.3 to 5.0     596
   eight or more levels above     1,641  -31.5 to -5.1   1,463
   =============================  =====  ==============  ===============

2. Fix
======

Each memory now gets a buffer of its own beside its clock pin, fed by a tap
placed beside the driver of a net higher in its tree
(``flow/common/memory_skew.tcl``). The tap starts one level above the
memory's leaf and is raised a level at a time while the memory's inputs
stay under the hold margin, and it goes down a level and stays there when
input setup at SS or read hold at FF breaks. The tap keeps the register
tree's nets to one more input each, and the memory's own net is about 2 um
long.

The chains are stitched again after the tree (``flow/common/scan_leaves.tcl``).
Each domain's scan flops are taken depth first along its clock tree, each
leaf's flops nearest first and each net's branches nearest first, and cut
into the chains of ``XAE_SCAN_CHAINS`` at the same lengths (617 flops). The
ports, the chain lengths and the rule that no chain ends on a
synchronizer's first stage are kept, and the floorplan check passes on the
tree's database (8 of 8 chains, 4,936 flops, none left out). A first
version took each leaf's flops and the branches from west to east. Its
long hops loaded the launching flops' functional nets, and the lend select
``u_norm/norm_multiply[4]`` missed setup by 173 ps with 24.4 fF on its
``QN``. That version ran through the tree stage, whose setup repair
started at -222.2 ps and needed 70 buffers, and it was stopped as global
routing began. Nearest first
cut the worst hop from 222.5 to 126.6 um and the scan wire from 24.6 to
14.5 mm (19.9 mm before).

Both are switched on in the partition's settings (``XAE_MEMORY_SKEW``,
``XAE_SCAN_TREE_ORDER``) and are off at the top.

.. table:: Memories after the tree, placement parasitics

   ==============  =====  ===============  ===============  ===============  ===============
   Memory          Tap    Clock at SS, ps  Input hold, ps   Input setup, ps  Read hold, ps
                   level  before / after   before / after   before / after   before / after
   ==============  =====  ===============  ===============  ===============  ===============
   u_key_mem       5      386.0 / 330.1    -34.2 / 19.5     530.6 / 490.2    143.6 / 94.1
   u_query_mem     3      440.3 / 319.7    -78.4 / 44.2     584.6 / 466.4    185.1 / 73.7
   u_value_mem     5      415.0 / 307.6    -72.8 / 25.9     801.7 / 704.8    153.7 / 56.0
   u_state_mem0    3      400.9 / 342.9    -65.0 / -7.6     53.5 / 2.0       91.1 / 39.3
   u_state_mem1    6      390.7 / 303.0    -63.2 / 13.0     137.4 / 59.5     108.8 / 30.6
   u_state_mem2    3      381.1 / 338.3    -52.7 / -9.4     45.5 / 6.6       85.6 / 46.4
   u_maxsum_mem    5      414.1 / 326.1    -23.1 / 49.3     173.3 / 94.4     121.2 / 55.6
   ==============  =====  ===============  ===============  ===============  ===============

The state memories are held back by their input setup, so their write data
still takes hold buffers. After the tree, 1,298 endpoints stood under the
margin: 73 memory inputs, 454 scan inputs and 771 others.

3. Trial
========

``make slice-grt NUM_CORES=4`` ran the tree stage again on the placed
database of a594483 with both changes, then global routing with its
repair. It ran twice, the second time at commit 2a2eec4, whose scan script
adds a stop for flops left off every chain. Both runs gave the same figures
and took 9 min 41 s and 18 min 43 s for the two stages the first time, and
15 min 19 s and 28 min 11 s the second, beside run clean-a594483's detailed
routing. Run clean-a594483 is the same commit on 12 threads, so its stage
times are not comparable.

.. table:: Partition at the tree and global route

   ===================================  ===================  ===================
   Figure                               clean-a594483        slice-hold
   ===================================  ===================  ===================
   Tree stage, setup repair             23 buffers,          43 buffers,
                                        362 cells resized    423 cells resized
   Tree stage time                      5 min 38 s           9 min 41 s (first)
   Global route, setup at repair start  -67.6 ps, 176 ep.    -71.1 ps, 188 ep.
   Hold endpoints under the margin      4,841                1,164
   Worst hold at repair start           -86.4 ps             -40.3 ps
   Hold TNS at repair start             -52,424 ps           -2,158 ps
   Hold buffers added (hold*)           6,570 (480.2 um2)    1,146 (83.5 um2)
   Cells added in the stage             9,479 (707.9 um2)    1,680 (131.1 um2)
   Area after the stage                 16,115.4 um2         15,539.6 um2
                                        (cells 6,691.0)      (cells 6,115.2)
   Hold after the stage, WNS / TNS      -60.9 / -2,768.5 ps  +1.6 / 0.0 ps
   Setup after the stage, WNS / TNS     -43.7 / -1,583.9 ps  -15.3 / -223.2 ps
   Stage time                           1 h 37 min 47 s      18 min 43 s (first)
   ===================================  ===================  ===================

The repair's own count of hold buffers (``RSZ-0032``: 11 in run clean-a594483,
854 in the trial) does not match the cells it leaves, so hold buffers
are counted by name (``hold`` and a number) against the tree's database.
The hold repair of run clean-a594483 added 4.4% of area and stopped with
``RSZ-0064`` at -32.5 ps on the scan input of
``u_accum/g_lane[1].take_running[2]``; the trial's added 0.7% and met the
margin. Setup after the stage reads 28.4 ps better in the trial.

The trial's worst setup path after the stage runs from ``u_norm/first_reciprocal[2]``
to ``u_norm/g_lane[14].second_product[14]``. The setup repair's worst
endpoint at its start was ``u_state_mem0/u_macro/addr_in[1]``, the input
setup that the memory's tap had spent, and the repair met it.

.. code-block:: text

   Clock: 7 memories on buffers of their own
   Scan: chains stitched again in tree order, 4348 of 4936 hops within one leaf
   [INFO RSZ-0046] Found 1164 endpoints with hold violations.
       0 |  0 |   0 | 0 | +0.0% | -40.313 | -2158.379 | u_row_stage/skid_data[36]$_DFF_P_/SI
   final |  0 | 854 | 0 | +0.7% |  15.001 |     0.000 | u_accum/g_lane[5].g_element[1].accumulator[17]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 854 hold buffers.

4. Memory hold uncertainty
==========================

The constraints add 20 ps of hold uncertainty at the memory clock pins,
because the memory hung at the end of its leaf's longest wire and its hold
lost 27 ps between global and detailed routing in run clean-1175498. The
tree of run clean-a594483 still shows that cause: the memory pins stand 4.8 to
54.2 um down their leaves, and the worst memory input's clock has 24.6 ps
of wire at 57.5 ps of slew. With the fix, each memory's own net is 1.8 to
2.3 um long, and the wire above its buffer runs between two buffers on the
clock layers. The written reason no longer describes the layout, but the
20 ps were kept for this trial, since nothing here measures the change
between global and detailed routing.

5. Trial with the top's tree-stage order
========================================

The top's clock fix (run ``top-clock``) moved the leaf buffers of
registers on branch nets ahead of the leaf balancing in the shared
tree-stage script. Run ``grt-cebcff9`` took the partition of commit
cebcff9, which holds both fixes, from synthesis to global route on 4
threads. Its first attempt, at the commit before, stopped in the tree
stage with ``EST-0104``, because ``insert_buffer`` met the tree stage's
stale parasitics once the leaf buffers came ahead of the estimate, and
cebcff9 estimates them again first. The figures are compared below.

.. table:: Global route stage with both fixes

   ===================================  ===================  ===================  ===================
   Figure                               clean-a594483        slice-hold           grt-cebcff9
   ===================================  ===================  ===================  ===================
   Scan hops within one leaf            1,633 of 4,911       4,348 of 4,936       4,619 of 4,936
   Hold endpoints under the margin      4,841                1,164                924
   Worst hold at repair start           -86.4 ps             -40.3 ps             -64.3 ps
   Hold buffers (by name)               6,570                1,146                999 (72.9 um2)
   Hold after the stage                 -32.5 ps, RSZ-0064   met                  -1.8 ps within
                                                                                  the margin
   Setup after the stage                -43.7 ps             -15.3 ps             -4.2 ps (TNS -9.8)
   Cells after the stage                52,960               -                    44,620
   Stage time                           1 h 37 min 47 s      18 min 43 s          18 min 36 s
   ===================================  ===================  ===================  ===================

The tree stage now puts 5 registers on leaf buffers of their own, where it
put 296 after the balancing. Detailed routing and sign-off have not run on
this trial either.

6. Not checked
==============

The trial stopped at global route. Detailed routing, the ECO stage and
sign-off have not judged it, so hold at FF after extraction, and with it
the 20 ps above, is open. The scan shift simulation has not run on the new
chains, which need a final netlist. Input setup of ``u_state_mem0`` and
``u_state_mem2`` stood at 2.0 and 6.6 ps after the tree and was repaired
at global route; its margin at sign-off is unknown. The top level keeps
both changes off and was not run.
