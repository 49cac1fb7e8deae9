.. ----------------------------------------------------------------------------
.. clean-8a1558f.rst  make signoff of commit 8a1558f, resumed twice
.. ----------------------------------------------------------------------------

==========================================================
Run clean-8a1558f: ``make signoff`` with two restarts
==========================================================

1. Run
======

``make -j 4 signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=8``
started at commit 8a1558f in a fresh clone on an empty build folder. It is
the first full run with the setup uncertainty on the partition's memory
clock pins in the flow SDC, the memory grid halo of 0.81 um and the west
output registers held at the west edge. It was stopped twice and resumed
from its stamps, so only the stages whose inputs changed were redone:

.. table:: Restarts

   =========  ============================  ==================================
   Commit     Stages run                    Why it stopped
   =========  ============================  ==================================
   8a1558f    partition to the ECO          stopped at its ECO to take the
                                            routed ECO of e7c62c6
   91bb6a3    partition ECO                 routed ECO stopped with DRT-1231
   038ceea    partition ECO (Vt swap only)  session ended during the top's
              to the top's synthesis        synthesis
   038ceea    top placement to sign-off     ended
   =========  ============================  ==================================

The clone has no ``../shared``, so the lock check had nothing to compare
(N/A).

2. Partition
============

.. table:: Partition stages

   ================  ================================================
   Stage             Result
   ================  ================================================
   Clock tree        skew parts 51.0 ps (SS) against 70 ps
   Global route      setup -10.9 ps, hold +1.6 ps; skew 73.7 ps (SS)
   Detailed route    0 violations, 0 antenna violations
   ECO               58 cells to another threshold voltage; 2 pins
                     over the slew limit, which it cannot mend
   ================  ================================================

``signoff run signoff/xae_slice.toml`` ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst input156/A 0.3248 ns
                      (at most 0.32), input114/A 0.3228 ns (at most 0.32)
   FAIL  slack        pending/*: nothing fails under the pending row
                      xae_slice:slack: remove the row
   FAIL  ir           pending/*: nothing fails under the pending row
                      xae_slice:ir: remove the row
   OPEN  record       runs/signoff.csv has no row for xae_slice

Both earlier misses are gone. Setup at SS is +4.0 ps
(``u_norm/g_lane[2].first_mantissa[6]``), hold at FF +3.0 ps (a row input
into ``u_row_stage/skid_data[196]``), and the supply drop 0.86% (VDD) and
0.85% (VSS) against 1%, both at the 64 x 28 memory. Clocks (clock-pin slew
38.7 ps at TT, port skew 30.7 ps at FF), DRC, LVS, equivalence, coverage,
mutants, gate simulation and the bench pass. 36,558 cells (buffers and ties
aside), 43.3 mW in the workload at TT.

The slew misses are the inputs of two broadcast port buffers that global
placement put beside their east-edge registers, 143 um of M4 from the
port (``runs/port-buffers.rst``).

3. Top
======

``signoff run signoff/xae_top.toml`` ended SIGNOFF OPEN: every check
passes except slack (pending), levels and record. Setup at SS is +20.8 ps
(``m_axis_out_tready`` into the row merge), hold at SS +4.8 ps, and hold at
FF misses on the reset pipeline hop alone:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.009929 ns (at least 0),
                      u_reset_ctrl/reset_pipe[2]$_DFF_P_/QN to
                      u_reset_ctrl/reset_pipe[3]$_DFF_P_/D; 1 of 12989 endpoints miss

The supply drop is 1.43% (VDD) and 1.48% (VSS) against 2%, 29,135 cells
(buffers and ties aside), 354.8 mW for the block in the workload at TT.
The hop's cause and its fix are in ``runs/reset-tap.rst``.

4. Project checks
=================

.. table:: Project checks

   ============================  =======  ==================================================
   Check                         Verdict  Figures
   ============================  =======  ==================================================
   check_final                   PASS     utilization 0.548, channels 10.21 to 10.37 um,
                                          717.12 x 302.08 um (2.37), SLVT 2.2% of 414,502
   flat_timing                   FAIL     setup +6.8 ps (SS), hold -9.9 ps (FF, the reset
                                          hop); skew 81.5 ps (SS), 73.6 ps (FF)
   manufacturability, partition  FAIL     reserved 0, padding 0, trunk off its layers
                                          88.5 um in 142 segments
   manufacturability, top        FAIL     reserved 0, padding 0, trunk off its layers
                                          140.4 um in 150 segments
   scan shift, both levels       PASS     8 chains of 617 (partition), 21 chains (top)
   reset X-propagation           PASS
   row latency                   PASS     11 cycles at worst, bound 14
   track DRC, both levels        PASS     447 and 3,185 reserved-track wires, no marker
   ============================  =======  ==================================================

The flat timing's hops between the levels all meet: the worst setup
crossing is 119.7 ps (rows, ``u_slice6`` to ``u_slice5``) and the worst
hold crossing 1.7 ps at FF (rows, ``u_slice3`` to the top). The make
ended at 05:19 with exit code 2, from the failed verdicts.

5. What followed
================

- Input port buffers move midway to far loads (``runs/port-buffers.rst``).
- The reset pipeline hangs on one strip tap (``runs/reset-tap.rst``).
- Pending rows for the partition's supply drop and slack, and for the
  top's slack and the flat timing, were taken out for the next run.
