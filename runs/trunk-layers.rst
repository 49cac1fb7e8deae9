.. ----------------------------------------------------------------------------
.. trunk-layers.rst  Trials of the clock trunk on its layers
.. ----------------------------------------------------------------------------

==================================================
Runs trunk-base to trunk-cut: the trunk's layers
==================================================

1. Runs
=======

Every run starts from a copy of the partition's tree-stage database of
run clean-a594483 (commit a594483, 846 clock nets, 265 of them above the
leaves) and runs in an OpenROAD session of its own at 4 threads, with the
flow's environment and the global route's own hook. The trunk count is the
manufacturability script's, on the run's written database. Guide figures
count the router's guides of the nets above the leaves below M5, as the
clock guide hook measures them.

.. table:: Runs

   =================  ==========================================================
   Run                Steps
   =================  ==========================================================
   trunk-base         The stage's first global route, as the flow runs it
   trunk-alone        Trunk alone, global and detailed route on M2-M6, then the
                      global route of the other nets
   trunk-m5           Trunk alone, detailed route on M5-M6 only (also with
                      ``-via_access_layer M4``)
   trunk-clock        Trunk alone, global route on M5-M6, detailed route on
                      M2-M6, then the global route of the other nets
   trunk-windows      As trunk-clock, with M2-M4 obstructed outside a 0.54 um
                      window around each trunk pin during the trunk's route
   trunk-cut          As trunk-windows, with windows that would overlap cut
                      apart halfway between their pins
   trunk-estimate     Parasitic estimates after a global route over the trunk of
                      trunk-windows
   trunk-incremental  Trunk alone, then the other nets by an incremental route
   =================  ==========================================================

2. Global route
===============

In run trunk-base the first global route took 12 extra iterations to clear
its overflow and left 130.5 um of trunk guide below M5 (102.0 um on M4,
28.5 um on M3), in 20 guides of 4 nets. The guides of
``clknet_1_0_0_clk_regs`` step down and across as a three-dimensional maze
route does, though the net's clock layer range is M5-M6:

.. code-block:: text

   M3 39.90 87.78 40.47 93.48
   M4 39.33 92.91 40.47 93.48
   M3 39.33 92.91 39.90 94.05
   M4 36.48 93.48 39.90 94.05
   M3 36.48 93.48 37.05 96.90

The router keeps the clock range in its first pass (a route of the same
kind of tree without the overflow iterations had no trunk guide off the
layers, commit 9751424), but the rip-up and reroute of those iterations
does not. This happens before any repair, so every repair of the stage
times the trunk on the lower layers.

A net that already has wires is not routed again: in run trunk-alone the
global route after the trunk's detailed route reports
``Routed nets: 45213``, the 45,478 nets less the 265 of the trunk, whose
guides stayed as the trunk's own route had left them. Routed alone on the
full signal range, the trunk still had 15.4 um of guide on M4 (one net,
``clknet_2_0_0_u_accum/result_clk[3]``), with no other net present. On the
clock layers alone (run trunk-clock) it had none, and the global route of
the other nets around it ended with no overflow. The trunk's detailed
route on M2-M6 from those guides left 110.5 um off its layers.

3. Detailed route
=================

The trunk's detailed route in run trunk-alone left 134.7 um off its layers
(M2 50.7 um, M3 45.5 um, M4 38.5 um, in 70 nets). Of that, 115.5 um lies
in segments that start inside one of the net's own guides on that layer,
which the router places as a stack from M1 to M5 over each pin's routing
cell, and run on into the next cells. Most of it joins two sinks of one
net on the same row below the trunk, such as two leaf buffers 1.67 um apart:

.. code-block:: text

   clknet_leaf_0_u_norm/second_clk  clkleaf_18815638/A  (21.726 15.723)
                                    clkleaf_18715637/A  (23.400 15.723)
   segment M2 (21.744 15.732)-(23.418 15.750) 1.656 um
   via stack M2 to M5 at 23.42, M5 to M6 at 14.8

Counted with a pin reach of 1.08 um in place of 0.54 um, 54.4 um of the
134.7 um remain, and 28.6 um with 3.0 um. The longest single segment,
16.7 um of M2 on ``clknet_1_0__leaf_u_norm/first_clk`` beside its M6 guide,
was made by the router's last iteration (guides tiles), which cleared two
violations and moved 16 um from M6 to M2.

Restricted to M5-M6 (run trunk-m5), the detailed router could not reach
the buffers' M1 pins and stopped with ``DRT-0255`` in 98 workers, with or
without a via access layer.

With M2-M4 obstructed outside a window of 0.54 um around each trunk pin
(run trunk-windows), the trunk routed with no violation and 67.7 um off
its layers (94 segments, 61 nets), nearly all of it between pins whose
windows overlap. Counted with a reach of 1.08 um, 2.2 um remains. Windows
cut apart 0.1 um wide halfway between such pins (run trunk-cut) left the
router 971, 395 and 375 violations after its first three iterations,
mostly spacing and end-of-line rules on M2 and M4 against the cuts, and
the run was stopped there.

4. Figures
==========

The figures of the runs are compared below. Run clean-a594483 routed the
partition with 124.2 um of trunk off its layers in 181 segments, and run
clean-1175498 with 198.7 um.

.. table:: Trunk wire off its layers and global route

   ================================  ============  ============  ============  =============
   Figure                            trunk-base    trunk-alone   trunk-clock   trunk-windows
   ================================  ============  ============  ============  =============
   Trunk guide off layers, global    130.5 um      15.4 um       0             0
   Trunk off layers, detailed        not routed    134.7 um      110.5 um      67.7 um
   Overflow, global route            0             0             0             0
   Extra iterations                  12            9             11            10
   Wirelength, other nets            559,344 [1]   552,497       545,645       544,886
   Trunk nets without parasitics     -             -             -             265
   ================================  ============  ============  ============  =============

Wirelengths are in um. [1] All nets, trunk included. The trunk's own route
is 6,706 um in trunk-alone and 6,732 um in trunk-clock. A dash marks a
figure that was not measured.

Run clean-1175498 left 198.7 um of trunk wire off its layers in the
partition after its full route, and 1,343.6 um at the top.

5. Timing of the trunk
======================

The router keeps no route of a net that has wires, and the estimate after
global routing builds parasitics only from the router's routes. After the
global route of run trunk-windows, ``report_parasitic_annotation`` found
402 unannotated drivers, the 265 trunk nets and the 137 dummy loads. An
estimate on placement first (run trunk-estimate) did not survive the
estimate on global routing: the count stayed at 402. The stage's repairs
would then time the trunk without wire, which is the fault that the trunk
on its layers was meant to remove. The hook (``XAE_TRUNK_ROUTE``) is
therefore off at both levels.

Routing the other nets by an incremental pass after the trunk's own global
route, which would keep the trunk as a routed net of the router, ended in
a segmentation fault (run trunk-incremental).

6. Not checked
==============

- A detailed route of the whole partition over a pre-routed trunk, or a
  second detailed route of the trunk alone. Whether the router keeps the
  trunk's wires, and where signal nets crowd it, is not known.
- Clock arrival spread at global route. ``report_clock_skew`` read
  273.3 ps in run trunk-windows with the trunk unannotated, which says
  nothing of the trunk's own delays. Run trunk-base was not timed.
- The stage's repairs with the hook, and timing after detailed routing.
- The top level, which cannot run until the partition's views exist. The
  hook applies there with M6-M7 and obstructs M2-M5.
- Run time and memory in the flow. The trunk's detailed route alone took
  about 15 minutes at 4 threads and up to 10 GB.
