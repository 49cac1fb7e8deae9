.. ----------------------------------------------------------------------------
.. top-scan.rst  The top's scan chains along its clock tree
.. ----------------------------------------------------------------------------

=======================================================
Runs top-scan-grt and top-regions-grt: the top's chains
=======================================================

1. Runs
=======

Both runs start from the top's placed database of run topclock-2 (the
placement of commit a594483, which later commits leave unchanged) against
the final partition views of run clean-a594483, and run the flow's clock
tree and global route stages at 3 and 4 threads. Run top-scan-grt is
commit b94bbd9 of the trial branch: the chains stitched again along the
tree, as in the partition (run slice-hold), and design rules repaired
again after the global route stage's hold repair. Run top-regions-grt is
commit bdd65f8 on main, which adds the chain ends at the ports' own
buffers, each chain's share of both strips, and the leaf cut of the
partition (run grt-leaves). A run of commit 00e8ed7, with the ends but
without the shares, was stopped in its global route stage once its chain
16 had missed setup again (section 3).

2. Hold repair on the strip taps' tree
======================================

On the strip taps' tree (run topclock-grt) the global route stage's hold
repair stalled at -33.0 ps on the scan hop from
``u_penc/slot_user[0][5]``, behind the encoder's user clock gate, to
``u_penc/projection_pixel[0]`` on the ungated branch. The two clocks part
at the west strip's tap. Timed on the tree stage's database with the
flow's clock wire estimate, the capture clock came 114 ps after the launch
at SS with the derates, and the hop missed hold by 33.2 ps at SS and 35.5
ps at FF:

.. code-block:: text

   603.13 ^ u_penc/slot_user[0][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   659.89 v u_penc/slot_user[0][5]$_DFF_P_/QN
   717.20 ^ u_penc/projection_pixel[0]$_DFFE_PP_/CLK
  -48.03    clock reconvergence pessimism
  -33.17    slack (VIOLATED)

With the chains stitched along the tree, 4,312 of the top's 4,575 hops
stay on one leaf, and the hold repair ended with every endpoint met.

.. table:: Global route stage of the top

   ===============================  ====================  ====================
   Figure                           topclock-grt          top-scan-grt
   ===============================  ====================  ====================
   Hops within one leaf             -                     4,312 of 4,575
   Hold endpoints at repair start   2,099, -67.0 ps       791, -68.9 ps
   Hold repair end                  -33.0 ps, stopped     +15.0 ps, met
   Hold buffers                     -                     2,137
   Hold after the stage             -                     -6.8 ps
   Setup after the stage            +0.9 ps               -180.7 ps
   Stage time                       19 min 48 s, stopped  23 min 47 s
   ===============================  ====================  ====================

The hold figure after the stage is the query input
``s_axis_qry_tdata[226]`` into ``u_bcast_north/bcast_data[226]``, after
the stage's last legalization. The design rule pass after the hold repair
found 4 slew violations on the global routes and left 1.

3. Chain ends
=============

Setup in run top-scan-grt missed by 180.7 ps, every miss on a chain end.
The chains were cut in four equal bands of one depth-first order of the
top's tree, so chain 16 took the west strip's first flops and ended in it,
at ``u_penc/inputs[0][14]`` (13.2, 116.9 um). Its output port lies at the
north-east corner (717.6, 301.9 um), about 890 um of wire away. The
stitching had also kept the old chain's repair buffers, placed for an end
flop near the port, and moved only the first of them, so the new end ran
on a zigzag of long nets:

.. code-block:: text

   819.93 v u_penc/inputs[0][14]$_DFF_P_/QN
   976.30 v wire7839/A (BUFx16f_ASAP7_75t_SL)   slew 362.1 ps
  1253.82 v wire7838/A (BUFx16f_ASAP7_75t_SL)   slew 618.4 ps
  1613.64 v scan_out[16] (out)
  -180.73   slack (VIOLATED)

Two changes followed. The chains now end at the ports' own buffers, and
the repair buffers beyond them go, so that the flow buffers the new ends.
Alone, that left chain 16 at -197.5 ps after the stage's setup repair,
since the wire from the west strip to the port remained. Each chain now
takes its share of every region below the tree's first branch, west to
east, which at the top are the two strips. Every chain starts in the west
strip and ends in the row merge, near its port:

.. code-block:: text

   chain 16 clk 1121 u_penc/accumulator_sum[0][14]  u_row_merge/u_south/head_data[252]
   chain 17 clk 1123 u_penc/bias_word[22]           u_row_merge/m_axis_out_tdata[485]
   chain 18 clk 1122 u_bcast_north/bcast_data[39]   u_row_merge/u_north/head_data[79]
   chain 19 clk 1123 u_penc/inputs[4][28]           u_row_merge/u_north/tail_data[128]
   chain 20 pclk  86 u_apb/apb_prdata[12]           u_apb/request_wdata[22]

The hop from one strip to the other is a long wire with no hold risk. The
tree stage's setup repair met timing (+1.8 ps), where the first run had
stopped at -1,535.8 ps on chain 19's unbuffered input wire.

4. Global route stage with the shares
=====================================

The chain ends closed, and the stage's worst setup path became the core
reset's first stage, ``u_reset_ctrl/reset_pipe[0]`` in the west strip, to
the enable of ``u_row_merge/u_south/u_head_gate`` in the east strip, which
the clock gate wrapper opens during reset. The path crosses the block in
one cycle on 14 repeaters that are SLVT already. The same path missed by
17.4 ps at sign-off in run clean-a594483.

.. code-block:: text

   725.52 ^ u_reset_ctrl/reset_pipe[0]$_DFF_P_/CLK
   805.02 ^ u_reset_ctrl/reset_pipe[0]$_DFF_P_/QN
  1403.34 v u_row_merge/place7016/Y (BUFx16f_ASAP7_75t_SL)
  1695.76 v u_row_merge/u_south/u_head_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   -36.74   slack (VIOLATED)

.. table:: Global route stage of the top, both runs

   ===============================  ====================  ====================
   Figure                           top-scan-grt          top-regions-grt
   ===============================  ====================  ====================
   Leaves cut (40 um)               -                     5
   Tree stage setup repair end      -1,535.8 ps           +1.8 ps
   Setup repair end                 -180.8 ps             -22.9 ps (323 ep.)
   Worst setup endpoint             ``scan_out[16]``      row merge gate ENA
   Hold endpoints at repair start   791, -68.9 ps         886
   Hold buffers                     2,137                 2,335
   Setup after the stage            -180.7 ps             -36.7 ps
   Hold after the stage             -6.8 ps               -9.0 ps
   Design rule misses after hold    4, then 1             0, then 0
   Stage time                       23 min 47 s           27 min 16 s
   ===============================  ====================  ====================

The specification places the reset pipeline in the central channel, and
the placer had put it in the west strip, beside most of its loads. The
flow now places its four registers at the middle of the central channel
before global placement (``flow/xae_top/reset_registers.tcl``), half the
block's width from either strip.

Run top-reset-grt took the synthesized top of the same runs through a new
floorplan and placement with that change, then the tree and global route
stages of commit 1aacbcd at 4 threads, which also repair design rules
after the hold repair at a 35% slew margin. The four registers were placed
at y = 151.20 um in the channel (146.27 to 156.48 um). The tree stage's
setup repair stopped at -63.5 ps on the scan input of
``u_reset_ctrl/reset_pipe[1]``, a hop from the west strip into the channel,
which the global route stage's repair took to +0.35 ps.

.. table:: Global route stage with the reset pipeline in the channel

   ===============================  ====================  ====================
   Figure                           top-regions-grt       top-reset-grt
   ===============================  ====================  ====================
   Setup after the hold repair      -22.9 ps              +0.35 ps
   Hold endpoints at repair start   886                   823
   Hold buffers                     2,335                 365
   Setup after the stage            -36.7 ps              -5.6 ps
   Hold after the stage             -9.0 ps               -12.6 ps
   Design rule misses after hold    0                     1, then 0
   Stage time                       27 min 16 s           19 min 10 s
   ===============================  ====================  ====================

The placement of run top-reset-grt is new, so the drop in hold buffers is
not the reset pipeline's alone. The hold miss after the stage is again an
input of ``u_bcast_north``: the repair left it at +15.0 ps, and the
stage's last legalization and incremental route took 27.6 ps from it. Its
capture clock arrives 124 ps after the mean register clock against which
the input delays count, most of it the derates of the late and early
paths.

5. Not checked
==============

Detailed routing, the ECO stage and sign-off did not run on these trials,
and their partition views are those of run clean-a594483, whose outline
the later partition no longer has. Hold after the stage missed by 6.8 and
9.0 ps on query inputs into ``u_bcast_north``, after the stage's last
legalization; sign-off has not judged it. The scan shift simulation has
not run on the new chains of the top.
