.. ----------------------------------------------------------------------------
.. clean-b366d74.rst  make signoff of commit b366d74 from a clean checkout
.. ----------------------------------------------------------------------------

======================================================
Run clean-b366d74: ``make signoff`` from a clean clone
======================================================

1. Run
======

``make -j 4 signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_JOBS_xae_top=8``
ran at commit b366d74 in a fresh clone on an empty build folder, without a
restart, from 02:48. It is the first full run with the input port buffers
moved midway to far loads and the reset pipeline on one clock tap, besides
the fixes that run clean-8a1558f first carried. The routed ECO was off
(``XAE_ROUTED_ECO=0``). The clone has no ``../shared``, so the lock check
had nothing to compare (N/A).

2. Partition
============

.. table:: Partition stages

   ================  ==========  ================================================
   Stage             Finished    Result
   ================  ==========  ================================================
   Synthesis         02:51       39,689 cells
   Placement         03:05       444 port buffers moved midway; 42,798 cells
   Clock tree        03:17       skew part 51.0 ps (SS) against 70 ps
   Global route      04:12       setup -9.7 ps, hold +3.3 ps after the hook;
                                 skew 81.4 ps (SS), 89.7 ps (FF)
   Detailed route    05:26       0 violations, 0 antenna violations,
                                 492,615 um of wire
   ECO               05:29       40 cells to another threshold voltage; setup
                                 -18.1 to +14.8 ps on the flow's extraction
   Final, views      05:38       48,136 cells
   ================  ==========  ================================================

``signoff run signoff/xae_slice.toml`` ended SIGNOFF OPEN, with every check
passed and only the record open, as its pending row states:

.. code-block:: text

   SIGNOFF OPEN xae_slice (not signed off): 27 passed; open: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. table:: Partition sign-off figures

   ==========================  ==================================================
   Figure                      Value
   ==========================  ==================================================
   Setup, SS                   +14.8 ps, ``u_accum/g_lane[5].take_prefetch[2]``
                               to ``u_norm/g_lane[13].second_product[9]``
   Output setup, SS            +34.6 ps, ``bcast_out_data[58]``
   Hold, FF                    +3.8 ps, ``u_norm/g_lane[2].first_lead[1]`` to
                               ``second_lead[1]``
   Hold, SS                    +5.0 ps
   Slew, worst pin             283.2 ps at SS (limit 320 ps)
   Clock-pin slew, TT          39.6 ps (limit 60 ps)
   Port skew, FF               37.2 ps (limit 62.5 ps)
   Supply drop                 0.86% (VDD), 0.85% (VSS), limit 1%
   Cells                       36,558, buffers and ties aside
   Power, workload at TT       43.3 mW
   Coverage                    100% of lines and of branches
   ==========================  ==================================================

The slew misses of run clean-8a1558f's partition are gone: no pin is over
the limit, the worst (283.2 ps) being inside the accumulator.

The same build was signed off again from a checkout of b366d74 whose
pending list left out the partition's record row, with ``--record``:

.. code-block:: text

   signoff run signoff/xae_slice.toml --record -j 4
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xae_slice: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

``runs/signoff.csv`` holds those figures. The partition is signed off on
this build; a later run of the same partition inputs is held to them by the
record check.

.. figure:: clean-b366d74/xae_slice_clock.png

   Partition, final layout, clock nets alone over the cells

.. figure:: clean-b366d74/xae_slice_congestion.png

   Partition, global route usage of the tree-stage database, routed again
   in the picture's own session (``make pictures``); the memories read full
   because they block M1 to M4

3. Partition project checks
===========================

.. table:: Partition project checks

   ============================  =======  ==================================================
   Check                         Verdict  Figures
   ============================  =======  ==================================================
   manufacturability             FAIL     reserved 0, padding 0, trunk off its layers
                                          111.9 um in 172 segments
   scan shift                    PASS     8 chains of 617
   track DRC                     PASS     447 reserved-track wires, no marker
   reset X-propagation           PASS
   row latency                   PASS
   ============================  =======  ==================================================

4. Top
======

The top's tree put the four reset pipeline registers on one leaf net
(``clksplit_net_17778``, all at 628.3 ps at FF with placement parasitics),
and its global route stage ended at setup -21.0 ps on the flow's own view
(the partitions' ``test_mode`` pins, which sign-off holds constant) and hold
+3.3 ps. Detailed routing ended with 0 violations and the final database at
07:54; the threshold-voltage ECO swapped no cell. On the final extraction
at FF the reset pipeline hop has +27.1 ps of hold.

The top's sign-off was stopped at the session's end, at 08:43, while its
drc check ran; every other check had ended. Slack failed and the rest
passed: size, placement, structure, design, equiv, grid, crossings,
parasitics, electrical, corners, macros, bench, coverage, rtl, exceptions,
clocks, constrained, sdc, power, gatesim, lvs, routing, ir and mutants
(lock, frozen, rebuilt and antenna not applicable). Hold at FF misses on one endpoint, a query input into the
broadcast head's register, whose clock comes 60 ps after the port's
reference:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.003553 ns (at least 0), s_axis_qry_tdata[210]
                      to u_bcast_north/bcast_data[210]$_DFF_P_/D; 1 of 12989
                      endpoints miss (the same in shift mode)

It met the global route stage's hold margin and lost it once routed, as the
reset hop did in earlier runs. The routed ECO, whose hold margin is 8 ps,
found 26 such endpoints on this database (run h5, 4 threads, stopped for
lack of memory beside the sign-off before its detailed route ended).

Flat timing passed in both modes. In ``func``: setup +15.2 ps at SS,
hold +8.0 ps at SS and +3.8 ps at FF with no violating endpoint, skew
across the levels 85.7 ps at SS and 81.5 ps at FF against 100 ps, and every
hop between the levels met (worst hold crossing 17.4 ps at FF). In
``shift``: hold +3.8 ps at FF, skew 85.7 and 81.5 ps, and every hop met
(worst hold crossing 25.5 ps at FF). check_final
passed (partition utilization 0.554, channels 10.21 to 10.37 um, 717.12 x
302.08 um, SLVT 2.4% of 422,199 cells), as did the top's scan shift (21
chains). The top's clock trunk leaves its layers for 87.7 um in 129
segments, its best figure so far.

