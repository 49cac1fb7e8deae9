.. ----------------------------------------------------------------------------
.. clean-a594483.rst  make signoff of the eight-lane design, clean checkout
.. ----------------------------------------------------------------------------

==================================================================
Run clean-a594483: ``make signoff`` of the eight-lane design
==================================================================

1. Run
======

``make -j 4 signoff NUM_CORES=12 SIGNOFF_JOBS=4`` ran on a fresh clone of
commit a594483 with an empty ``build/`` and an empty home folder, started
at 14:13. The commit holds the eight-lane RTL of the freeze at 379e5af
and the flow of that commit, with the partition's bands sized by their
units' cell area. The lock check does not apply in that clone's location
and reads N/A. Trials of other changes ran beside it on 4 threads each.

Both levels reached their final layouts: the partition at 17:25 and the
top at 20:26. The partition's sign-off ended SIGNOFF OPEN. The top's
sign-off was still in its DRC at 21:40, so its verdict is not in this
record. The verdicts
that exist are listed below.

The run's folder survived the session's end. ``make signoff`` in it the
next day started every check again, since each verdict is remade, and was
stopped after two minutes, which had emptied the partition's sign-off
folder. The top's DRC alone was then started at 2 jobs. It cuts the top
into 453 windows of about 2 minutes of one core each, and it was stopped
after 6 windows, since it would have needed about 8 hours. The top's DRC
verdict of this run therefore does not exist.

.. table:: Verdicts of ``make signoff`` (``build/signoff/verdicts.txt``)

   ==============================  =======
   Check                           Verdict
   ==============================  =======
   scan_shift_xae_slice            PASS
   reset_xprop                     PASS
   row_latency                     PASS, 11 cycles at worst
   track_drc_xae_slice             PASS
   manufacturability_xae_slice     FAIL
   signoff_xae_slice               FAIL (SIGNOFF OPEN)
   scan_shift_xae_top              PASS, 21 chains
   manufacturability_xae_top       FAIL
   check_final                     FAIL, partition utilization
   flat_timing                     FAIL
   track_drc_xae_top               PASS, 3,212 dummy wires
   ==============================  =======

2. Partition
============

The partition took 3 h 12 min from synthesis to its views on 12 threads.
Its stages are given below.

.. table:: Partition stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Synthesis         2 min      39,689 cells
   Floorplan, place  9 min      42,512 cells, setup met after the repair
   Clock tree        6 min      setup -86.0 ps, met after the repair
   Global route      1 h 38     no overflow after 12 extra iterations; setup
                                +0.13 ps after its repair, then 4,841 hold
                                endpoints; hold stopped at -32.5 ps (RSZ-0064),
                                setup -43.7 ps, 52,960 cells, +4.4% area
   Detailed route    1 h 4      0 violations, 20.4 GB
   ECO               5 min      505 threshold-voltage swaps, setup -61.9 to
                                -1.0 ps on the flow's extraction, hold -54.7 ps
   Finish, views     8 min      52,960 cells, 2,472 taps
   ================  =========  ================================================

The hold repair of the global-route stage took most of the time, as in run
clean-1175498. Its endpoints were memory write data and scan hops, and the
cause is read in run ``slice-hold``: each memory hung at the end of its
leaf's longest wire, clocked after the registers that write it, and two
scan hops in three joined two leaves of the tree. The fix of that run
(memory clocks from a tap higher in the tree, chains stitched along it)
came after this run's commit.

.. figure:: clean-a594483/xae_slice_final.png

   Partition, final layout

``signoff run signoff/xae_slice.toml`` took 44 min and ended **SIGNOFF
OPEN**: 23 checks pass, and slack, clocks, electrical and the record stay
open (``clean-a594483/xae_slice_signoff.txt``). IR drop, DRC, LVS,
equivalence, gate simulation, coverage and mutants pass.

.. table:: Partition, sign-off figures

   ==============================  =================================  ==================================================
   Figure                          clean-1175498 (sixteen lanes)      clean-a594483
   ==============================  =================================  ==================================================
   Setup at SS, ``func``           met inside; outputs -2.9 ps        -16.7 ps, 8 of 11,507 endpoints (``row_out_ready``
                                                                      to ``u_state_mem2`` address)
   Hold at SS                      -1.4 ps, 2 scan hops               -35.2 ps, 19 endpoints (scan hops)
   Hold at FF                      -11.9 ps, 53 endpoints             -54.7 ps, 149 endpoints, the worst a scan hop
                                                                      from ``u_accum`` into ``u_norm``
   Slew at SS                      35 pins, worst 446 ps              12 pins, worst 453 ps (``u_query_mem/place12679``)
   Clock-pin slew at TT            246.1 ps on 7 pins                 138.0 ps on 9 of 4,936 pins
                                                                      (``u_bcast_stage/out_data[56]``)
   IR drop                         0.88% VDD, 0.85% VSS               passes
   Power, workload at TT           46.6 mW                            43.1 mW
   Cells at the end                69,839                             52,960
   Cell area                                                          6,618.9 um2
   Die area                        25,376 um2                         21,769 um2
   ==============================  =================================  ==================================================

The project's own checks of the partition follow.

.. table:: Partition, project checks

   ==============================  =======  ==========================================
   Check                           Verdict  Figure
   ==============================  =======  ==========================================
   Scan shift                      pass     8 chains of 617 flops
   Four-state reset                pass
   Row latency                     pass
   Reserved-track DRC              pass     447 dummy wires, no new marker
   Manufacturability               fail     reserved-track wires 0, padding 0 of
                                            10,517 cells; trunk off its layers
                                            124.2 um in 181 segments
   Utilization                     fail     0.573 against 0.54 (band 0.52 to 0.56)
   ==============================  =======  ==========================================

The utilization was read by ``flow/signoff/check_final.py`` on the
partition's final database, by hand, because the check of ``make signoff``
waits for the top's final layout. The cell area grew 1.24 times from
synthesis (5,358 um2 with scan flip-flops) to sign-off's 6,618.9 um2,
against the outline's allowance of 1.18, and the 4.4% of area that the
hold repair added is most of the difference. The hold fix
of run ``slice-hold`` took 575 um2 off the area after global routing,
which has not yet been taken to a final layout.

3. Top level
============

The top started from the partition's views at 17:25 and took its
outline from the floorplan scripts, 725.760 x 302.080 um (2.40:1) with a
west strip of 39.744 um and an east strip of 36.288 um, as the
specification's section 8.2 derives it. Its stages are given below.

.. table:: Top stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Synthesis         1 min      31,524 cells of its own
   Floorplan, place  19 min     34,094 cells, setup -28.6 ps after the repair
                                (``u_slice3/test_mode``)
   Clock tree        5 min      leaves balanced to 761.3 to 789.7 ps at SS,
                                every register 652.6 to 809.8 ps
   Global route      1 h 49     no overflow after 16 extra iterations; setup
                                -465.2 to -387.6 ps (RSZ-0062); hold repair on
                                3,574 endpoints from -213.8 ps, stopped at
                                -175.1 ps (RSZ-0064), +0.4% area
   Detailed route    39 min     0 violations, 19.0 GB; 597.9 um of trunk guides
                                moved back onto M6 and M7 first
   ECO               2 min      333 threshold-voltage swaps, setup -319.2 to
                                -126.3 ps on the flow's extraction, hold -75.1 ps
   Finish, views     6 min      45,346 cells, 4,891 of them hold buffers
   ================  =========  ================================================

.. figure:: clean-a594483/xae_top_final.png

   Top, final layout, partitions as abstracts

The layout after global routing is ``clean-a594483/xae_top_grt.png``.

The tree stage already spread the top's registers over 157.2 ps at SS
(652.6 to 809.8 ps), against partitions whose registers stood at 772.6 to
773.7 ps. Run ``top-clock`` reads the cause from this run's tree database:
the tree builder made one tree over both strips from the centre of the
die, its long-wire repair cut the branches with repeaters, and registers
left on those repeater nets kept their early arrival through the leaf
balancing (``u_row_merge/frame_done`` at 652.6 ps against a mean of 778.4
ps). A global route of the same database spread them to 277.0 ps.

.. code-block:: text

   Clock trunk before delay, slow: partitions' registers 621.8 ps, top's 627.9 ps, difference -6.1 ps
   Balance clk: 47 buffers on 23 branches toward 773.1 ps
   Balance clk pass 3: 254 leaves from 761.3 to 789.7 ps

The global route stage began its setup repair at -465.2 ps on 1,891
endpoints (``u_row_merge/frame_done``) and ended it at -387.6 ps
(RSZ-0062). Its hold repair took on 3,574 endpoints from -213.8 ps, the
worst a scan hop in ``u_penc``, and stopped at -175.1 ps after 1 h 43 min.
The same stage on the strip-tap tree of run ``top-clock`` met setup (+0.9
ps) and started its hold repair from -67.0 ps on 2,099 endpoints.

``signoff run signoff/xae_top.toml`` had passed 21 checks by 21:30 and
was running its DRC (``clean-a594483/xae_top_signoff.txt``). IR drop now
passes at the top with the grid of run ``top-reads``, so its pending row
has nothing under it and is removed. The figures that had been given are
below, against the sixteen-lane run.

.. table:: Top, sign-off figures

   ==============================  ==============================  ==============================================
   Figure                          clean-1175498 (sixteen lanes)   clean-a594483
   ==============================  ==============================  ==============================================
   Setup at SS                     -31.4 ps, 64 endpoints          -119.9 ps, 14 endpoints (``s_axis_tok_tvalid``
                                                                   to the ``u_bcast_south`` beat gate)
   Hold at SS, FF                  -70.1 ps, -99.5 ps              -43.1 ps (150 ep.), -75.1 ps (229 ep.), the
                                                                   worst a scan hop in ``u_penc``
   Port-register skew at SS        180.7 ps                        142.6 ps (``u_row_merge/frame_done`` at
                                                                   608.9 ps against a mean of 751.5 ps)
   Clock-pin slew at TT            132.9 ps on 13 pins             passes
   Slew at SS                      7 pins, worst 360 ps            26 pins, worst 349 ps (``u_row_merge``)
   IR drop (limit 2%)              4.25% VDD, 4.26% VSS            passes
   LVS, equivalence, gate          pass                            pass
   simulation
   Mutants                         pass                            pass
   DRC                             pass                            running at 21:30
   ==============================  ==============================  ==============================================

Flat timing across the levels ran on sign-off's netlists and extraction
(``clean-a594483/flat_timing.txt``).

.. table:: Flat timing, ``func``

   ==============================  =======================  =======================
   Figure                          clean-1175498            clean-a594483
   ==============================  =======================  =======================
   Setup at SS                     -33.5 ps, 68 ep.         -110.6 ps, 14 ep.
   Hold at SS                      -70.1 ps, 147 ep.        -43.1 ps, 294 ep.
   Hold at FF                      -99.5 ps, 799 ep.        -75.1 ps, 1,650 ep.
   Worst hold between levels, FF   -2.4 ps (row)            -13.9 ps (credit,
                                                            ``u_slice0`` to top)
   Clock skew, SS and FF           295.1 and 216.3 ps       244.9 and 153.4 ps
   ==============================  =======================  =======================

The setup miss is the token valid input again. Its path to the beat gate
carries 12 hold buffers that the repair put on it against the late capture
clock in ``u_ingress``, as in run clean-1175498. That clock, the hold
misses and the skew follow the top's register clock spread, which the
strip taps take from 277.0 to 38.8 ps after global routing in run
``top-clock``, where the same path needs no hold buffer.

The project's own checks with the top follow.

.. table:: Project checks with the top

   ==============================  =======  ==========================================
   Check                           Verdict  Figure
   ==============================  =======  ==========================================
   Scan shift, top                 pass     21 chains, 9,904 cycles, inside
                                            ``make signoff``
   Manufacturability, top          fail     reserved-track wires 0, padding 0 of
                                            7,379 cells; trunk off its layers
                                            112.4 um in 140 segments (1,343.6 um in
                                            run clean-1175498)
   Reserved-track DRC, top         pass     3,212 dummy wires, no new marker
   Utilization, channels, outline  fail     partition 0.573; channels 10.21 to
   and Vt mix                               10.37 um, outline 725.760 x 302.080 um
                                            (2.40:1) and SLVT 2.3% of 469,026
                                            cells pass
   ==============================  =======  ==========================================

The hand-off views of both levels were built from this run's final
databases with ``make handoff HANDOFF_FROM=...``, the partition's in about
3 minutes and the top's in about 5, from sign-off's extraction of each
level.

4. Causes of the misses
=======================

The misses of run clean-1175498 were read again on this run, and the
table below gives where each stands. "In this run" means that the fix was
in commit a594483, "after this run" that it landed later and has been
judged at global routing only.

.. table:: Misses and their causes

   ==========================  ===================================================  ===================================
   Miss                        Cause                                                Fix
   ==========================  ===================================================  ===================================
   Clock trunk off its layers  The global router's overflow iterations reroute      None yet. A trunk route ahead of
   (124.2 um partition,        trunk nets in three dimensions, and the detailed     global routing keeps the guides
   112.4 um top)               router joins nearby sinks below the trunk layers     on the layers but leaves the
                               (run ``trunk-layers``)                               trunk untimed in the stage's
                                                                                    repairs, so it is off
   Top's register clock        One tree over both strips from the die centre,       Strip taps on the top's trunk,
   spread (157.2 ps at the     repeaters on its long branches, registers on         after this run: 31.6 ps at the
   tree stage)                 repeater nets left out of the balancing (run         tree stage, 38.8 ps after a
                               ``top-clock``)                                       global route
   Top's IR drop (4.25%)       Single-track M7 straps and single VIA78 cuts         Grid in this run; the top's IR
                               (run ``top-reads``)                                  drop passes
   Top's M6.S.4 markers        Partition wires ending beside the top's wires in     Keep-outs in this run; the top's
                               partition side pins (run ``top-reads``)              reserved-track DRC passes
   Partition's hold repair     Memories at the end of their leaves' longest wires,  Memory taps and chains along the
   (1 h 38 min, +4.4% area)    clocked after their writers; two scan hops in three  tree, after this run: 4,841 to
                               between leaves (run ``slice-hold``)                  1,164 endpoints
   Token valid hold buffers    The late capture clock in ``u_ingress`` against the  The strip taps, after this run:
   at the top (setup -119.9    mean arrival, not the port budget (run               +24.9 ps of hold at FF before
   ps in this run)             ``top-clock``)                                       any repair
   Top's scan shift build      Verilator's hierarchical makefile verilated the      In this run; both levels' checks
                               partition twice in parallel (run ``top-reads``)      passed inside make signoff
   Slew, 12 pins at SS         A hold buffer (``hold16461``, BUFx2) drives a 48 um  None yet
   (partition)                 write-data net of 30 fF to the key, query and
                               value memories. Hold repair runs after the
                               stage's design repair, and nothing repairs slew
                               after it.
   Clock-pin slew, 138 ps      The leaf ``clknet_leaf_7_u_bcast_stage/beat_clk``    None yet
   on 9 pins (partition)       has 14 registers beside its buffer and 6 east-edge
                               registers 50 um away
   ==========================  ===================================================  ===================================

5. Not run or not checked
=========================

The top's sign-off had not ended its DRC when this record was written,
so the top's DRC verdict and the sign-off's final line are not in it. The
partition's utilization was first read by hand with the project's script
and then by ``make signoff``, with the same figure. The fixes made after
this run have not been through detailed routing or sign-off.
