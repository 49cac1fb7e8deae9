.. ----------------------------------------------------------------------------
.. grt-bands.rst  Eight-lane partition to global routing
.. ----------------------------------------------------------------------------

==============================================
Runs grt-band045 and grt-bands: band widths
==============================================

1. Runs
=======

Both runs take the eight-lane partition (39,689 cells at synthesis, outline
152.496 x 142.752 um) from synthesis to global routing at 4 and 6 threads.
Run ``grt-band045`` is commit 70f9ce9, with the score band fixed at 0.45 of
the free width between the memory columns as in the sixteen-lane partition.
Run ``grt-bands`` is commit 379e5af, which shares the free width between
the two bands in proportion to their units' cell area.

2. Overflow beside the centre column
====================================

The first run's global route ended with overflow after 30 extra iterations,
and the flow stopped.

::

   M2              310733        173397           55.80%             2 /  0 / 20
   M4              325060        180719           55.60%             2 /  0 / 17
   M5              411658        159211           38.68%             1 /  2 / 50
   M6              319166        138704           43.46%             4 /  0 / 88
   Total          1790072        902711           50.43%             9 /  2 / 175

Of the 43 congested cells, 40 were horizontal, at x = 75 to 90 um above and
below the centre column (57.1 to 90.3 um), on the side where its pins face
the accumulator band. The split of 0.45 left that band 23.5 um wide between
the soft blockages of the pin strips, for 3,779 um2 of cells (accumulators,
normalizer and state access), against 1,251 um2 in the score band (score,
softmax, tile loader and broadcast stage). The accumulator logic spread
into the rows above and below the columns, and its wires to the state and
value memories crossed there.

The split now follows the cell area, which gives a score band of 12.58 um
and an accumulator band of 38.00 um. Global routing then converged after 12
extra iterations with no overflow.

.. table:: Before and after

   ===============================  ============  ============
   Figure                           grt-band045   grt-bands
   ===============================  ============  ============
   Score band, accumulator band     22.8, 27.9    12.6, 38.0
   Extra iterations                 30            12
   Overflow                         175           0
   Usage M2 / M4                    55.8 / 55.6%  48.2 / 51.6%
   Wirelength                       618,560 um    559,344 um
   Setup after placement repair     +0.1          -2.0
   Setup before global-route repair -             -67.6
   Setup after it                   -             +0.13
   Hold endpoints repaired          -             4,841
   ===============================  ============  ============

The placed partition has 42,512 cells after the placement stage's timing
repair. Its layout picture is ``grt-bands/xae_slice_place.png``. The hold
repair of the global-route stage faced 4,841 endpoints, the worst -53.6 ps
at ``u_state_mem2`` write data, as in the sixteen-lane runs. That cause is
read separately.
