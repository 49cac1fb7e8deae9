.. ----------------------------------------------------------------------------
.. clean-6cee086.rst  Both levels after the APB reset change
.. ----------------------------------------------------------------------------

=====================================================
Run clean-6cee086: both levels after the APB change
=====================================================

1. Run
======

The run lays the top out again after the APB change of 189e7e7, which
stops the ``clk`` side of the APB handshake from acting on a request, or
loading its answer, while either reset is asserted. The partition holds no
APB logic, so its inputs are the same as in runs ``clean-b366d74`` and
``clean-4f2ab87``.

.. table:: Steps of the run

   ======  ========  ==========================================================
   Time    Commit    Step
   ======  ========  ==========================================================
   23:04   1ec3025   ``make slice-views NUM_CORES=8`` in a fresh clone with an
                     empty build folder: the partition to its views
   01:20   a9cf13d   ``make -j 4 signoff NUM_CORES=8 SIGNOFF_JOBS=4
                     SIGNOFF_JOBS_xae_top=8`` in the same clone; no partition
                     stage ran again (their stamps were unchanged)
   01:27   6cee086   pulled while the top was in its floorplan, before its tree;
                     it changes only the flow constraints' part that applies
                     once the tree is built, which synthesis, floorplan and
                     placement do not read
   02:55             top final database
   02:56   6591a5d   the make's own top sign-off stopped at its start;
                     ``--record`` (figure checks only) and ``--release`` of the
                     top from a checkout beside the lock, on this build
   ======  ========  ==========================================================

The partition's sign-off from the make, and ``signoff run
signoff/xae_slice.toml --release -j 3`` from a checkout of 6591a5d beside the
lock, both ran on this build. 6591a5d differs from 6cee086 only in the
README and the pending list.

2. Partition
============

Every stage gave the figures of ``clean-b366d74`` again: setup +14.816 ps at
SS, hold +3.815 ps at FF, 492,615 um of wire, 43.332 mW, 48,136 cells.

.. code-block:: text

   SIGNOFF PASS xae_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS xae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the make's run, the last the release run.

3. Top
======

The tree stage's delay chains took the partitions' registers and the top's
to 642.9 and 634.0 ps at SS, 9.0 ps apart, with 7 buffers. The global route
stage ended at setup -17.8 ps in the flow's view (``test_mode`` into
``u_slice3``, which both sign-off modes hold constant) and hold +14.1 ps,
with no overflow. The detailed route ended with no violation.

The stream inputs' min delays, 30 ps lower in the flow from the tree on
(6cee086, from run ``trial-a9cf13d``), left no endpoint short of hold after
routing, so the hold swaps had nothing to do:

.. code-block:: text

   ECO: before
   worst slack max -0.3
   worst slack min 9.1
   ECO: 3 cells swapped to another threshold voltage, 42589 routed nets kept
   Hold swaps: 0 endpoints short of the 8 ps hold margin

The flow's view here includes the 30 ps raise of the max input delays.

.. table:: Top sign-off figures, run clean-6cee086 against clean-4f2ab87

   ========================  ==================  ==================
   Figure                    clean-6cee086       clean-4f2ab87
   ========================  ==================  ==================
   Setup, SS                 +45.2 ps            +19.9 ps
   Hold, FF                  +8.8 ps             +6.2 ps
   Worst setup path          ``s_axis_tok_tdata  ``m_axis_out_tready``
                             [109]`` into        into
                             ``u_bcast_north``   ``u_row_merge``
   Cell area                 4,947.2 um2         -
   Placed cells              38,144              37,111 (b366d74)
   Wire                      386,536 um          385,227 um (b366d74)
   Supply drop, VDD / VSS    1.43% / 1.48%       1.43% / 1.49%
   Power (workload, TT)      355.0 mW            354.9 mW (b366d74)
   ========================  ==================  ==================

The record run wrote these figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.045198 hold_slack_ns=0.008793 ...

The release run, from a checkout of 6591a5d beside the lock, compared
them and passed every check:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 2953 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xae_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clock-domain check passed with the new, split reasons for the APB
handshake's qualified crossings. Clock-pin slew at TT was 46.3 ps (limit
60 ps), the worst slew 283.9 ps at SS (limit 320 ps), the port skew at FF
12.1 ps, coverage 99.89% of lines and 99.75% of branches, and 28 of 30
mutants and 19 of 20 of control were caught. ``levels`` read the
partition's release run.

4. Project checks
=================

.. table:: Verdicts of run clean-6cee086

   ============================  =======  ==================================================
   Check                         Verdict  Figures
   ============================  =======  ==================================================
   flat_timing                   PASS     ``func`` setup +15.2 ps at SS (inside ``u_slice3``),
                                          hold +3.8 ps at FF; skew 67.8 ps at SS and 75.7 ps
                                          at FF
   check_final                   PASS
   scan_shift (both levels)      PASS
   track_drc (both levels)       PASS     447 and 3,185 dummy wires, no marker or short
   reset_xprop                   PASS
   row_latency                   PASS
   manufacturability (both)      FAIL     trunk off its layers 111.9 um (partition) and
                                          100.6 um (top); reserved tracks and padding 0
   ============================  =======  ==================================================

The ready input no longer sets the flat figure: the flow repaired the
input paths against max delays 30 ps over the budgets, and the worst flat
setup path is now the partition's own.

5. Hand-off
===========

``make handoff HANDOFF_FROM=<this build> HANDOFF_RUN=clean-6cee086
NUM_CORES=4``, from a clone of 6591a5d with a build folder of its own,
wrote every view of both levels and the manifest. The abstract check passed
on both levels (every reserved track open on M6, and on M6 and M7 at the
top) and failed on its blocked case, as it must. The manifest reads "Run
commit not recorded", because the views were written before the make had
ended.

6. Not run or open
==================

The make's own top sign-off was stopped at its start, so its verdict file
reads FAIL. The release run on the same build stands for it. The make
ended at 04:26 with its verdicts: every one passes but that stopped top
sign-off and the two manufacturability counts. The manufacturability count
stays open. The top's pictures (routed clock nets, and the global route
congestion of its tree-stage database) are in ``runs/clean-6cee086/``.
