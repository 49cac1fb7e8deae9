.. ----------------------------------------------------------------------------
.. clean-1aa452e.rst  make signoff of commit 1aa452e from a clean checkout
.. ----------------------------------------------------------------------------

======================================================
Run clean-1aa452e: ``make signoff`` from a clean clone
======================================================

1. Run
======

``make -j 4 signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=8``
ran at commit 1aa452e in a fresh clone, on an empty build folder, without a
restart (18:06 onwards). It is the first full run with the branch nets of
the partition's tree cut before the balancing, a leaf's driver counted in
its span, 20 ps of setup kept by the global route stage's repairs and the
scan enable's nets in groups of 32. Runs clean-a666eee and clean-8a1558f
started beside it with the fixes that it led to (section 5). The clone has
no ``../shared``, so the sign-off command's lock check had nothing to
compare (N/A).

2. Partition
============

.. table:: Partition stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Clock tree        9 min      skew parts 62.5 ps (SS) and 46.0 ps (FF)
                                against 70 ps
   Global route      46 min     2,583 hold buffers, 167 scan enable buffers;
                                setup -19.7 ps, hold +0.5 ps after the hook;
                                skew 81.2 ps (SS), 59.2 ps (FF)
   Detailed route    65 min     0 violations, 18.2 GB
   ECO               -          78 swaps, setup -23.2 to +6.2 ps on the flow's
                                extraction
   ================  =========  ================================================

.. figure:: clean-1aa452e/xae_slice_clock.png

   Partition, final layout, clock nets alone over the cells

The tree and global route figures equal those of run s5, which started from
the placed partition of run clean-d2ad4ae with the same scripts
(``runs/skew-trials.rst``).

3. Partition sign-off
=====================

``signoff run signoff/xae_slice.toml -j 4`` ended SIGNOFF FAIL, on the
supply drop, with slack open:

.. code-block:: text

   FAIL  ir           drop/VSS: 1.4477 % (at most 1), 10.1 mV at
                      u_row_stage/u_out_gate/clkbranch_216284 (142.722, 16.2)
   OPEN  slack        setup/func/SS: -0.018913 ns (at least 0), row_out_ready to
                      u_state_mem0/u_macro/addr_in[1]; 8 of 11507 endpoints miss
   OPEN  record       runs/signoff.csv has no row for xae_slice

Every other check passed: hold +8.0 ps at FF, clocks, electrical, DRC (0
violations), LVS, equivalence, bench, coverage (100% lines and branches),
mutants, gate simulation. VDD's drop was 0.86%. Power 43.1 mW; 46,861
placed cells in 21,584 um2.

The setup miss is the flow's own blind spot: the flow SDC set a hold
uncertainty on the memory clock pins, which removed the setup uncertainty
there, so every stage saw 38 ps more setup on the memory inputs than
sign-off (``runs/eco-trials.rst``, section 7). The drop comes from the grid:
the memories' grid halo of 1.08 um equals the rows' gap, so the rail at the
top of the first row below each memory had no via to the M5 straps over the
memory's width, and under the east column it was fed from its west end
alone. Two clock buffers at that rail's east end, one of them a branch
buffer that the new branch cut placed there, drew 10.1 mV. Run
clean-d2ad4ae had the same gap with 0.85% at the same place, without that
buffer.

4. Top and project checks
=========================

.. table:: Top stages

   ================  =========  ================================================
   Stage             Time       Result
   ================  =========  ================================================
   Clock tree        18 min     partition clock pins 2.3 ps (SS) and 1.8 ps
                                (FF) apart
   Global route      21 min     562 hold buffers, 154 scan enable buffers;
                                setup +20.6 ps, hold +1.9 ps after the hook
   Detailed route    48 min     0 violations
   ECO               -          1 swap, setup +6.3 to +18.6 ps; hold -7.7 ps
                                on the flow's extraction
   ================  =========  ================================================

The project's checks:

.. code-block:: text

   check_final                    PASS  (utilization 0.546, channels 10.21 to 10.37 um,
                                         717.120 x 302.080 um, aspect 2.37, SLVT 2.5% of 412,077)
   manufacturability_xae_slice    FAIL  reserved 0, padding 0, trunk off its layers 97.197 um
   manufacturability_xae_top      FAIL  reserved 0, padding 0, trunk off its layers 93.209 um
   reset_xprop                    PASS
   row_latency                    PASS
   scan_shift_xae_slice           PASS
   scan_shift_xae_top             PASS
   track_drc_xae_slice            PASS
   signoff_xae_slice              FAIL
   signoff_xae_top                FAIL
   flat_timing                    FAIL  (hold -7.7 ps at FF, the reset pipeline hop)

``signoff run signoff/xae_top.toml -j 8`` ended SIGNOFF FAIL on one stale
pending row, with slack, levels and record open:

.. code-block:: text

   FAIL  clocks       pending/*: nothing fails under the pending row xae_top:clocks: remove the row
   OPEN  slack        hold/func/FF: -0.007722 ns (at least 0), u_reset_ctrl/reset_pipe[2]$_DFF_P_/QN
                      to u_reset_ctrl/reset_pipe[3]$_DFF_P_/D; 1 of 12989 endpoints miss
                      (the same in shift mode)
   OPEN  levels       xae_slice: report.json says FAIL

The encoder clock pins that saw 128.4 ps of slew at TT in run clean-d2ad4ae
now see 39.5 ps at worst (the leaf cut with its driver). Setup at SS is
+34.3 ps, the supply drop 1.48% (VSS) and 1.42% (VDD) against 2%, DRC and
LVS pass, coverage 99.89% of lines and 99.75% of branches, 37,189 placed
cells. The reset pipeline hop is the only hold miss, and the run's own ECO
is the threshold-voltage one, which adds no buffer.

.. figure:: clean-1aa452e/xae_top_clock.png

   Top, final layout, clock nets alone over the partitions' abstracts

The flat timing of both netlists with their extractions:

.. code-block:: text

   flat_timing func slow setup: WNS 13.8 ps, TNS 0.0 ps, 0 violating endpoints PASS
   flat_timing func slow hold: WNS 19.7 ps, TNS 0.0 ps, 0 violating endpoints PASS
   clock_skew func slow clk: 81.1 ps over 44034 register clock pins PASS
   flat_timing func fast hold: WNS -7.7 ps, TNS -7.7 ps, 1 violating endpoints FAIL
   clock_skew func fast clk: 60.7 ps over 44034 register clock pins PASS
   flat_timing func slow crossing setup: worst 40.6 ps (row, u_slice6 to u_slice5) PASS

Skew across the levels is 81.1 ps at SS and 60.7 ps at FF against 100 ps
(118.4 and 94.6 ps in run clean-d2ad4ae), and the hold miss is the same
hop. The top's reserved-track DRC had not ended when this record was
written.

5. Fixes that followed
======================

.. table:: Faults found in this run and their fixes

   ===========================================  ======================================================
   Fault                                        Fix
   ===========================================  ======================================================
   Memory inputs without setup uncertainty in   Setup uncertainty set on the memory clock pins too
   the flow (partition setup -18.9 ps)          (commit 656687b)
   Hold ECO's detailed route wrecked by the     The routed ECO reads the threshold-voltage ECO's
   extraction before it                         SPEF and extracts only after writing its database;
                                                it also resizes cells for setup (656687b, a666eee,
                                                e7c62c6); off by default since 038ceea, after
                                                DRT-1231 stops
   Rail under each memory without vias          Memory grid halo 0.81 um above and below
   (VSS drop 1.45%)                             (commit 5f91e46)
   row_in_ready register 200 um from its west   West output registers held at the west edge, as the
   pin (clean-a666eee, -10.1 ps)                east ones are (commit 8a1558f)
   ===========================================  ======================================================

Run h4 ran the routed ECO of commit e7c62c6 at 3 threads on this run's
routed top. It chose 2 hold buffers for ``reset_pipe[3]`` (-7.7 ps) and 1
for ``u_bcast_north/bcast_data[195]`` (+7.0 ps against the 8 ps margin), 41
nets to route again, and was then stopped by the kernel for lack of memory
halfway through its detailed route's first pass (202 markers at 50%), while
the top's sign-off ran beside it. Started again at 4 threads, its detailed
route went from 393 markers after the first pass to 339 after the second,
and then stopped on a pin that it could not reach:

.. code-block:: text

   [ERROR DRT-1231] Pin u_penc/bias_word\[51\]$_DFFE_PP_/D does not have access point

The same stop ended the routed ECO of run clean-8a1558f's partition
(``runs/eco-trials.rst``, section 9), so the reset pipeline hop stays
7.7 ps short of hold on this database.
