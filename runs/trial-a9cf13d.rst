.. ----------------------------------------------------------------------------
.. trial-a9cf13d.rst  Top trial on the partition's tree-stage views
.. ----------------------------------------------------------------------------

==============================================
Run trial-a9cf13d: top on tree-stage views
==============================================

1. Run
======

``make top-grt``, ``top-route`` and ``top-final`` with ``VIEW_SOURCE=cts``
and ``NUM_CORES=6``, in a clone at a9cf13d. The partition's stages up to
its tree were copied from the first stages of run ``clean-6cee086``, and its
views were written from its tree-stage database, so the partition's timing
in this top has no routed parasitics and no repair after the tree. The top
holds the APB change of 189e7e7 and the flow constraints' 30 ps raise of the
max input delays once the tree is built. The run stopped in its ECO stage,
as below. No figure of it has been through sign-off, and it is not part of
any build. The top's flow constraints name it trial t1.

2. Figures
==========

The flow's own figures are these.

.. table:: Flow figures, top on tree-stage partition views

   ============================================  ======================================
   Figure                                        trial-a9cf13d
   ============================================  ======================================
   Trunk, slow, after 8 delay buffers            partitions' registers 678.9 ps, top's
                                                 668.0 ps, 10.8 ps apart
   Global route, end of stage                    setup -121.0 ps (``scan_in[14]`` into
                                                 ``u_slice4``), hold +4.8 ps
   Ready input at global route (probe)           +110.4 ps, with the 30 ps raise
   Routed, before the ECO (flow extraction, FF)  hold -33.4 ps, 186 endpoints short of
                                                 the 8 ps margin
   Hold swaps                                    stopped, ``FLW-1062``, 79 endpoints
                                                 still short
   ============================================  ======================================

The setup figure at global route comes from the partition's scan inputs,
whose paths inside the tree-stage views have had no repair; it says nothing
of the final partition.

3. Hold on the stream inputs
============================

Every short endpoint was a broadcast register fed from a stream input:

.. code-block:: text

   Hold swaps: 186 endpoints short of the 8 ps hold margin
   Hold swaps: u_bcast_south/bcast_data[125]$_DFF_P_/D hold -33.4 to -22.7 ps
   Hold swaps: u_bcast_south/bcast_data[115]$_DFF_P_/D hold -30.6 to -25.8 ps

A probe at FF read the clock of ``u_bcast_south``'s registers 28 ps before
the input reference register on the global routes and 24 ps after it once
routed, a swing of 52 ps (13 ps for ``u_bcast_north``). Its path runs
through ``clknet_leaf_2_clktrunk_west_4_net``, a leaf of the west strip's
tree that drives the clock pins of both broadcast gates and of two encoder
gates, spread over 31 x 207 um. That net carried 15.8 fF on the global
routes and 61.4 fF routed, and the stage into the south gate's balance
buffer took 17.3 ps and 79.5 ps. The tree builder keeps clock gates off its
register clusters, so four gates far apart share one leaf. Run
``clean-6cee086`` has the same leaf, over 28 x 198 um.

4. Decision
===========

The top's flow constraints lower the min input delays of the stream inputs
by 30 ps from the tree on (6cee086), so that the global route stage's hold
repair covers such a shift. The routed ECOs keep the sign-off budgets. A
leaf of its own for each far clock gate would remove the cause, but it
changes the clock tree stage of both levels and has not been tried.
