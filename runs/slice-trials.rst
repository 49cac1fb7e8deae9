.. ----------------------------------------------------------------------------
.. slice-trials.rst  Partition trials of select copies and east registers
.. ----------------------------------------------------------------------------

=================================================================================
Runs trial-lanes, trial-east, trial-corners and trial-channel: partition trials
=================================================================================

1. Cause
========

Sign-off setup of run ``clean-7951471`` missed by 105.0 ps at SS. Of the
365 failing endpoints, 204 started at ``u_norm/norm_multiply`` (the
normalizer's select of the lane multipliers), 107 at
``u_accum/scale_lower_prefetch`` and 48 at ``u_bcast_stage/out_data``,
whose paths end at the ``bcast_out_data`` ports:

.. code-block:: text

   u_accum/scale_lower_prefetch$_DFF_P_/QN    0.5077
   u_accum/_08402_/Y (INVx4)     41.4 fF      0.5309
   u_accum/place21867/Y (BUFx6f) 14.0 fF      0.7140
   u_accum/place21863/Y (BUFx6f) 39.9 fF      0.7598   36 loads
   clone32070/Y (BUFx4)                       0.9112
   ...
   u_accum/g_lane[8].state_addend[21]/D       1.6917   slack -0.1050

   u_bcast_stage/out_data[116]/QN             0.5022
   place12702/Y (BUFx24)         41.9 fF      0.5547
   bcast_out_data[116]           slew 344 ps  0.6692   slack -0.0303

Each select is one register that drives 384 AND inputs in sixteen lanes
spread over the band between the centre and east memory columns. The
400 ps from the register to the lane's first gate are mostly wire. The broadcast output registers stood at x = 41 um, next
to the tile loader that also reads them, 126 um from their pins at the east
edge, where the specification places them (section 8.1).

2. Changes
==========

- RTL (``xae_accum``, ``xae_norm``): each lane registers its own operand
  selects and its own copy of the lend select (``norm_multiply[15:0]``),
  with the keep attribute so that synthesis does not merge them.
- Flow (``flow/xae_slice/east_registers.tcl``): the 536 registers that
  drive an east output port through buffers and inverters alone are placed
  in the free rows along the east edge, each in the band nearest its port,
  fixed through global placement and freed after it. The placer's own
  regions were tried first and stopped global placement (``GPL-0305``),
  because it counts every macro that reaches into a region whole
  (``Utilization: -23.221 %``).

3. Trials
=========

Each trial ran the partition from synthesis to global route in a folder of
its own, on 4 threads. The figures are the flow's own, at SS with its
parasitic estimates, at the start and end of the setup repair of each
stage. ``release`` is run ``clean-1175498`` of the same flow without either
change.

.. table:: Setup after the tree and at global route, ps

   ==============  ======================  =================  =================
   Run             Changes                 Tree               Global route
   ==============  ======================  =================  =================
   release         none                    -38.9 to +0.0      -85.6 to -19.6
   trial-lanes     both, registers also    -78.4 to +0.0      -122.4 to -0.1
                   in the middle channel
   trial-east      registers alone, also   -54.6 to -17.2     -185.3 to -22.3
                   in the middle channel
   trial-corners   both, registers north   -49.5 to +0.2      -236.0 to -135.9
                   and south only
                   (commit c1d6d2a)
   trial-channel   both, channel blockage  +0.3 (met)         -173.5 to +0.1
                   cut back
   trial-leaves    as trial-channel, with  -41.8 to +0.3      -145.9 to +0.0
                   leaf buffers for
                   registers on branch
                   nets (commit 3194766)
   ==============  ======================  =================  =================

The worst endpoint left by ``trial-east`` was an output of a register in
the middle channel between the east memories (``row_out_data[208]``).
That channel is a soft placement blockage, so global placement pushed the
register's inverter and output buffer 50 um west of it. ``trial-corners``
used only the rows north and south of the east column, and its row outputs
whose pins stand near the channel, up to 54 um from the nearest of those
rows, missed by 136 ps (61 endpoints, ``row_out_data[249]`` the worst).
``trial-channel`` places the registers in the channel as well and cuts the
channel's blockage back to twice the width of the registers' strip, which
leaves room for their inverters and buffers. It met setup at global route
with every endpoint. The floorplan check passes on its placement.
``trial-leaves`` adds the leaf buffers of commit 3194766 (213 registers
moved off branch nets); it met setup at global route too, and its hold
repair took on 4,817 endpoints.

4. Not yet run
==============

None of the trials went past global route, so sign-off has not judged the
changes. The release's own partition, without them, ended sign-off with
internal setup met and 2.9 ps short on 4 of its 546 outputs
(``bcast_out_data``), after the ECO stage's 1,056 threshold-voltage swaps. The release's own global route shows what the hold repair costs:
5,618 endpoints under the 15 ps margin, 1 h 44 min for the stage, 5.8% more
area, and setup from -19.6 ps after its repair to -99.5 ps after the hold
buffers (``u_norm/norm_multiply`` into lane 11, the path that the lane
copies remove).

5. Partition of commit bb3d7a4 to sign-off
==========================================

Run ``trial-bb3d7a4`` took the partition of bb3d7a4 (all the changes above
and the memory hold margin) from a fresh clone through make's partition
targets and ``signoff run`` on 8 threads. Its detailed route was killed
once for memory (signal 9) while the release's top signed off beside it,
and ran again. Its ECO stage stopped on ``FLW-1010`` (a delay cell swapped
to another footprint); with commit 8de6ede copied in, it swapped 252 cells
and took the flow's setup from -188.7 to +15.3 ps. Sign-off figures, with
mutants still running when they were read:

.. table:: Partition sign-off, clean-1175498 and trial-bb3d7a4

   ==========================  ===========================  ===============================
   Figure                      clean-1175498                trial-bb3d7a4
   ==========================  ===========================  ===============================
   Setup inside, SS            met                          met
   Output setup, SS            -2.9 ps, 4 of 546            -9.0 ps, 8 of 546
   Hold at SS, FF              -1.4 ps, -11.9 ps (53 ep.)   -8.5 ps, -30.4 ps (23 ep., scan
                                                            hops into norm_multiply copies)
   Slew at SS                  35 pins, worst 446 ps        90 pins, worst 580 ps
   Clock-pin slew, TT          246.1 ps on 7 pins           82.3 ps on 8 pins
   IR drop                     passes                       passes
   Trunk wire off its layers   198.7 um                     135.6 um
   ==========================  ===========================  ===============================

The memory inputs no longer lead the hold misses; the new worst are scan
hops into the lane copies of the lend select, and the slew misses grew.
