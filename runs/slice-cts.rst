.. ----------------------------------------------------------------------------
.. slice-cts.rst  Clock tree of the partition and its area
.. ----------------------------------------------------------------------------

====================================
Run slice-cts: clock tree and area
====================================

1. Runs
=======

The partition of 162.4 x 147.9 um (area allowance 1.08) was placed and given
its clock tree by the stock tree builder, with the memory clock pins held off
the tree and hung on the nearest register leaf afterwards. Latency is the
midpoint of early and late arrival at each register's clock pin at SS, with
placement parasitics and the trunk estimated on M5. The tree builder was also
tried with ``-balance_levels``, with a BUFx12 buffer list and with
``-no_insertion_delay``, each on the same placed database.

.. table:: Register clock latency at SS after the tree

   ============================  =========  =========  =========  ========
   Tree                          Earliest   Median     Latest     Spread
   ============================  =========  =========  =========  ========
   Stock                         302.9 ps   355.0 ps   408.1 ps   105 ps
   Stock, -balance_levels        302.9 ps   355.0 ps   408.1 ps   105 ps
   Stock, BUFx12 only            303.9 ps   338.9 ps   409.6 ps   106 ps
   Stock, -no_insertion_delay    214.9 ps   383.4 ps   467.0 ps   252 ps
   Stock, then own balancing     412.4 ps   -          442.3 ps   30 ps
   ============================  =========  =========  =========  ========

The last row is the flow's own run on the final outline (168.9 x 151.4 um),
measured by the balancing pass itself after its sixth trim.

2. Diagnosis
============

The tree builder builds one tree under each of the 13 clock gates and one
for the ungated registers, and balances them against each other only
coarsely. Inside a gated tree the leaves spread by up to 96 ps
(``u_norm/second_clk``, 282 registers across the lanes). The block's limit
is 100 ps between any two registers across both levels, so the partition
alone used it all.

The same spread made every scan hop from an early to a late leaf a hold miss
at FF, and the hold repair inserted about 8,000 buffers, most on scan
inputs. A direct ``QN`` to ``SI`` hop has only about 4 ps of hold slack with
the 10 ps repair margin, so even a balanced tree leaves thousands of them
(4,499 hold misses before repair on the final outline). The utilization went
from 52.9% at placement to 59.4% after the tree and hold repair, against the
54% of the plan.

.. code-block:: text

   [INFO RSZ-0046] Found 4607 endpoints with hold violations.
   0 | 0 | 0 | 0 | +0.0% | -53.635 | -50451.457 | u_bcast_stage/out_data[228]$_DFF_P_/D
   utilization: 0.594 (cells 8261 um2, free core 13900 um2)

3. Fix
======

``flow/common/balance_leaves.tcl`` runs after the tree and before timing
repair. It walks the tree up from every register leaf, delays each branch as
high in the tree as its latest leaf allows with BUFx4 buffers ahead of the
branch driver, then trims the leaves in up to six passes with measured
latencies. On the final outline it added 211 buffers and brought the leaves to
30 ps of each other at about 425 ps of insertion.

The area allowance became 1.20 and the partition 168.9 x 151.4 um, taller
so that the top keeps its 2.4:1 aspect. After the tree and repair the
utilization is 54.4%, and setup misses by 13.5 ps on 18 ``bcast_out_data``
ports (TNS -61 ps), left to the repair at global routing. The hold buffers on scan hops stay:
they are the price of ``QN`` to ``SI`` hops with OCV and a repair margin.

4. Not checked
==============

The spreads above are at SS only, with placement parasitics. Skew across
both levels at every corner is measured by the flat timing run once both
levels are routed.
