.. ----------------------------------------------------------------------------
.. clean-1175498.rst  make signoff from a clean checkout of 1175498
.. ----------------------------------------------------------------------------

===========================================================
Run clean-1175498: ``make signoff`` from a clean checkout
===========================================================

1. Run
======

``make signoff`` ran end to end at both levels and wrote these verdicts
(``build/signoff/verdicts.txt``); the make target failed, as it must while
any check fails.

.. code-block:: text

   signoff_xae_slice              FAIL
   signoff_xae_top                FAIL
   scan_shift_xae_slice           PASS
   scan_shift_xae_top             FAIL   (simulator build, passed when run again)
   reset_xprop                    PASS
   flat_timing                    FAIL
   check_final                    FAIL
   manufacturability_xae_slice    FAIL
   manufacturability_xae_top      FAIL
   track_drc_xae_slice            PASS
   track_drc_xae_top              FAIL
   row_latency                    PASS


``make -j 6 signoff NUM_CORES=12 SIGNOFF_JOBS=6`` on a fresh clone of
commit 1175498, with an empty ``build/``, on 15 cores shared with the
partition trials of ``slice-trials.rst``. This is the first full run with
the ECO stage, the 64 x 28 memory's own straps, the slew margin of 20%, the
tree's clusters of 20 registers over 30 um, setup-only repair after the
tree and the hold margin of 15 ps.

.. table:: Partition stages (12 threads)

   ===================  =========  ================================================
   Stage                Time       Result
   ===================  =========  ================================================
   Synthesis            2 min      51,822 cells
   Floorplan, place     11 min     setup met after the placement repair
   Clock tree           6 min      setup -38.9 ps, met after repair
   Global route         1 h 44     setup -85.6 to -19.6 ps, then 5,618 hold
                                   endpoints; -99.5 ps after the hold buffers
   Detailed route       31 min     0 violations
   ECO                  3 min      1,056 threshold-voltage swaps, -163.9 to
                                   -17.7 ps on the flow's extraction
   Finish, views        6 min      69,839 cells
   ===================  =========  ================================================

Most of the global-route stage was hold repair under the 15 ps margin, on
scan hops and memory inputs, which added 5.8% area. The setup that it
lost came back in the ECO stage: the worst path after routing ran from
the single lend-select register ``u_norm/norm_multiply`` into lane 11,
which the RTL since gives a copy in every lane.

.. figure:: clean-1175498/xae_slice_final.png

   Partition, final layout

2. Partition
============

``signoff run signoff/xae_slice.toml``: **SIGNOFF FAIL**, on one item: IR
drop now passes, so its pending row had nothing under it. 22 checks pass;
open are slack, electrical, clocks and the record.

.. table:: Partition, sign-off figures

   ==============================  ====================================  ===========================================
   Figure                          clean-7951471                         clean-1175498
   ==============================  ====================================  ===========================================
   Setup at SS, ``func``           -105.0 ps, 315 endpoints              met
   Output setup at SS              -30.3 ps, 50 of 546 ports             -2.9 ps, 4 of 546 ports (bcast_out_data)
   Hold at SS, FF                  -10.7, -33.2 ps, one scan hop         -1.4 ps (2 scan hops), -11.9 ps (53
                                                                         endpoints, memory write data)
   Slew at SS                      55 pins, worst 414 ps                 35 pins, worst 446 ps
   Clock-pin slew at TT            66.9 ps on 5 pins (limit 60)          246.1 ps on 7 pins
   Port-register skew              passes                                passes
   IR drop                         1.48% VDD, 1.51% VSS (limit 1%)       0.88% VDD, 0.85% VSS
   Power at the workload, TT       47.0 mW                               46.6 mW
   Cells placed                    68,234                                69,839
   DRC, LVS, gate simulation       pass                                  pass
   Mutants                         pass                                  pass, survivors 93, 98, 100, 105
   ==============================  ====================================  ===========================================

The clock-pin slew of 246 ps is on a register that the tree builder left
on a branch net of 100 um, beside the twelve buffers of the next level
(``clknet_1_0__leaf_u_norm/second_clk``). Commit 3194766 gives such
registers leaf buffers of their own.

Own checks of the partition:

.. table:: Partition, project checks

   ==============================  =======  ==========================================
   Check                           Verdict  Figure
   ==============================  =======  ==========================================
   Scan shift                      pass     8 chains
   Four-state reset                pass
   Row latency                     pass     11 cycles
   Reserved-track DRC              pass     474 dummy wires, no new marker
   Manufacturability               fail     reserved-track wires 0, padding 0, trunk
                                            off its layers 198.7 um
   ==============================  =======  ==========================================

The trunk wire off its layers comes from the global router's overflow
iterations; commit 9751424 moves those guides back before detailed
routing, after this run's checkout.

3. Top level
============

The top started from the partition's final views at 06:37 (synthesis,
floorplan and placement in 13 minutes, the tree in 4). Its global route
started at -363.0 ps of setup (2,027 endpoints, ``u_row_merge``) and
ended its setup repair at -235.0 ps (1,959 endpoints), where run
clean-7951471 had gone from -164.9 to -24.1 ps; its hold repair then took
on 4,354 endpoints, the worst a scan hop in ``u_penc`` at -192.5 ps. The
stage took 1 h 36 min and ended at -222.2 ps of setup (TNS -165.8 ns).

The worst path after the stage shows the cause. The token valid input is
timed against the mean register arrival (877 ps at the capture register's
leaf), and its hold repair put ten hold buffers (280 ps) between the port
and ``u_ingress``, which the setup check then misses by 222 ps. The
capture registers in ``u_penc`` are clocked late: their branch runs
through ``max_length9829`` and ``wire9828`` with 123 ps of slew and 76 ps
of wire; the global route of ``max_length9829``'s net has 38 um of guide
on M4 and 56 um on M5 besides 68 um on M6. At the tree stage the top's leaves
stood within 31 ps of each other (793.7 to 824.1 ps); global routing puts
parts of the trunk on M4 and M5, as run clean-7951471's top showed
(1,490 um off its layers), and the repairs of the stage act on those
delays. Commit 9751424 moves the trunk guides back only before detailed
routing, after these repairs.

Detailed routing took 33 min with no violation. The ECO stage swapped 885
cells, from -232.0 to -57.7 ps of setup on the flow's extraction; the
flow read hold at -99.5 ps before and after.

.. table:: Project checks with the top

   ==============================  =======  ==========================================
   Check                           Verdict  Figure
   ==============================  =======  ==========================================
   Utilization, channels, outline  fail     partition 0.560 (band 0.52 to 0.56);
   and Vt mix                               channels 10.21 to 10.37 um, 2.49:1 and
                                            SLVT 2.4% of 616,205 cells pass
   Manufacturability, top          fail     trunk off its layers 1,343.6 um; reserved
                                            tracks 0, padding 0
   Scan shift, top                 fail     the simulator's build exited with status 2
                                            while the top's sign-off and a partition
                                            run shared the machine; run again alone,
                                            it passed (21 chains, 10,432 cycles)
   ==============================  =======  ==========================================

Flat timing across the levels (sta, sign-off's own netlists and SPEF of
each level):

.. table:: Flat timing, ``func``

   ==============================  =======================  =======================
   Figure                          clean-7951471            clean-1175498
   ==============================  =======================  =======================
   Setup at SS                     -105.0 ps, 2,469 ep.     -33.5 ps, 68 ep.
   Hold at SS                      -16.3 ps                 -70.1 ps, 147 ep.
   Hold at FF                      -33.3 ps, 990 ep.        -99.5 ps, 799 ep.
   Worst hold between levels, FF   -13.7 ps (row)           -2.4 ps (row, u_slice7
                                                            to top)
   Clock skew, SS and FF           164.8 and 110.4 ps       295.1 and 216.3 ps
   ==============================  =======================  =======================

The skew runs from ``u_row_merge/frame_done`` (632.0 ps late latency at
SS) to ``u_ingress/tile_beat`` (927.1 ps): the top's own registers spread
over 295 ps after routing, where its tree stage had left its leaves within
31 ps, and each partition's registers spread over 168.0 ps, against 73.7 ps
in run clean-7951471. The reserved-track DRC of the top finds 36 new
M6.S.4 markers, all at x = 573.6 um like the 10 of run clean-7951471;
the partition's own run passes.

``signoff run signoff/xae_top.toml``: **SIGNOFF FAIL** on IR drop, which
passed in run clean-7951471; 23 checks pass, DRC among them (4,590 s).

.. table:: Top, sign-off figures

   ==============================  ==============================  ==============================
   Figure                          clean-7951471                   clean-1175498
   ==============================  ==============================  ==============================
   Setup at SS                     -55.9 ps, 21 endpoints          -31.4 ps, 64 endpoints
   Hold at SS, FF                  -12.0 ps, -30.8 ps              -70.1 ps, -99.5 ps (445 ep.)
   Port-register skew at SS        97.3 ps (limit 62.5)            180.7 ps, u_row_merge
   Clock-pin slew at TT            88.5 ps on 24 pins              132.9 ps on 13 pins
   Slew at SS                      6 pins, worst 345 ps            7 pins, worst 360 ps
   IR drop (limit 2%)              passes                          4.25% VDD, 4.26% VSS at
                                                                   u_slice2 (489.9, 240.7 um)
   Power                                                           385.3 mW
   ==============================  ==============================  ==============================

The hold misses and the port-register skew follow from the top's clock
spread after routing; the IR drop's cause has not been read.
