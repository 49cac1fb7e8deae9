.. ----------------------------------------------------------------------------
.. clean-d2ad4ae.rst  make signoff of commit d2ad4ae from a clean checkout
.. ----------------------------------------------------------------------------

======================================================
Run clean-d2ad4ae: ``make signoff`` from a clean clone
======================================================

1. Run
======

``make -j 4 signoff NUM_CORES=6 SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=8``
ran at commit d2ad4ae in a fresh clone, on an empty build folder. It is
the first run with the outline from the growth of 1.16 (partition 151.200
x 142.752 um, top 717.120 x 302.080 um), block pins in drawn metal in the
platform copy, and the global route hook's hold buffers after its design
repairs.

The session that started the run ended while the partition's global route
was running, after synthesis, floorplan, placement and the clock tree
(11:31 to 11:49). The same command was given again in the same clone and
build folder the next day. The stamps of those four stages held, so the run
went on from the global route and built everything after it, the whole top
included, without other restarts (12:29 to 17:08, the top's reserved-track
DRC last). The clone has no ``../shared``, so the
sign-off command's lock check had nothing to compare (N/A).

2. Partition
============

.. table:: Partition stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Clock tree        7 min      skew parts 63.2 ps (SS) and 55.4 ps (FF)
                                against 70 ps
   Global route      28 min     overflow gone after 11 extra iterations; 407
                                hold buffers; setup -6.4 ps, hold 0.0 ps after
                                the hook; skew 124.9 ps (SS), 106.3 ps (FF)
   Detailed route    59 min     0 violations, 20.8 GB
   ECO               3 min      168 swaps, setup -31.9 to +5.5 ps on the
                                flow's extraction; hold +5.0 ps; no slew miss
   Finish, views     6 min      46,075 cells
   ================  =========  ================================================

Cells are counted without fillers, taps and memories: 39,689 after
synthesis, 43,005 placed and 46,075 at the end (46,378 in run
resume-9644a44). On its own final database and extraction, the
partition's registers spread over 105.0 ps at SS and 89.2 ps at FF against
its 70 ps part. The latest are ``u_norm/first_query`` (466.9 ps late at
SS), whose clock crosses one branch net of the normalizer's gated tree
that came out 31 ps slower once routed than the tree stage's estimate, and
the earliest the memories (361.9 ps). Runs s4 and s5
(``runs/skew-trials.rst``) took that cause up.

.. figure:: clean-d2ad4ae/xae_slice_clock.png

   Partition, final layout, clock nets alone over the cells

.. figure:: clean-d2ad4ae/xae_slice_congestion.png

   Partition, global route congestion of the tree-stage database

3. Partition sign-off
=====================

``signoff run signoff/xae_slice.toml -j 4`` ended SIGNOFF FAIL. The
electrical check passed every item and failed only because the pending row
``xae_slice:electrical`` still stood: the scan enable pins that missed the
slew limit in run resume-9644a44 meet it here. Slack stays open on one
register, and the output misses of that run are gone.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row xae_slice:electrical: remove the row
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.002389 ns (at least 0), row_out_ready to
              u_state_mem0/u_macro/addr_in[5]; 1 of 11507 endpoints miss
   OPEN  record       runs/signoff.csv has no row for xae_slice

.. table:: Partition sign-off, two runs

   ============================  ===================  ===================
   Figure                        resume-9644a44       clean-d2ad4ae
   ============================  ===================  ===================
   Setup at SS, registers        -5.4 ps, 1 endpoint  -2.4 ps, 1 endpoint
   Setup at SS, outputs          -22.2 ps, 23 of 546  met
   Hold at FF                    +7.7 ps              +5.0 ps
   Slew over 320 ps              24 pins, 344.1 ps    none
   Die area                      21,276 um2           21,584 um2
   Power (workload, TT)          43.0 mW              42.9 mW
   Trunk wire off its layers     114.9 um             81.9 um
   Cells, final                  46,378               46,075
   ============================  ===================  ===================

The setup miss is an input path from ``row_out_ready`` (270 ps of input
budget) through the row stage and normalizer into the address of the
first state memory, whose tap clocks it early (361.9 ps against a latest
flip-flop of 466.9 ps). Every other check passed: structure, design,
equivalence, parasitics, corners, placement, crossings, macros, bench (15
runs), routing, exceptions, clocks, constrained, sdc, coverage (99.8% of
lines and 99.4% of branches), power, rtl, IR drop, DRC, gate simulation (24
runs) and mutants (survivor 100 as before). The scan shift simulation
passed on all eight chains of 617 flip-flops, and the reserved-track DRC
passed with 447 dummy wires.

4. Top
======

The top was built from synthesis on the partition's views of this run.

.. table:: Top stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Synthesis         1 min      31,524 cells
   Floorplan, place  14 min     717.120 x 302.080 um; 34,191 cells placed
   Clock tree        6 min      partition clock pins 2.0 ps (SS) and 1.8 ps
                                (FF) apart, against 10 ps; no top register
                                outside the partitions' span
   Global route      19 min     setup +1.1 ps, hold +2.7 ps after the hook;
                                12 hold buffers at 6 endpoints by the hook
   Detailed route    55 min     0 violations, 16.1 GB
   ECO               2 min      17 swaps, setup +7.3 to +15.8 ps; hold -3.7 ps
                                on the flow's extraction
   Finish            7 min      37,058 cells
   ================  =========  ================================================

.. figure:: clean-d2ad4ae/xae_top_clock.png

   Top, final layout, clock nets alone over the cells

.. figure:: clean-d2ad4ae/xae_top_congestion.png

   Top, global route congestion of the tree-stage database

5. Top sign-off
===============

``signoff run signoff/xae_top.toml -j 8`` ended SIGNOFF FAIL on its
clocks check, with slack, levels and record open:

.. code-block:: text

   FAIL  clocks   fail slew/func/TT: 128.44 ps (at most 60), u_penc/inputs[4][1]$_DFF_P_/CLK;
                  21 of 4575 pins over
   OPEN  slack    fail hold/func/FF: -0.003692 ns (at least 0), u_reset_ctrl/reset_pipe[2]$_DFF_P_/QN
                  to u_reset_ctrl/reset_pipe[3]$_DFF_P_/D; 1 of 12989 endpoints miss
   OPEN  levels   fail xae_slice: .../xae_slice/report.json says FAIL

The clock-pin slew misses are the registers of one encoder leaf. The tree
builder's leaf buffer ``clkbuf_4_13__f_u_penc/inputs_clk`` stands at
(10.9, 173.2) um, 40 to 50 um from its eight registers, which lie within
10 x 13 um (the leaf cut measured only the registers, so it left the
leaf whole). Setup is met at SS (+34.3 ps). The reset pipeline hop met
the global route stage's 15 ps margin and came to -3.7 ps at FF once
routed. Every other check passed, DRC and LVS included.

6. Flat timing and project checks
=================================

.. table:: Flat timing, both netlists with sign-off's extraction

   ==================================  ==================  ==================
   Figure                              resume-9644a44      clean-d2ad4ae
   ==================================  ==================  ==================
   Setup at SS                         -5.4 ps, 8 ep.      +9.6 ps
   Hold at FF                          -9.2 ps, 1 ep.      -3.7 ps, 1 ep.
   Skew across the levels, SS          99.9 ps             118.4 ps
   Skew across the levels, FF          98.4 ps             94.6 ps
   Hops between the levels             met                 met
   ==================================  ==================  ==================

The hold miss is the top's reset pipeline hop, as in the top's own
sign-off. The skew across the levels follows the partition's own spread
(105.0 ps at SS on its final database), which the normalizer's branch net
sets, plus about 13 ps between the partitions and the top.

.. table:: Project checks

   ==============================  =======  =================================================
   Check                           Verdict  Figure
   ==============================  =======  =================================================
   check_final                     PASS     utilization 53.9%; channels 10.21 to 10.37 um;
                                            717.120 x 302.080 um, 2.37:1, 216,628 um2; SLVT
                                            2.3% of 405,658 cells
   flat_timing                     FAIL     hold -3.7 ps at FF; skew 118.4 ps at SS
   manufacturability, partition    FAIL     reserved tracks 0, padding 0, trunk off its
                                            layers 81.9 um in 137 segments
   manufacturability, top          FAIL     reserved tracks 0, padding 0, trunk off its
                                            layers 117.0 um in 121 segments
   reset_xprop                     PASS
   row_latency                     PASS     11 cycles at worst, bound 14
   scan_shift, partition           PASS     8 chains of 617
   scan_shift, top                 PASS     21 chains (16 of 2,468, 4 of 1,121 to 1,123,
                                            1 of 86)
   track_drc, partition            PASS     447 dummy wires
   track_drc, top                  PASS     3,185 dummy wires
   ==============================  =======  =================================================

7. What followed
================

- The normalizer's branch net: runs s4 and s5 (``runs/skew-trials.rst``),
  and the branch cut in the tree stage (commit a7d75bb).
- The stale pending rows: ``signoff/pending`` now holds this run's misses.
- The encoder leaf whose driver stands far from its registers: the leaf
  cut now counts the driver in a leaf's span.
- The reset pipeline hop: a hold ECO on the routed database
  (``flow/common/hold_eco.tcl``).
