.. ----------------------------------------------------------------------------
.. clean-4f2ab87.rst  make signoff from a clean clone, and the release runs
.. ----------------------------------------------------------------------------

=========================================================
Run clean-4f2ab87: ``make signoff`` from a clean clone
=========================================================

1. Run
======

``make -j 4 signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=8``
started at 09:07 in a fresh clone of commit 4f2ab87 on an empty build
folder. It was restarted once and its checkout moved forward twice:

.. table:: Restart and checkout

   =======  =======  ===========================================================
   Time     Commit   Event
   =======  =======  ===========================================================
   09:07    4f2ab87  Start, routed ECO on at the top
   11:56    6a233a6  Make stopped and started again as soon as the partition's
                     detailed route had ended, before its ECO stage; no stage
                     that had ended ran again. 6a233a6 adds the top's hold
                     swaps and turns the routed ECO off
   13:24    152f618  Pulled before any sign-off of the top; it changes only
                     ``signoff/pending``, ``runs/`` and the README
   =======  =======  ===========================================================

Every stage before the restart has the same inputs at 4f2ab87 and 6a233a6,
which differ only in the top's ECO stage (its recipe and the new script),
and the stamps of the partition's stages were unchanged at the restart. The
clone has no ``../shared``, so the make's own sign-off runs had no lock to
compare; the release runs below ran from a checkout that has it.

2. Partition
============

.. table:: Partition stages

   ================  ==========  ================================================
   Stage             Finished    Result
   ================  ==========  ================================================
   Synthesis         09:09       39,689 cells
   Placement         09:22
   Clock tree        09:31
   Global route      10:41
   Detailed route    11:55
   ECO               11:58       40 cells to another threshold voltage
   Final, views      12:06
   ================  ==========  ================================================

The partition came out as in run clean-b366d74, figure for figure (setup
+14.816 ps at SS, hold +3.815 ps at FF, 492,615 um of wire, 43.332 mW), so
its stages repeat exactly at 8 threads. The make's sign-off of it passed,
its record check among the 28:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS xae_slice: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

``signoff run signoff/xae_slice.toml --release -j 4`` on this build, from a
checkout of 152f618 beside the lock, passed every release bar:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2803 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS xae_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

3. Top
======

The top does not repeat exactly. Its stages up to the tree gave the same
wire length as in clean-b366d74 (385,101.8 um of HPWL after the tree), but
the global route stage's repair read a total negative slack 0.017 ps
different from its first step on, and its choices parted from there. The
detailed route ended at 14:07 with 41,551 routed nets (41,556 in
clean-b366d74).

The threshold-voltage ECO swapped one cell. On the flow's extraction the
top then read setup +20.7 ps and hold -4.0 ps at FF
(``u_bcast_north/bcast_data[219]``), and the hold swaps gave 28 cells their
RVT flavour and took hold to +6.7 ps with setup unchanged. Without them this
top would have missed hold again, by more than clean-b366d74's.

The make's own sign-off of the top was stopped as it started, and
``signoff run signoff/xae_top.toml --release -j 8`` judged the same build
in its place, from a checkout of 152f618 beside the lock. Every check
passed but the record:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.019898 ns, m_axis_out_tready to
                      u_row_merge/hold_data[110]$_DFFE_PP_/D
                      hold/func/FF: 0.006182 ns, s_axis_qry_tdata[27] to
                      u_bcast_south/bcast_data[27]$_DFF_P_/D
   FAIL  record       16 of 17 items passed
                      fail setup_slack_ns: 0.019898, recorded as 0.046889 (within 0.025)
   SIGNOFF FAIL xae_top (not signed off): 29 passed; failed: record

.. table:: Top sign-off figures, run clean-4f2ab87 against resume-b366d74

   ========================  ==================  ==================
   Figure                    clean-4f2ab87       resume-b366d74
   ========================  ==================  ==================
   Setup, SS                 +19.9 ps            +46.9 ps
   Hold, FF                  +6.2 ps             +5.3 ps
   Hold, SS                  +30.0 ps            +27.5 ps
   Slew, worst pin           288.5 ps            285.3 ps
   Clock-pin slew, TT        37.6 ps             35.8 ps
   Supply drop               1.43% / 1.49%       1.43% / 1.49%
   Cell area                 4,885.5 um2         4,886.7 um2
   Wire length               3.8523e5 um         3.8523e5 um
   ========================  ==================  ==================

The worst setup path is the same in both runs, from the output interface's
ready input through the row merge's load enable (an OR3, an OA31 and two
BUFx24 driving 42 and 94 loads) to the 512 hold registers. Its 27 ps
difference between two runs of the same inputs is more than the record's
25 ps (2% of the period).

4. Project checks
=================

.. table:: Verdicts of run clean-4f2ab87

   ============================  =======  ==================================================
   Check                         Verdict  Figures
   ============================  =======  ==================================================
   signoff_xae_slice             PASS     SIGNOFF PASS, 28 checks; 29 with --release
   signoff_xae_top               FAIL     stopped; the release run above failed only its
                                          record
   flat_timing                   FAIL     func setup -10.5 ps at SS on 19 endpoints; hold
                                          +3.8 ps at FF; skew 85.6 / 81.5 ps; shift passes
   check_final                   PASS     utilization 0.554, channels 10.21 to 10.37 um,
                                          2.37:1, SLVT 2.4% of 422,194 cells
   scan_shift_xae_slice          PASS     8 chains
   scan_shift_xae_top            PASS     21 chains
   track_drc_xae_slice           PASS
   track_drc_xae_top             PASS     3,185 dummy wires, no new marker
   reset_xprop                   PASS
   row_latency                   PASS     11 cycles at worst
   manufacturability_xae_slice   FAIL     trunk off its layers 111.9 um (pending)
   manufacturability_xae_top     FAIL     trunk off its layers 97.3 um (pending)
   ============================  =======  ==================================================

Flat timing fails on the same ready path, by 10.5 ps:

.. code-block:: text

   flat_timing func slow setup: WNS -10.5 ps, TNS -131.8 ps, 19 violating endpoints FAIL
   Startpoint: m_axis_out_tready (input port clocked by clk)
   Endpoint: u_row_merge/hold_data[110]$_DFFE_PP_
      732.9 ^ u_slice5/u_score/query_vector[222]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      560.0 1292.9 v input external delay

The constraints measure the port budgets from the register whose clock
arrives nearest the mean arrival, at every corner at once, of the
registers that they see. At the top's sign-off these are the top's own
registers (mean 658.8 ps at SS), and the reference is
``u_penc/embedding_queue[6]`` at 702.5 ps. In flat timing every partition
register counts as well, and the reference is
``u_slice5/u_score/query_vector[222]`` at 732.9 ps. Every input on ``clk``
therefore has 30.4 ps less in flat timing than at the top's sign-off, which
is the ready path's whole difference (+19.9 ps against -10.5 ps, with the
capture clock at 1,853.3 ps in both). The top's flow repairs against the
top's view. In clean-b366d74 the ready path had +15.2 ps in flat timing;
here the top's route left it 27 ps shorter. Hold on the inputs and setup on
the outputs move the other way, and both pass.

At the tree stage the trunk's delay chains brought the partitions'
registers (the arrival at each partition pin plus the 390.9 ps mean
insertion of the partition's view) to 642.7 ps and the top's registers to
633.5 ps at SS, on placement parasitics. A probe on the routed top, with
the flow's extraction and constraints, reads the partition pins at 288.7 to
293.7 ps, the partitions' registers at 681.7 ps by the view's insertion and
the top's at 658.8 ps, 22.9 ps apart. With the maximum delays of the three
input groups on ``clk`` raised by those 22.9 ps, the probe reads the ready
path at -2.2 ps (4 endpoints, -7.6 ps in all) in the top's view, and no
other input path under zero.

The fix that the next run needs is in the top's flow constraints: once the
tree is built, the maximum delay of each input on ``clk`` raised by the
difference between the partitions' register mean and the top's, so that
repair closes input paths against the flat view as well (its 20 ps setup
margin covers the 7.5 ps by which the view-based figure falls short of the
flat one), with the minimum delays, which bind hold at the top's sign-off,
left as they are. It was not written in this run's time.

5. Hand-off views
=================

``make handoff HANDOFF_FROM=<this build> HANDOFF_RUN=clean-4f2ab87
NUM_CORES=4`` from the same checkout of 152f618 wrote every view of both
levels and the manifest, and the abstract check passed on both levels after
failing on its blocked case:

.. code-block:: text

   PASS: open case passes, blocked case fails on its one reserved track
   PASS: every reserved track on M6 is open and every other track obstructed
   PASS: every reserved track on M6 M7 is open and every other track obstructed

The manifest reads ``Run commit not recorded``, because the views were
written before the make had ended and written its commit file
(``152f618``, at 15:33, when the top's reserved-track DRC ended). The make
then exited with an error, as it must while a verdict is FAIL.

6. Outcome
==========

The partition passes every release bar on this build. The top passes every
check but its record, and flat timing misses setup by 10.5 ps on the ready
path, so this run neither closes the design nor makes a release. The next
run needs the flow's fix for input budgets, and its top a new record.
