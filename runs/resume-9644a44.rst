.. ----------------------------------------------------------------------------
.. resume-9644a44.rst  make signoff of commit 9644a44 from placed databases
.. ----------------------------------------------------------------------------

==================================================================
Run resume-9644a44: ``make signoff`` with the skew budget and hooks
==================================================================

1. Run
======

``make -j 4 signoff NUM_CORES=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=8``
ran at commit 9644a44 in a checkout of its own, on a build folder that
held the partition's synthesis, floorplan and placement of run
clean-1aacbcd. Those stages' inputs are unchanged since commit a7d223e, so
their stamps held and only the later stages ran. The partition's tree and
global route are those of run s1 (``runs/skew-trials.rst``), made from the
files of 9644a44 except that the tree stage's ``report_skew.tcl`` lacked
the five lines that load the clock arrival procedures after the tree,
where the project's own constraints load them anyway. The top was built
from synthesis on the partition's new views.

The partition's detailed route was killed once by the kernel when memory
ran out (two trial routes of other runs shared the machine) and was
started again from its global route. The checkout's ``../shared`` does
not exist, so the sign-off command's lock check had nothing to compare
(N/A); the limits files of the commit are the lock's.

2. Partition
============

.. table:: Partition stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Clock tree        7 min      skew parts 60.5 ps (SS) and 58.6 ps (FF)
                                against 70 ps; memories 349.5 to 394.0 ps
   Global route      57 min     overflow gone after 30 extra iterations; 637
                                hold buffers, margin met; 0 slew misses after
                                the hook; setup -103.9 ps, hold -2.0 ps; skew
                                93.0 ps (SS), 96.7 ps (FF)
   Detailed route    41 min     0 violations, 23.9 GB
   ECO               3 min      269 swaps, setup -115.1 to -5.4 ps on the
                                flow's extraction; 24 slew misses, 1 driver
                                to SLVT
   Finish, views     6 min      46,378 cells; span 325.8 to 422.3 ps late at
                                SS in the slow view
   ================  =========  ================================================

Cells are counted without fillers, taps and memories, as in run
clean-1aacbcd (46,168 final there): 42,384 placed, 43,259 after the tree,
46,378 after global routing and at the end.

.. figure:: resume-9644a44/xae_slice_final.png

   Partition, final layout, clock nets alone over the cells

.. figure:: resume-9644a44/xae_slice_congestion.png

   Partition, global route congestion of the tree-stage database (red is
   full). Over the memories only M6 is left, less its reserved tracks.

3. Partition sign-off
=====================

``signoff run signoff/xae_slice.toml -j 4`` ended SIGNOFF FAIL: the
clocks check passed every item, and failed only because the pending row
``xae_slice:clocks`` still stood. Clock-pin slew and port-register skew,
open in run clean-1aacbcd, pass with the leaf cut by length.

.. code-block:: text

   fail slew/func/SS: 24 pins over; worst u_row_stage/skid_data[234]$_DFF_P_/SE 0.3441 ns (at most 0.32)
   fail output_setup/func/SS: -0.02219 ns (at least 0), u_bcast_stage/out_data[202]$_DFF_P_/QN to
        bcast_out_data[202]; 23 of 546 endpoints miss, by 0.1665 ns in all
   fail setup/func/SS: -0.005372 ns (at least 0), u_score/quarter[0]$_DFF_P_/QN to
        u_score/pair_sum[33]$_DFF_P_/D; 1 of 11507 endpoints miss

.. table:: Partition sign-off, two runs

   ============================  ===================  ===================
   Figure                        clean-1aacbcd        resume-9644a44
   ============================  ===================  ===================
   Setup at SS, registers        met                  -5.4 ps, 1 endpoint
   Setup at SS, outputs          -9.8 ps, 1 of 546    -22.2 ps, 23 of 546
   Hold at FF                    -14.5 ps, 1 ep.      +7.7 ps, met
   Slew over 320 ps              1 pin, 320.6 ps      24 pins, 344.1 ps
   Clock-pin slew, port skew     fail                 pass
   Skew, flip-flops and          -                    92.9 ps (SS),
   memories (flow's extraction)                       93.6 ps (FF)
   Trunk wire off its layers     117.0 um             114.9 um
   Cells, final                  46,168               46,378
   ============================  ===================  ===================

The 24 slew misses are the scan enable pins of the row stage's skid
registers and of a few normalizer registers, loads of one BUFx10 net of 74
pins over 14 x 11 um and 84 um of wire, which met the limit on the global
routes. The output misses are broadcast registers of the east edge. The
worst is launched 3.7 ps before the register that the port budgets refer
to, and its path carries two hold buffers (85 ps) that the global route
stage added for the port's hold at FF, with its 15 ps margin:

.. code-block:: text

   0.4147 ^ u_bcast_stage/out_data[202]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5231 v hold17099/Y (BUFx2_ASAP7_75t_R)
   0.5657 v u_bcast_stage/hold18549/Y (BUFx2_ASAP7_75t_R)
   0.6526 ^ bcast_out_data[202] (out)
   1.6684 ^ u_state_io/prefetch_output[703]$_DFF_P_/CLK (reference, next cycle)

DRC, LVS, IR drop, equivalence, crossings, routing, power, bench and
coverage passed. The scan shift simulation passed on all eight chains, the
reserved-track DRC passed, and the manufacturability count left 114.9 um
of trunk wire off M5-M6 in 172 segments.

4. Top
======

The top was built from synthesis on the partition's views of this run, at
10 threads beside the partition's checks, in 1 h 5 min.

.. table:: Top stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Synthesis         1 min      31,524 cells
   Floorplan, place  11 min     708.480 x 302.080 um; 34,280 cells placed
   Clock tree        5 min      column tree at y = 152.00 um and strip runs at
                                149.50 um; partition clock pins 2.1 ps apart
                                at SS; top registers 685.8 to 715.9 ps, inside
                                the partitions' 652.3 to 750.9 ps
   Global route      13 min     overflow gone after 14 extra iterations; 2,025
                                hold buffers; 0 slew misses after the hook;
                                setup -3.9 ps, hold -7.9 ps; partition clock
                                pins 1.2 ps apart
   Detailed route    35 min     0 violations, 16.9 GB
   ECO               1 min      23 swaps, setup -23.2 to +15.1 ps on the
                                flow's extraction, hold -9.2 ps
   Finish            6 min      37,082 cells
   ================  =========  ================================================

The hook's hold buffers found no endpoint short of hold after the stage's
own repair, which met its margin this time. The design repair that
follows took one hop of the reset pipeline to -7.9 ps, and nothing
repaired hold after it.

.. figure:: resume-9644a44/xae_top_final.png

   Top, final layout, clock nets alone: the drop from the clock port, the
   column tree in the central channel and the strips' trees

.. figure:: resume-9644a44/xae_top_congestion.png

   Top, global route congestion of the tree-stage database. The partitions
   are abstracts and count as full.

5. Top sign-off, flat timing and the project's checks
=====================================================

``signoff run signoff/xae_top.toml -j 8`` started once the top was
finished. Setup at SS met, every clock check passed, and the design rules
met their limits, so the pending row ``xae_top:electrical`` stood unused
and failed the electrical check on its own. The one open timing item:

.. code-block:: text

   fail hold/func/FF: -0.009209 ns (at least 0), u_reset_ctrl/reset_pipe[2]$_DFF_P_/QN to
        u_reset_ctrl/reset_pipe[3]$_DFF_P_/D; 1 of 12989 endpoints miss

Equivalence, LVS, IR drop, crossings, routing, power, gate simulation,
bench, coverage, mutants and DRC passed (DRC in 49 min at 8 jobs). The
run ended SIGNOFF FAIL (electrical, the stale row) and OPEN (slack, levels,
record).

Flat timing read both levels' sign-off netlists and extraction. Skew
across the levels met its limit at both corners, in both modes:

.. code-block:: text

   Group                    Pins  Early min Early max   Late min  Late max    Spread
   all registers           44034      547.8     625.2      619.9     719.8      99.9
   flip-flops              43977      552.9     625.2      626.7     719.8      93.1
   memories                   57      547.8     593.1      619.9     671.9      52.0
   flip-flops top           4489      552.9     599.1      626.7     681.5      54.8
   flip-flops u_slice0      4936      560.4     622.9      645.0     717.2      72.3
   flip-flops u_slice3      4936      557.5     619.9      641.8     714.0      72.3

.. table:: Flat timing, func mode

   ===========================  ==================  ==================
   Figure                       SS                  FF
   ===========================  ==================  ==================
   Setup                        -5.4 ps, 8 ep.      +227.5 ps
   Hold                         +10.9 ps            -9.2 ps, 1 ep.
   Worst crossing, setup        +110.5 ps           +364.7 ps
   Worst crossing, hold         +47.6 ps            +17.5 ps
   Register clock spread        99.9 ps             98.4 ps
   ===========================  ==================  ==================

The eight setup misses are ``u_score/pair_sum[33]`` in each partition and
the hold miss the top's reset pipeline hop, both as the levels' own
sign-off reads them. The spread is the partitions' own: their value
memories open it at 619.9 ps and their latest flip-flops close it at
719.8 ps, with the columns within 6 ps of each other, and the top's
registers lie inside it. The partition's own part is over its 70 ps, and
the whole sits 0.1 ps inside the limit.

``check_final`` passed: partition utilization 55.6%, channels 10.21 to
10.37 um, outline 708.480 x 302.080 um (2.35:1), SLVT 2.7% of 408,106
cells. The scan shift simulation passed on all 21 chains of the top, and
the manufacturability count left 160.5 um of the top's trunk off M6-M7 in
136 segments, against 220.3 um in run clean-1aacbcd.

``make handoff`` built the views of both levels from this run's build
(``HANDOFF_FROM``), and the abstract check passed on both hand-off
abstracts: every reserved M6 and M7 track open, every other track
obstructed.

6. Verdicts
===========

.. table:: Verdicts of ``make signoff`` (``build/signoff/verdicts.txt``)

   ==============================  =================================================
   Check                           Verdict
   ==============================  =================================================
   reset_xprop                     PASS
   row_latency                     PASS, 11 cycles at worst
   scan_shift_xae_slice            PASS, 8 chains
   track_drc_xae_slice             PASS
   manufacturability_xae_slice     FAIL, trunk off its layers 114.9 um
   signoff_xae_slice               FAIL (clocks, a stale pending row), OPEN
                                   (slack, electrical, record)
   scan_shift_xae_top              PASS, 21 chains
   check_final                     PASS
   manufacturability_xae_top       FAIL, trunk off its layers 160.5 um
   flat_timing                     FAIL, setup -5.4 ps at SS on 8 endpoints,
                                   hold -9.2 ps at FF on 1; skew 99.9 ps passes
   signoff_xae_top                 FAIL (electrical, a stale pending row), OPEN
                                   (slack, levels, record)
   track_drc_xae_top               PASS, 3,158 dummy wires
   ==============================  =================================================

7. Not run or not read
======================

- The hook's hold buffers after the design repairs (commit b98f968) came
  after this run and have not been run.
- The partition outline from the growth of 1.16 (commit bec44ff) and
  block pins in drawn metal (commit 6ef864e) came after this run.
- The cause of the scan enable net's routed slew (344.1 ps, within the
  limit on the global routes) was not read beyond its load and length.
- The partition's output budgets were not changed. Their hold side (0 ps
  at each end of a hop between partitions) is met twice, once by each
  partition, and the hold buffers that the driving partition adds cost the
  output setup misses.
