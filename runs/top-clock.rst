.. ----------------------------------------------------------------------------
.. top-clock.rst  Spread of the top's register clock
.. ----------------------------------------------------------------------------

=================================================
Runs topclock-1 and topclock-2: the top's clock
=================================================

1. Runs
=======

Every run starts from the top's placed database of run clean-a594483,
the ``make signoff`` of commit a594483, against that run's final partition
views (mean register insertion 334.2 ps at SS and 213.9 ps at FF). The
tree of run clean-a594483 is the flow of that commit, and is listed as
run topclock-0 in the run table. Runs topclock-1 and topclock-2
are the flow's own clock tree stage at 4 threads with the changes below, topclock-1 with one delay chain at the centre of the trunk and
topclock-2 with a chain for each strip run.

Each tree-stage database was timed in an OpenROAD session of its own with
the flow SDC read again after the tree, on placement parasitics, and again
after a global route with the stage's own settings (layer adjustments,
clock layers M6-M7, 30 congestion iterations), before any repair of the
stage. Arrivals are the midpoint of early and late latency, as
``at_mean_arrival`` counts them. A partition's figure is its pin arrival
plus its view's mean insertion. Port registers are the 2,695 top registers
on paths from or to the data ports (tokens, queries, rows and APB), and
port-register skew is the largest distance of one of them from the mean
of all the top's registers. Run topclock-grt is the flow's global-route
stage on the tree of run topclock-2 (section 5). Detailed routing was not
run.

2. Cause
========

The tree builder gave the top's registers one tree from the ``clk`` port.
Its sinks sit in the two strips, 760 um apart, so the tree's root and its
first levels stood at the centre of the die and its branches ran along the
central channel. The long-wire repair of the tree builder then cut those
branches with SLVT repeaters (``wire*``, ``max_length*``, 22 buffers on 9
nets). The branch to ``u_row_merge`` ran west from the centre to x = 202 um
and came back east through 120 to 160 um nets to x = 692 um:

.. code-block:: text

   clkbuf_leaf_45_clk_regs  BUFx24_ASAP7_75t_L  (692.5,128.5)
   wire7708                 BUFx16f_ASAP7_75t_SL (579.4,147.4)  guide 151.1 um
   wire7709                 BUFx16f_ASAP7_75t_SL (433.5,150.1)  guide 160.7 um
   wire7710                 BUFx12f_ASAP7_75t_SL (324.4,153.9)  guide 120.8 um
   max_length7711           BUFx12f_ASAP7_75t_SL (202.2,158.2)  guide 133.4 um
   clkbuf_2_2_0_clk_regs    BUFx24_ASAP7_75t_L  (201.5,157.7)

``u_row_merge/frame_done`` hung on one of these repeater nets. The pass
that gives such registers a leaf buffer ran after the leaf balancing, so
the register kept the branch's early arrival (652.6 ps against a mean of
778.4 ps at SS). The balancing pass counts a net as a leaf only when every
load is a register, so registers beside a clock gate or a buffer were
never trimmed either (``u_row_merge/u_south/count[1]`` and ``in_ready`` at
726 ps). At the tree stage the top's registers thus
spread over 157.2 ps at SS, although the balancing pass had reported its
leaves from 761.3 to 789.7 ps.

After global routing the spread grew to 277.0 ps. The registers of the
west strip behind the long branches (``u_apb``, ``u_reset_ctrl``,
``u_ingress`` and part of ``u_penc``, 285 registers) moved to 920 to 944 ps
at SS, while ``frame_done`` stayed at 666.7 ps. The token valid input is
timed against the register nearest the mean (``u_penc``,
``accumulator_carry[0][10]``), and its capture register in ``u_ingress`` was
one of the late ones:

.. code-block:: text

   470.44 ^ u_penc/accumulator_carry[0][10]$_DFFE_PP_/CLK   (reference, FF)
   689.43 ^ u_ingress/param_lock$_SDFFE_PP0P_/CLK
  -156.26   slack (VIOLATED)

This is the hold miss that the stage's repair closed with ten buffers in
run clean-1175498. The port's budget is the one that the limits give
(``s_axis_tok_*``, input 0 to 500 ps against the mean arrival), so the
cause is the late capture clock, and the budget stays as it is.

3. Fix
======

The trunk of the partitions (``clock_trunk.tcl``) now also runs from its
centre along the central channel to a tap in each strip, at the mean x of
the strip's sinks, with a BUFx12f at most 90 um from the next. The strips'
registers and clock gates move onto their taps before the tree, and the
tree builder builds trees only below the taps, below each clock gate and
on ``pclk`` (``-clk_nets``). The partitions' pins go onto their column taps
after the tree (``trunk_delay.tcl``), where a chain of delay buffers beside
each strip run's first buffer brings the top's mean level with the
partitions'. Registers on a branch net or beside a clock gate get their
leaf buffer before the balancing pass, so the pass trims them too. In runs
topclock-1 and topclock-2 it found no such register below the strips'
taps.

In run topclock-1 one chain at the trunk's centre drove both strip runs
from a BUFx4 (109 ps of slew at SS). Global routing put that 168 um net on
M4, and the west strip came 20 ps later there than at the tree stage:

.. code-block:: text

   clktrunk_delay_0_net  M4 168.2 um
   clktrunk_west_1/Y     tree stage 1483.7 ps, global route 1503.9 ps

Run topclock-2 has a chain for each strip run, five BUFx4 each, and the
trunk's centre net keeps its BUFx12f driver.

4. Figures
==========

The arrivals and slacks of the three runs are compared below, at SS and
FF, with the flow SDC. Slack and failing endpoints are those before the
global route stage's own repairs.

.. table:: Top's register arrivals and timing

   ================================  ======================  ======================  ======================
   Figure                            clean-a594483           topclock-1              topclock-2
   ================================  ======================  ======================  ======================
   Tree stage, SS                    652.6 to 809.8 ps       622.0 to 658.4 ps       642.0 to 673.7 ps
   Spread                            157.2 ps                36.3 ps                 31.6 ps
   Tree stage, FF                    418.9 to 507.5 ps       375.3 to 408.8 ps       391.6 to 419.8 ps
   Spread                            88.6 ps                 33.5 ps                 28.2 ps
   Partitions, tree stage, SS        772.6 to 773.7 ps       642.2 to 643.1 ps       667.2 to 669.0 ps
   Port-register skew, tree, SS/FF   125.7 / 71.2 ps         19.4 / 12.8 ps          11.5 / 9.6 ps
   Global route, SS                  666.7 to 943.7 ps       636.4 to 696.7 ps       656.5 to 695.3 ps
   Spread                            277.0 ps                60.4 ps                 38.8 ps
   Global route, FF                  435.4 to 653.9 ps       380.2 to 456.4 ps       403.2 to 442.3 ps
   Spread                            218.5 ps                76.2 ps                 39.1 ps
   Partitions, global route, SS      770.7 to 772.4 ps       643.8 to 651.9 ps       675.8 to 686.6 ps
   Port-register skew, grt, SS/FF    139.5 / 137.4 ps        32.2 / 41.7 ps          15.1 / 13.3 ps
   Setup at SS, global route         -561.2 ps, 1,892 ep.    -                       -432.2 ps, 1,879 ep.
   Setup TNS at SS, global route     -724.4 ns               -                       -638.3 ns
   Setup at FF, global route         -219.3 ps, 1,514 ep.    -                       -76.9 ps, 204 ep.
   Hold at SS, global route          -213.8 ps, 1,278 ep.    -                       -81.6 ps, 510 ep.
   Hold at FF, global route          -211.8 ps, 1,984 ep.    -                       -61.8 ps, 867 ep.
   Token valid hold at FF, grt       -156.3 ps               -                       +24.9 ps
   Token valid setup at SS, grt      +12.0 ps (beat gate)    -                       +22.0 ps (beat gate)
   ================================  ======================  ======================  ======================

The worst setup path at global routing of run topclock-2 crosses the die
from ``u_reset_ctrl/reset_pipe[0]`` in the west strip to
``u_row_merge/u_north/tail_data[183]`` in the east strip, with 703 ps of
clock at its launch. The stage's own log of run clean-a594483 starts its
setup repair at -465.2 ps on ``u_row_merge/frame_done`` (1,891 endpoints)
and ends it at -387.6 ps. Its hold repair then found 3,574 endpoints
under the 15 ps margin and was still running when this record was written.

5. Global-route stage
=====================

Run topclock-grt is the flow's own global-route stage (``do-5_1_grt`` with
the level's hooks and settings, as ``make top-grt`` runs it) at 8 threads,
started from the tree-stage database of run topclock-2. Its router gave the
same wirelength as the global route of section 4 (499,842 um, no overflow
after 18 extra iterations). The design repair then buffered 49 nets for
slew, and the setup repair started at -273.6 ps on 1,877 endpoints. The
worst path was the reset from ``u_reset_ctrl/reset_pipe[0]`` in the west
strip, through 14 buffers across the die, to
``u_row_merge/u_north/tail_data[99]`` in the east strip. The repair met
setup with 212 resized cells (160 of them threshold-voltage swaps), 12
buffers and 7 clones:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
             | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -273.612 |   -16988.3 |  -341265.8 |   1877 | u_row_merge/u_north/tail_data\[99\]$_DFFE_PP_/D
       final |       6 |     212 |       12 |      7 |     2 |    +0.0% |    0.919 |   -16527.2 |        0.0 |      0 | u_row_merge/u_north/tail_data\[6\]$_DFFE_PP_/D

The hold repair then took on 2,099 endpoints, the worst at -67.0 ps on
``u_penc/slot_user[1][18]`` (an input from ``s_axis_tok_tuser[18]``). It
brought the hold TNS from -15.0 to -1.0 ns in 880 iterations. The worst
had stayed at -33.0 ps on the scan hop into ``u_penc/projection_pixel[0]``
since iteration 170, and over the last 530 iterations the TNS moved only
from -1,026 to -975 ps while buffers were still being added. The stage
was stopped there, 19 min 48 s after its start, so it wrote no database,
and its power recovery and antenna repair did not run.

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -67.030 | -14996.296 | u_penc/slot_user[1][18]$_DFF_P_/D
         880 |       0 |     656 |            0 |    +0.1% | -33.002 | -1026.228 | u_penc/projection_pixel[0]$_DFFE_PP_/SI
        1410 |       0 |     492 |            0 |    +0.1% | -33.002 | -974.675 | u_penc/projection_pixel[0]$_DFFE_PP_/SI

The log's buffer column restarted twice, after 1,154 and 697, and read 492
at the stop. If each restart begins a new count, 2,343 hold buffers had been
placed, which fits the 0.1% of area. The repair's own summary of buffers
was never printed.

The database after the setup repair was made again in an OpenROAD session
of its own from the same tree-stage database, with the stage's steps up to
that repair (route, design repair, legalization, setup repair, legalization
and incremental route) and without the hold repair. Its moves were the
stage's own, its setup repair took 57 s, and it was timed as in section 1.
The register clock did not change from section 4, because the repairs
leave the clock nets alone.

With the stage's own constraints (``4_cts.sdc``), the worst setup path
after the repair is +0.2 ps from the ``m_axis_out_tready`` port (560 ps
input budget against the clock of ``u_row_merge/m_axis_out_tdata[420]``) to
``u_row_merge/u_north/tail_data[6]``. With the flow SDC read again, it is
+3.5 ps from ``u_reset_ctrl/reset_pipe[0]`` to the clock gate enable of
``u_row_merge/u_south/u_tail_gate``, and the die-crossing reset path of
section 4 to ``tail_data[183]`` is met at +5.5 ps. Both were read before
the hold repair, whose buffers can take some of that margin.

The stage of both runs is compared below. The figures of run
clean-a594483 are from its stage's log, which was still in its hold
repair at 19:32, 1 h 42 min after the stage had started.

.. table:: Global-route stage, runs clean-a594483 and topclock-grt

   ================================  ===========================  ===========================
   Figure                            clean-a594483                topclock-grt
   ================================  ===========================  ===========================
   Overflow at iterations 5/10/15    1,606 / 803 / 267            1,286 / 267 / 267
   Extra iterations to no overflow   16                           18
   Design repair                     36 buffers on 42 nets        47 buffers on 49 nets
   Setup repair start                -465.2 ps, 1,891 ep.         -273.6 ps, 1,877 ep.
   Setup TNS at start                -621.7 ns                    -341.3 ns
   Worst endpoint at start           ``u_row_merge/frame_done``   ``u_north/tail_data[99]``
   Setup repair end                  -387.6 ps (RSZ-0062)         +0.9 ps, met
   Setup TNS at end                  -431.3 ns                    0.0 ns
   Setup moves                       359 resized, 27 buffers,     212 resized, 12 buffers,
                                     22 clones                    7 clones
   Hold repair start                 -213.8 ps, 3,574 ep.         -67.0 ps, 2,099 ep.
   Hold TNS at start                 -96.0 ns                     -15.0 ns
   Hold repair when read             -175.1 ps, -13.2 ns at       -33.0 ps, -0.97 ns at
                                     iteration 4,720, +0.4% area  iteration 1,410, +0.1% area
   Stage time                        over 1 h 42 min, running     19 min 48 s, stopped
   Register clock, SS                not timed                    656.5 to 695.3 ps (38.8 ps)
   Register clock, FF                not timed                    403.2 to 442.3 ps (39.1 ps)
   Setup at SS, FF, flow SDC         not timed                    met, met
   Hold at SS, FF, flow SDC          not timed                    -81.6 ps (510), -61.8 ps (868)
   Cells after design repair         34,687                       34,654
   Cells after setup repair          not reached                  34,667
   Design area                       not timed                    179,904 um2 (83%)
   ================================  ===========================  ===========================

The register clock, slacks, cells and area of run topclock-grt are those
of the database after the setup repair, before any hold buffer. The design
area holds the partitions and memories with the top's own cells.

6. What remains
===============

In run topclock-2 the global router's overflow iterations still moved two
trunk nets below the clock layers: the centre net ``clktrunk_drop_2_net``
(171.6 um on M4) and the west half's node net ``clktrunk_cw_2_net``
(164.2 um on M4). The first is common to every register and partition. The
second puts the four partitions of the two west columns 9 to 11 ps after
those of the two east columns at SS. The clock guide hook moves these
guides back only before detailed routing, so the stage's repairs still
time them on M4. The leaf nets are estimated on M6 at the tree stage
(``set_wire_rc -clock``) but routed on M2 and M3. Below its strip tree's
last branch buffer, the traced register ``u_penc/projection_pixel[7]``
came 13.7 ps later after global routing (run topclock-1).

7. Not checked
==============

- The end of the global-route stage on the new tree: its hold repair,
  power recovery and antenna repair, its database, and setup, cells, area
  and register clock after the hold repair.
- Whether the hold repair's stubborn scan hop into
  ``u_penc/projection_pixel[0]`` can be repaired at all.
- Detailed routing, the ECO stage, sign-off, flat timing across the levels
  and the partitions' own register spread.
- The leaf buffer pass ahead of balancing in the partition, whose flow
  shares ``post_cts.tcl``.
- The tree builder's warning CTS-0179 on ``u_apb/u_core/ack_error`` (no
  path found for its latency balancing), which run clean-a594483 did
  not give.
