.. ----------------------------------------------------------------------------
.. top-trunk.rst  Trial of the top's clock trunk and routing
.. ----------------------------------------------------------------------------

=======================================
Run top-trunk: the top's own clock trunk
=======================================

1. Run
======

The top of 768.96 x 319.36 um was placed again and given its tree against
the partition views of the partition's tree stage (mean register insertion
427 ps at SS and 282 ps at FF), then routed globally. It ran outside the
project's build folder with the flow's own targets, at commit 844c78f with
the leaf balancing pass switched on, which that commit's configuration
then took over.

2. Placement without hold repair
================================

The earlier top placement inserted 7,344 hold buffers before the tree. The
pre-tree latency on the partitions' clock pins is the slow corner's
insertion at every corner, so at the fast corner each path out of a
partition looked 145 ps early. Those buffers then cost up to 1,043 ps of
setup on the row paths into the row merge once clocks were propagated. The
placement stage now repairs setup only.

.. table:: Placement repair, same floorplan

   ===========================  ==============  ===============
   Placement repair             Hold buffers    Worst path
   ===========================  ==============  ===============
   Setup and hold               7,344           -1,043 ps after the tree
   Setup only                   0               -695 ps on ``scan_en``
   ===========================  ==============  ===============

``scan_en`` was then given the shift mode's 6,000 ps in the flow SDC, the
only mode that times it.

3. Trunk and balance
====================

The tree builder gave the top's registers their tree from the ``clk`` port,
and the partitions' clock pins got the trunk: six BUFx12f stages down the
channel below the port and along the central channel to a tap for each
column. A two-buffer chain ahead of the register tree then put the top's
mean level with the partitions' (pin arrival plus insertion).

.. code-block:: text

   Clock trunk before delay, slow: partitions' registers 732.0 ps, top's 663.6 ps, difference 68.4 ps
   Clock trunk before delay, fast: partitions' registers 462.1 ps, top's 431.8 ps, difference 30.3 ps
   Clock trunk after 2 delay buffers, slow: partitions' registers 729.3 ps, top's 718.5 ps, difference 10.8 ps
   Clock trunk after 2 delay buffers, fast: partitions' registers 461.0 ps, top's 462.0 ps, difference -1.0 ps
   Clock trunk, slow: the top's registers from 646.9 to 900.0 ps
   Balance clk pass 4: 350 leaves from 888.2 to 916.4 ps
   Balance clk: 213 buffers in the clock tree

The stock tree had left the top's own registers 253 ps apart, the row
merge's gated branches last. The leaf balancing pass, with each column tap
counted as a leaf at its partitions' mean, brought every leaf within 28 ps
at SS.

.. table:: Top after the tree and repair, placement parasitics

   ===========================  ====================  =====================
   Figure                       Stock tree            Trunk and balance
   ===========================  ====================  =====================
   Setup WNS at SS              -496.9 ps             -89.7 ps
   Setup endpoints failing      3,845                 6
   Hold at FF                   met                   met
   Hold buffers                 16,964                6,231
   ===========================  ====================  =====================

The six failing endpoints are the enables of the row merge's clock gates.
Their terms included ``m_axis_out_tready``, which has 560 ps of its cycle
outside, and a gate's enable must settle before its own clock, which runs
about 250 ps ahead of its registers. The RTL now opens those gates on the
same terms without the ready, and the registers behind them load on the
exact terms.

4. Global routing
=================

Global routing of this placement was stopped after 15 extra iterations
with 35,452 tracks of overflow. Binned by 10 x 20 um, the overflow sat in
the east strip, which was 12 um wide, and beside it (x 740 to 768 um, y 80
to 200 um, up to 2,800 a bin), with smaller spots at the clk port (1,991)
and along the central channel (1,449), where delay chains of the balancing
pass stood stacked on one spot with their nets held to M6 and M7.

The east strip is now 36.288 um wide, the outline 794.88 x 319.36 um (2.49),
the balancing pass spreads each chain over a few rows, and M6 and M7 keep
an adjustment of 0.10, since their reserved tracks are obstructions to the
router already.

5. Not checked
==============

This trial used the partition's tree-stage views, not the routed ones, and
placement parasitics. No detailed routing was run.
