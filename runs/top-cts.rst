.. ----------------------------------------------------------------------------
.. top-cts.rst  Clock tree of the top against the partitions
.. ----------------------------------------------------------------------------

====================================
Run top-cts: clock tree of the top
====================================

1. Runs
=======

The top (768.96 x 319.36 um) was placed and given its tree three ways,
against views of the partition written at its tree stage, with propagated
clocks and placement parasitics. Those views record a mean register
insertion of 429 ps at SS, and their clock-to-output arcs include it (595 ps
to ``bcast_out_valid``).

.. table:: Top clock trees

   ============================================  ==========================================
   Tree                                          Result
   ============================================  ==========================================
   Stock without insertion, own balancing,       hold repair stopped at the buffer limit
   chain 20 ends timed on clk                    (RSZ-0060), scan_out[20] at -410 ps
   Same, chain 20 ends on pclk                   leaves 866 to 1,087 ps after six passes,
                                                 then the same buffer limit
   Stock, insertion from the views, limit 40%    setup -496.9 ps, 3,845 endpoints; hold met
                                                 with 16,964 buffers
   ============================================  ==========================================

2. Diagnosis
============

Before the tree, placement timed the partitions' arcs, which carry their
insertion, against ideal top registers, which made the row paths into
``u_row_merge`` miss by 469 ps at placement. The flow SDC now gives the
partitions' clock pins the negative of the recorded insertion until the
tree is built, and the hook after the tree takes it off again.

After the tree the top's registers are clocked hundreds of picoseconds
ahead of the partitions' registers. The worst paths run from the east-most
partitions' row outputs into ``u_row_merge`` (-969 ps before repair) and
from ``scan_en`` into the partitions (-497 ps after repair), whose budget is
measured from the mean arrival of the top's registers. The tree builder's
own insertion handling does not close the gap, and the project's balancing
pass, which closed the partition to 30 ps, left 220 ps between the top's
leaves at about 1 ns of insertion and is switched off at this level.

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -968.778 | -19680.7 | -1488552.9 | 4074 | u_row_merge/u_south/head_data[184]$_DFF_P_/D
   final | 1151 | 607 | 13 | 10 | 0 | -0.1% | -496.942 | -19390.0 | -1139688.8 | 3845 | u_slice7/scan_en
   [INFO RSZ-0032] Inserted 16964 hold buffers.

3. What follows
===============

The top needs a designed trunk, as the specification's clock plan has it:
from the north ``clk`` port down to the central channel and along it to the
eight partition clock pins and the two strips, with the strips' branches
delayed by the partitions' insertion. The run was taken on to global
routing to find the routing failures, with setup repair limited to the
worst 5% of endpoints (``TNS_END_PERCENT=5`` given on the command line) and
no repair at global routing, both for this run only.

4. Not checked
==============

Skew across the levels, flat timing and hold across the levels were not
measured, since the top's tree is not yet balanced.
