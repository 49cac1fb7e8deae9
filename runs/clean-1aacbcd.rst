.. ----------------------------------------------------------------------------
.. clean-1aacbcd.rst  make signoff of commit 1aacbcd, clean checkout
.. ----------------------------------------------------------------------------

===========================================================
Run clean-1aacbcd: ``make signoff`` with the closure fixes
===========================================================

1. Run
======

A fresh clone of main with an empty ``build/`` ran ``make slice-views
NUM_CORES=10`` from 22:53, and then ``make -j 4 signoff NUM_CORES=12
SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=12`` from 02:32, which built the top
while the partition's checks ran. The clone was brought forward seven
times while the partition was built, each time to a commit that changed
only the stages that had not yet finished, and each stage was redone when
the content of its inputs changed. Every stage that produced this run's
databases therefore ran from commit 1aacbcd, whose synthesis, floorplan
and placement inputs are those of a7d223e. The restarts were these:

.. table:: Restarts of the partition build

   =========  ================  ==============================================
   Commit     Stage redone      Reason
   =========  ================  ==============================================
   45c4170    Clock tree        scan input buffers held from timing repair
   292dd19    Clock tree        memory taps keep 40 ps of input setup
   a7d223e    Floorplan         outline from the growth of 1.13
   518e11c    Clock tree        held scan output buffer: global route stopped
                                with ``RSZ-3006`` (design repair)
   9d2be4c    Clock tree        held scan input buffer: global route stopped
                                with ``RSZ-3009`` (hold repair)
   2431342    Global route      the hook's port buffer lookup
   1aacbcd    Global route      the hook's port net lookup
   =========  ================  ==============================================

The two ``RSZ`` stops came from the hold on the scan ports' buffers, which
timing repair then could not buffer around. The hold was taken off, and
the global route stage now gives a port that lost its own buffer a new
one after its repairs.

2. Partition
============

.. table:: Partition stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Synthesis         2 min      39,689 cells
   Floorplan, place  9 min      149.040 x 142.752 um; 42,384 cells placed
   Clock tree        6 min      11 leaves cut (22 leaf buffers); state
                                memories on taps with 46.3 and 55.9 ps of
                                input setup; 4,612 of 4,936 hops in one leaf
   Global route      41 min     overflow gone after 27 extra iterations;
                                setup -26.2 ps after its repair; 1,465 hold
                                endpoints, stopped at -37.0 ps (RSZ-0064);
                                setup -129.1 ps and 1 slew miss after the
                                design repair that follows
   Detailed route    47 min     0 violations, 19.8 GB
   ECO               3 min      210 swaps, setup -119.6 to +2.7 ps on the
                                flow's extraction; 3 drivers to SLVT for slew
   Finish, views     6 min      46,168 cells, 2,406 taps
   ================  =========  ================================================

The narrower outline left less routing room: global routing needed 27
extra iterations to clear its overflow, against 9 for run
trial-cebcff9, and its wire length rose from 545,188 to 563,060 um.

.. figure:: clean-1aacbcd/xae_slice_final.png

   Partition, final layout

3. Partition sign-off
=====================

``signoff run signoff/xae_slice.toml -j 4`` ran beside the top's build.
Three checks stay open, each on one to eight pins:

.. table:: Partition sign-off, three runs

   ============================  ===================  ===================  ===================
   Figure                        clean-a594483        trial-cebcff9        clean-1aacbcd
   ============================  ===================  ===================  ===================
   Setup at SS, registers        -16.7 ps, 8 ep.      -22.8 ps, 12 ep.     met
   Setup at SS, outputs          met                  met                  -9.8 ps, 1 of 546
   Hold at FF                    -54.7 ps, 149 ep.    +2.0 ps              -14.5 ps, 1 ep.
   Slew over 320 ps at SS        12 pins, 453 ps      34 pins, 334.9 ps    1 pin, 320.6 ps
   Clock-pin slew at TT          138.0 ps, 9 pins     passes               183.7 ps, 8 pins
   Port-register skew            passes               passes               65.0 ps, 1 of 856
   Utilization (own script)      0.573                0.519                see section 5
   Trunk wire off its layers     124.2 um             67.4 um              117.0 um
   ============================  ===================  ===================  ===================

The state memories' input setup, which failed in run trial-cebcff9, now
passes with the taps' 40 ps margin. The output miss is
``bcast_out_data[242]`` from its east-edge register. Slew is 0.6 ps over
the limit on one pin inside the query memory's wrapper.

The clock-pin slew, the port-register skew and the hold miss share one
cause, a fault of the leaf cut. It cut each leaf into parts of equal count
along its long side, and the east edge's column of row registers (9 below
the east memory column and 11 above it) gave one part nine registers at
y = 12 to 14 um and one at y = 66 um. That register,
``u_row_stage/row_out_data[151]``, hung 54 um from its leaf buffer, with
183.7 ps of clock slew at TT, 65.0 ps after the mean register clock, and
its scan input missed hold by 14.5 ps at FF. Commit e3813b2 cuts leaves
into parts of equal length; on this database's column it gives parts of 9
and 11 registers. It came after this run.

Equivalence, LVS, DRC, IR drop, crossings, routing, power, bench and
coverage passed. The scan shift simulation passed on all 8 chains of 617
flops, and the reserved-track DRC passed with 447 dummy wires.

4. Top
======

The top took 1 h 24 min from synthesis to its final layout on 12 threads,
beside the partition's checks.

.. table:: Top stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Synthesis         2 min      31,524 cells
   Floorplan, place  14 min     708.480 x 302.080 um; reset pipeline at y =
                                151.20 um in the central channel; 34,151 cells
   Clock tree        6 min      18 leaf buffers on cut leaves; leaves balanced
                                toward 725.0 ps at SS; 4,301 of 4,575 hops in
                                one leaf
   Global route      17 min     overflow gone after 15 extra iterations; setup
                                +0.8 ps after its repair; 744 hold endpoints,
                                stopped at -24.0 ps (RSZ-0064) on the scan
                                input of ``u_bcast_north/bcast_index[8]``;
                                slew misses from 1 to 26 after the design
                                repair that follows; setup -12.7 ps, hold
                                -24.7 ps
   Detailed route    35 min     0 violations, 18.9 GB
   ECO               2 min      4 swaps, setup -25.6 to +18.0 ps; 1 driver to
                                SLVT, slew misses from 26 to 29
   Finish            8 min      37,018 cells, 12,372 taps
   ================  =========  ================================================

The design repair after the hold repair made the top's slew worse on the
global routes (1 miss before it, 26 after it, once its 101 buffers had been
routed), and the ECO's SLVT swap added three misses. Which nets the new
misses are on was not read; the swapped cell's input load is one
candidate. Both steps stay as they are until that is read.

.. figure:: clean-1aacbcd/xae_top_final.png

   Top, final layout

5. Top sign-off, flat timing and the project's checks
=====================================================

``signoff run signoff/xae_top.toml -j 12`` started at 03:57 once the top
was finished. Setup at SS met, and clock-pin slew and port-register skew
passed, so the top's clock row in ``signoff/pending`` stood unused and
the check failed on it alone. The open items:

.. code-block:: text

   fail hold/func/FF: -0.021131 ns (at least 0), scan_in[18] to
        u_bcast_north/bcast_index[8]$_DFF_P_/SI; 4 of 12989 endpoints miss
   fail slew/func/SS: 26 pins over; worst u_penc/_07197_/B1 0.4174 ns

The hold miss is the first flop of chain 18, at which the global route
stage's hold repair stopped at -24.0 ps (``RSZ-0064``). The 26 slew misses
are the loads of one net in the encoder. Equivalence, LVS, IR drop,
crossings, routing, power, gate simulation, bench, coverage and mutants
passed.

Flat timing read both levels' sign-off netlists and extraction. Setup
and hold between the levels met, the credit hop included (+68.9 ps at
FF, against -13.9 ps in run clean-a594483).

.. table:: Flat timing, func mode

   ===========================  ==================  ==================
   Figure                       SS                  FF
   ===========================  ==================  ==================
   Setup                        +7.3 ps             +252.1 ps
   Hold                         +18.5 ps            -14.5 ps, 9 ep.
   Worst crossing, setup        +46.0 ps            +338.1 ps
   Worst crossing, hold         +73.4 ps            +26.3 ps
   Register clock spread        196.2 ps            153.0 ps
   ===========================  ==================  ==================

The nine hold misses at FF are ``row_out_data[151]`` in each of the eight
partitions, the leaf cut fault of section 3, and the top's chain 18 input.
The spread at SS, over 44,034 register clock pins, is made of these parts:

.. code-block:: text

   Group                    Pins  Early min Early max   Late min  Late max    Spread
   all registers           44034      583.7     749.7      659.6     855.8     196.2
   flip-flops              43977      644.2     749.7      735.2     855.8     120.6
   memories                   57      583.7     698.9      659.6     790.4     130.8
   flip-flops top           4489      644.2     696.2      736.2     786.0      52.1
   flip-flops u_slice0      4936      645.1     724.6      735.3     827.5      92.2
   flip-flops u_slice3      4936      670.1     749.7      763.6     855.8      92.2

The partition memories, clocked early from their taps on purpose, add
75.6 ps to the flip-flops' 120.6 ps. Each partition's own flip-flops
spread over 92.2 ps, the late row register included, and the partitions
of the two east columns are clocked about 25 ps after those of the west
columns. The flip-flops alone exceed the 100 ps limit across the levels,
through the late row register of the leaf cut fault and the columns' 25
ps. Even without those, the memory taps would need a bound on how early a
memory may be clocked, traded against its input hold buffers, for the
limit to hold over memories and flip-flops together.

``check_final`` passed: partition utilization 55.4%, channels 10.21 to
10.37 um, outline 708.480 x 302.080 um (2.35:1), SLVT 2.7% of 406,362
cells. The scan shift simulation passed on all 21 chains of the top, and
``make handoff`` built the views of both levels from this run's final
databases.

6. Causes read from run clean-a594483
=====================================

The table gives each cause that run clean-a594483 left, and where it
stands after this run.

.. table:: Causes and their state

   =====  ==========================================  ==========================================
   Item   Fix in this run                             State after this run
   =====  ==========================================  ==========================================
   3a     none; guides back on the trunk layers       open: 117.0 um (partition) and 220.3 um
          before detailed routing, as before          (top) of short jogs below the trunk
                                                      layers, which the detailed router makes
                                                      (run ``trunk-layers``)
   3b     strip taps on the top's trunk, balanced     top clocks pass (port-register skew,
          to the partitions' insertion                clock-pin slew); skew across the levels
                                                      196.2 ps, parts read in section 5
   3c     grid of run clean-a594483                   IR drop passes at both levels
   3d     dummy wires of run clean-a594483            reserved-track DRC passes at both levels
   3e     memory taps, chains along the tree          hold met at sign-off but for one hop of
                                                      the leaf cut fault; 176 hold buffers at
                                                      global routing, against 6,570
   3f     strip taps; no hold chain on the port       top setup met at SS
   3g     scan shift build of run clean-a594483       passes inside ``make signoff``
   3h     design repair after the hold repair,        partition: 1 pin at 320.6 ps and clock
          ECO swaps to SLVT for slew                  pins of the leaf cut fault (fixed after
                                                      the run); top: 26 pins on one encoder
                                                      net at 417.4 ps, after a repair step that
                                                      made the count worse
   =====  ==========================================  ==========================================

7. Not run or not read
======================

- The nets of the top's 26 slew misses before the design repair after the
  hold repair, and why that repair raised the count, were not read.
- The routed hold repair of the last endpoints (a delay cell at the scan
  input of a stubborn hop) is not a stage of the flow yet.
- No run has taken the leaf cut fix of commit e3813b2 through routing.

8. Verdicts
===========

.. table:: Verdicts of ``make signoff`` (``build/signoff/verdicts``)

   ==============================  =================================================
   Check                           Verdict
   ==============================  =================================================
   reset_xprop                     PASS
   row_latency                     PASS, 11 cycles at worst
   scan_shift_xae_slice            PASS, 8 chains
   track_drc_xae_slice             PASS, 447 dummy wires
   manufacturability_xae_slice     FAIL, trunk off its layers 117.0 um
   signoff_xae_slice               FAIL (clocks), OPEN (slack, electrical, record)
   scan_shift_xae_top              PASS, 21 chains
   check_final                     PASS
   manufacturability_xae_top       FAIL, trunk off its layers 220.3 um
   flat_timing                     FAIL, hold at FF on 9 scan inputs, skew 196.2 ps
   signoff_xae_top                 FAIL (clocks, an unused pending row), OPEN
                                   (slack, electrical, levels, record)
   track_drc_xae_top               PASS, 3,158 dummy wires
   ==============================  =================================================

Both levels' sign-off ran end to end, DRC included: the partition's in 38
min at 4 jobs, the top's in 47 min at 12 jobs, whose DRC ran on 441 of
the die's 2,201 windows as the command draws them.
