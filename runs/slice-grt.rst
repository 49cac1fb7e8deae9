.. ----------------------------------------------------------------------------
.. slice-grt.rst  Global routing of the partition and the column gap
.. ----------------------------------------------------------------------------

==========================================
Run slice-grt: overflow in the column gap
==========================================

1. Run
======

The partition of 168.9 x 151.4 um, after its tree and repair (utilization
54.4%), was routed globally on M2 to M6 with the stock layer adjustment of
0.25 and the reserved M6 tracks obstructed. The memory columns had two
memories each, 2.16 um apart, and the 64 x 28 memory stood in the
accumulator band level with that gap.

The router had not removed the overflow after 30 extra iterations, turned
off the clock root's non-default rule and started again. The run was
stopped there.

.. code-block:: text

   M6         Horizontal     375779        239937          36.15%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_regs

2. Diagnosis
============

The congestion report after 25 iterations lists 2,888 congested cells,
4,759 tracks of horizontal overflow and 593 of vertical. Binned by 10 um, the
worst cells are at x 60 to 110 um and y 70 to 80 um: the centre column and
the accumulator band at the height of the column gap.

.. table:: Horizontal and vertical overflow by 10 um bin, worst five

   ================  ==========
   Bin (x, y), um    Overflow
   ================  ==========
   80, 70            1,403
   60, 70            561
   100, 70           271
   90, 90            211
   90, 100           183
   ================  ==========

Over a memory only M6 runs east-west, and a third of M6 is taken by the
reserved tracks and the straps. Routes between the score band and the
accumulator band therefore squeeze through the 2.16 um gap of the centre
column, whose exit the 64 x 28 memory blocked.

3. Fix
======

The two memories of each column now stand 12.96 um apart. The outline is
unchanged. In a second run the 64 x 28 memory stood at the top of the
accumulator band, level with the top of the columns. The overflow fell to
702 congested cells after 15 iterations and 580 after 20, now gathered at
x 90 to 120 um and y 110 to 125 um, around that memory. The run was stopped
and the memory moved to the core's north edge, above the columns.

.. table:: Global routing overflow, congested cells in the report

   ==========================================  ==============  ==============
   Floorplan                                   Iteration 15    Iteration 20
   ==========================================  ==============  ==============
   Gap 2.16 um, 64 x 28 level with the gap     3,092           2,724
   Gap 12.96 um, 64 x 28 at the column tops    702             580
   Gap 12.96 um, 64 x 28 at the north edge     420             313
   Same, soft blockages over the channels      369             11,001
   ==========================================  ==============  ==============

With the 64 x 28 memory at the north edge the hot spot returned to the
centre column's channel, which global placement had filled with
accumulator logic, so each column's channel was given a soft placement
blockage. The overflow then swung between iterations and stood at 168
tracks after 25. The router gave up after 30 with 242 tracks of overflow,
183 of them on M6, at x 70 to 100 um and y 60 to 70 um, just below the
channel.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              413402        238329           57.65%             2 /  0 / 16
   M4              425481        212142           49.86%             2 /  0 / 37
   M6              239937         80331           33.48%             2 /  0 / 183
   Total          2137912       1042854           48.78%             7 /  2 / 242
   [ERROR GRT-0116] Global routing finished with congestion.

The remaining overflow was 0.02% of the demand and local, so that run let
global routing end with it (``-allow_congestion``). The repair that follows
global routing then moved cells, and the incremental route after it ran for
three hours and stopped.

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 3:19:15[h:]min:sec.

4. Layer adjustment on M6
=========================

The router counts the reserved M6 tracks twice: once as obstructions and
again in the platform's 25% adjustment, which stands for tracks lost to pin
access. M6 has no pins inside the partition's outline, and over the
memories it is the only horizontal layer. Its adjustment was set to 0.10 and
then to 0 by the global-route hook, the other layers keeping 0.25, and
``-allow_congestion`` was taken out, so that overflow stops the run.

.. table:: Final global-route overflow in tracks, same placement and tree

   ============================  ======  ======  ======  =====
   M6 adjustment                 M2      M4      M6      Total
   ============================  ======  ======  ======  =====
   0.25 (stock)                  16      37      183     242
   0.10                          7       16      126     152
   0                             0       0       0       0
   ============================  ======  ======  ======  =====

At 0.10 the overflow was left at x 80 to 100 um and y 125 to 150 um, above
the centre column's north memory, mostly on the broadcast nets. At 0 the
router met the demand after 12 extra iterations, with M6 at 32% of its
capacity.

.. code-block:: text

   M6         Horizontal     375779        375779           0.00%
   M6              375779        121158           32.24%             0 /  0 /  0
   Total          2273754        969903           42.66%             0 /  0 /  0
