.. ----------------------------------------------------------------------------
.. mutants.rst  Surviving mutants and the bench's row-order check
.. ----------------------------------------------------------------------------

=====================================
Run mutants: survivors at both levels
=====================================

1. Eight lanes
==============

1.1 Runs
--------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` was run at
both levels at commit 216d0a4. It merges the eight-lane partition (de59f11)
and the encoder in batches of two keys (72bbe51) with the testbench of
38c1208, and updates the register names in the row latency and four-state
reset tests. Both levels pass every check that ran. The lock check is N/A,
as there is no shared lock to compare with. The results are as follows.

.. table:: Function checks at 216d0a4

   =========  ============  ============  ===========  ===========  ==================
   Level      Lines         Branches      All caught   Control      Survivors
   =========  ============  ============  ===========  ===========  ==================
   xae_top    99.89%        99.75%        28 of 30     19 of 20     1, 27, 102
   xae_slice  99.76%        99.41%        30 of 30     16 of 20     92, 98, 100, 105
   =========  ============  ============  ===========  ===========  ==================

The bars are 26 of 30 and 14 of 20. The line and branch left at both levels
is the default arm of the tile loader's write-slot case, which no beat kind
reaches. The workload run measures ``bench_tile_cycles`` = 8,192, and every
steady-state interval of the ``workload`` and ``tokrate`` runs is exactly
8,192 cycles.

The survivors before and after the eight-lane change are listed in the
following table. The draw follows each expression's text, so numbers do not
carry over between the designs.

.. table:: Survivors

   =========  ====================  ===================  ====================
   Level      Sixteen lanes         Eight lanes,         After the seed sweep
                                    216d0a4
   =========  ====================  ===================  ====================
   xae_top    2, 18, 28, 90, 101    1, 27, 102           1, 27, 102
   xae_slice  93, 98, 100, 105      92, 98, 100, 105     92, 98, 100, 105
   =========  ====================  ===================  ====================

The top's sixteen-lane survivors are from a run of coverage and mutants at
a6e602c, with the bench as it was before 38c1208. The partition's are from
89c001a (section 2). A partition run with the RTL of de59f11, which still
has the encoder in batches of four, and the bench of 38c1208 left the same
four survivors as 216d0a4.

1.2 Seed sweep
--------------

Each survivor was run on its level's mutated build through all twelve runs
with bench seeds 2, 4 and 5, each with a random start of its own (252 runs).
Every run passed, so no survivor was caught and the bench was not changed.
Each survivor changes only state that the ports cannot show, as the
following table gives. This is an argument with simulation evidence, not a
proof.

.. table:: Survivors and what they change

   ==========  =============================================  ==========================================
   Mutant      Change                                         Why the ports do not show it
   ==========  =============================================  ==========================================
   1 (top)     ``claim`` on every key beat in partition 0's   The busy flag of the loading buffer is set
               ``xae_tile_loader``                            again, and the last-tile flag is recorded
                                                              again with the same value, because the
                                                              ingress gives every beat of a tile the
                                                              flag of its first beat.
   27 (top)    ``buffer_busy[1]`` stuck at 0 in partition 2   Its credit says free while both buffers
                                                              are busy, but every partition holds the
                                                              same buffers in the same cycles, and the
                                                              credit is ANDed along the chain and
                                                              across both rows.
   102 (top)   state prefetch at query 63 of a frame's last   The next frame's first tile reads no
               tile in partition 0's ``xae_score``            state, and the drain reads the memories,
                                                              so the extra prefetch is never used.
   92          ``own_busy`` reduced to ``own_valid`` in       A west row can pass the first own row at
               ``xae_norm``                                   the drain start, where both orders are
                                                              allowed. Later own rows are always ready
                                                              when the east-edge stage chooses.
   98          broadcast ``out_valid`` stuck at 1 in          The east neighbour takes the last beat
               ``xae_bcast_stage``                            again in every cycle and rewrites the
                                                              same word at the same address. A repeated
                                                              last value finds its tile closed.
   100         ``prefetch_load`` set in reset in              The load after reset is overwritten
               ``xae_state_io``                               before use, as a frame's first tile reads
                                                              no state.
   105         ``in_row`` not reset in ``xae_row_stage``      A stale value holds one source only for
                                                              the first row of a drain, where either
                                                              order is allowed.
   ==========  =============================================  ==========================================

Mutants 98 and 105 change the partition's own ports (``bcast_out_valid``
and ``row_in_ready``). The block specification (section 2) spaces
broadcast beats by an idle cycle, which a bench of the partition alone
could check at ``bcast_out_valid``. No such bench exists, so both stand as a listed
weakness, as they did with sixteen lanes.

1.3 Run times
-------------

The run times are given in the following table, at four jobs. The
partition's first run took 18 min 32 s while the machine's load average
rose to about 740 from other work, so it was repeated at 42102ba, whose
sources are those of 216d0a4, with the same results.

.. table:: Run times

   ==========================  =====  ========  ========  =======  ===========
   Run                         Bench  Coverage  Mutants   Total    Simulation
   ==========================  =====  ========  ========  =======  ===========
   xae_top, 216d0a4            116 s  143 s     845 s     847 s    29.1 s
   xae_slice, 42102ba          138 s  150 s     379 s     381 s    22.6 s
   xae_top, sixteen lanes      -      143 s     930 s     -        -
   ==========================  =====  ========  ========  =======  ===========

The total is the wall time of the whole command, in which the checks
overlap. The last column is the simulation time of the twelve runs
together. The sixteen-lane row is the top's run of coverage and mutants at
a6e602c. ``make test-model test-latency test-xprop`` took 31 s: the 18 model
tests pass, the worst row latency is 11 cycles against 14, and the
four-state reset simulation passes.

2. Sixteen lanes
================

The record below is that of the sixteen-lane design, kept as it was
written.

2.1 Runs
--------

``signoff run --only lock,design,bench,mutants`` was run at both levels at
commit 89c001a, before and after a row-order check was added to the bench.
Both levels pass the mutant bars in both runs. Each run draws its own
sample, so the survivors below are those of these runs.

.. table:: Survivors

   =========  ================  ================  ==================
   Level      Before            After             Control caught
   =========  ================  ================  ==================
   xae_slice  93, 94, 98, 100,  93, 98, 100, 105  16 of 20
              105
   xae_top    2, 17, 28, 90,    2, 18, 28, 90,    18 of 20
              101               101
   =========  ================  ================  ==================

2.2 Row-order check
-------------------

Each partition's east-edge stage alternates between its own rows and those
from the west while both wait (specification, section 4.3). The bench now
checks every complete frame against that rule from the order in which rows
leave the output port. No document states which partition stands where, so
a frame passes when some split into two rows of four, in some west-to-east
order, explains its order. The design passes it in every run, with 32
arrangements that fit. Mutant 94 (``taken_half`` stuck at 0 in
``xae_row_stage``) fails it: partition 0's rows pass partition 2 about 60
times in a row.

2.3 Survivors left
------------------

Each survivor was compared with the design at the top's ports, cycle by
cycle (stream handshakes, every row and every APB completion), over all
twelve runs with bench seeds 1, 2, 4 and 5, about 745,000 clk cycles. This
is simulation evidence, not a proof.

.. table:: Survivors and what they change

   ==========  ===========================================  ====================================
   Mutant      Change                                       Effect at the top's ports
   ==========  ===========================================  ====================================
   93          ``own_busy`` reduced to ``own_valid`` in     One west row goes ahead of the
               ``xae_norm``                                 first own row at the start of the
                                                            drain. Both sides wait then, and
                                                            interface section 2.3 leaves the
                                                            order between partitions free.
   98          broadcast ``out_valid`` stuck at 1 in        None seen. Repeated beats rewrite
               ``xae_bcast_stage``                          the same word at the same address.
   100         ``prefetch_load`` set in reset in            None seen. The extra load after
               ``xae_state_io``                             reset stores the same data.
   105         ``in_row`` not reset in ``xae_row_stage``    None seen. A stale value holds west
                                                            rows only until the own first row,
                                                            which is taken at that moment anyway.
   2 (top)     claim on every key beat in                   None seen. It sets a busy buffer
               ``xae_tile_loader``                          busy again with the same flag.
   18 (top)    prefetch gate's clock inverted               None seen. The data is stable for
                                                            about 30 cycles around the capture.
   28 (top)    ``buffer_busy[1]`` stuck at 0 in one         None seen. Its credit term is
               partition                                    redundant between its neighbours.
   90 (top)    ``sum_valid`` stuck at 1 in ``xae_softmax``  None seen. Idle cycles rewrite the
                                                            same value.
   101 (top)   extra prefetch in a frame's last tile        None seen. The next tile never reads
                                                            that prefetch.
   ==========  ===========================================  ====================================

Mutants 98 and 105 show at the partition's own ports (``bcast_out_valid``
and ``row_in_ready``). A bench of the partition alone would catch them, but
the interface specification defines no protocol at those ports yet, so no
such bench exists. They stand as a listed weakness.
