.. ----------------------------------------------------------------------------
.. trial-cebcff9.rst  Partition of commit cebcff9 through sign-off
.. ----------------------------------------------------------------------------

==================================================
Run trial-cebcff9: the partition through sign-off
==================================================

1. Run
======

Run grt-cebcff9 (run record ``slice-hold``, section 5) took the partition
of commit cebcff9 to global routing. Commit f1923e5 changed only documents
over it, and ``make slice-views`` at f1923e5 took the same build on through
detailed routing, the ECO stage and the final layout at 12 threads, and
wrote its views. The partition's sign-off, its scan shift simulation and
its manufacturability counts then ran in the same folder. This is the
first partition with memory clocks from taps higher in the tree and chains
stitched along the tree to reach sign-off.

2. Results
==========

Detailed routing took 29 min 48 s (peak 21.1 GB) and ended with no
violation, against 1 h 04 min in run clean-a594483. The ECO stage took
setup from -35.1 to +1.3 ps on its own extraction with 157 threshold
voltage swaps. Sign-off ended ``SIGNOFF FAIL``, since the clock-pin slew
that its pending row recorded now passes, and the row stood unused.

.. table:: Partition sign-off, before and after

   ============================  ===========================  ===========================
   Figure                        clean-a594483                trial-cebcff9
   ============================  ===========================  ===========================
   Hold buffers                  6,570                        999
   Setup at SS                   -16.7 ps, 8 endpoints        -22.8 ps, 12 endpoints
   Hold at SS, FF                -35.2 ps, -54.7 ps           +10.0 ps, +2.0 ps
   Slew over 320 ps at SS        12 pins, worst 453 ps        34 pins, worst 334.9 ps
   Clock-pin slew at TT          138.0 ps on 9 pins           passes
   Scan port without buffer      none                         ``scan_in[6]``
   Cell area, final              -                            5,996.7 um2 (sign-off)
   Utilization (own script)      0.573                        0.519
   Trunk wire off its layers     124.2 um                     67.4 um in 116 segments
   Scan shift simulation         passes                       passes, new chains
   Power                         43.1 mW                      42.8 mW
   ============================  ===========================  ===========================

IR drop, DRC, LVS, equivalence, crossings, routing, gate simulation,
coverage and mutants passed. The setup misses are all on the path from
``row_out_ready`` through the normalizer's stall to the address of the
state memories ``u_state_mem2`` and ``u_state_mem0``, which the memory
taps clock about 100 ps ahead of the registers:

.. code-block:: text

   0.6716 v row_out_ready (in)
   1.3922 ^ place10949/Y (BUFx5_ASAP7_75t_L)
   1.4605 ^ u_state_mem2/u_macro/addr_in[5] (fakeram7_64x256)
   1.5256 ^ u_state_mem2/u_macro/clk       (capture, clkmem_5)
  -0.0228   slack (VIOLATED)

At the tree stage the memory tap pass had left these memories 13.8 and
20.8 ps of input setup, and they lost 36.6 and 38.2 ps of it by sign-off.
The slew misses are small and spread over the score lanes (worst
``u_score/_3891_/B``). Timing repair had taken the buffer off
``scan_in[6]`` once the chain's first flop, stitched along the tree, lay
far from the west edge.

3. Fixes that followed
======================

- The memory tap pass keeps 40 ps of input setup at the tree stage
  (``XAE_MEMORY_SETUP_MARGIN``).
- The scan ports' own buffers are kept from timing repair, and chains end
  at them.
- The outline follows this run's growth from synthesis to the final
  layout: 5,358.1 um2 at synthesis and 6,068.8 um2 final, 1.13 in place of
  1.18, which gives 149.04 um in place of 152.50 um for 54% utilization.
- The clock-pin slew row is removed from the pending list.

4. Leaf cut and design rules after hold repair
==============================================

Run grt-leaves took the placed database of this run through the tree and
global route stages of commit 16cc1d7 at 2 threads: leaves whose
registers span more than 40 um (width plus height) are cut in parts on
leaf buffers of their own, and design rules are repaired again after the
hold repair. The tree stage cut 10 leaves, the two tallest being the east
edge's chain registers (20 registers over 2.9 x 55.1 um and 2.0 x 55.6 um).

.. table:: Global route stage of the partition

   ================================  ====================  ====================
   Figure                            grt-cebcff9           grt-leaves
   ================================  ====================  ====================
   Leaf buffers from cuts            -                     20
   Hold endpoints at repair start    924                   1,074
   Hold buffers                      999                   932
   Slew misses after hold repair     not read              2, then 0
   Setup after the stage             -4.2 ps               -18.7 ps
   Hold after the stage              -1.8 ps               +0.3 ps
   Stage time                        18 min 36 s           20 min 11 s
   ================================  ====================  ====================

Its setup after the stage is 14.5 ps worse, which the ECO stage's swaps
are left to take. Detailed routing and sign-off did not run on it.
