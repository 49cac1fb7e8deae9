.. ----------------------------------------------------------------------------
.. mutants.rst  Surviving mutants and the bench's row-order check
.. ----------------------------------------------------------------------------

=====================================
Run mutants: survivors at both levels
=====================================

1. Partition bench and proofs
=============================

1.1 Runs
--------

``signoff run --only lock,design,bench,coverage,mutants -j 3`` was run at
both levels with the sources of d9a7c1b, each with a folder of its own
(``build/signoff/mut_top`` and ``build/signoff/mut_slice``). The RTL is
that of 216d0a4, so the draw and its numbers are unchanged, and a run of
the partition at 324e347 before these changes gave the same survivors
(92, 98, 100, 105) in 600 s. Two things changed:

- The partition's sign-off configuration has an extra bench,
  ``xae_slice_tb``, that drives one partition alone at its own ports
  (section 1.2), with three runs: ``+seed=1``, and ``+seed=2`` and
  ``+seed=3`` with random stalls. An extra bench counts for coverage and
  mutants, but not at a release.
- The top's bench checks the wait states of the first APB access after
  ``presetn`` (interface specification, section 3) in its ``apb`` and
  ``poweron`` runs.

Both levels pass every check that ran, and the lock check is N/A as
before. The results are as follows.

.. table:: Function checks with the sources of d9a7c1b

   =========  ============  ============  ===========  ===========  ==========
   Level      Lines         Branches      All caught   Control      Survivors
   =========  ============  ============  ===========  ===========  ==========
   xae_top    99.89%        99.75%        28 of 30     19 of 20     1, 27, 102
   xae_slice  100%          100%          30 of 30     19 of 20     100
   =========  ============  ============  ===========  ===========  ==========

By the design's own bench alone, which is what binds at a release, the
partition stays at 99.76% and 99.41%, 30 of 30 and 16 of 20. The line and
branch that the partition bench adds is the default arm of the tile
loader's write-slot case. It reaches it only because its idle broadcast
fields are random, and the clock gate of the held beat is open in reset,
so the held kind can be 3 after reset. It is not a beat that the loader
accepts.

.. table:: Run times, three jobs

   ==========================  =====  ========  ========  =======
   Run                         Bench  Coverage  Mutants   Total
   ==========================  =====  ========  ========  =======
   xae_top, d9a7c1b            166 s  212 s     1,098 s   1,099 s
   xae_slice, d9a7c1b          439 s  443 s     814 s     815 s
   xae_slice, 324e347          161 s  190 s     599 s     600 s
   ==========================  =====  ========  ========  =======

The partition bench adds 215 s to the partition's run at three jobs,
mostly in building its model twice, for coverage and for mutants, while
the design's bench builds beside it. Its three runs take about 0.2 s each.
The run at the six jobs of ``make test`` was not timed.

1.2 Partition bench
-------------------

``tb/xae_slice_tb.sv`` plays the broadcast head, the west neighbour and
the east neighbour around one partition, and checks what the block
specification gives at the partition's ports:

- Broadcast (section 2): each beat leaves east in the cycle after it
  arrives, with its fields, and no other beat leaves.
- Tile credit (section 4.2): ``credit_out`` follows ``credit_in`` one
  cycle later while a buffer is free, is low for 2,000 cycles after the
  second buffer's claim, is low from the claim of a frame's last tile
  until its last own row has left, and is high in the cycle after.
- Rows (section 4.3): own rows leave in index order, each in two halves
  equal to the reference arithmetic of section 3. West halves leave
  unchanged and in order, a row leaves whole, a held half stays
  unchanged, and an idle partition takes a west half in the cycle it is
  offered and passes it on in the next.
- Order at the drain: each run has two frames of three tiles with the
  same broadcast timing, the second with west rows waiting from 40 cycles
  before the drain. The first own row must leave in the same cycle in
  both. This rests on the stage counting its own rows as waiting from the
  drain start, which the RTL does and section 4.3 does not spell out, so
  it checks the design's order rather than a clause of the specification.
  Runs with stalls skip it.

Queries are random, and so are keys and values. Each run also sends
queries of other partitions, which the partition must ignore.

1.3 Survivors
-------------

Each survivor of section 2 was answered as follows. The changes of the
top's survivors were also made by hand in copies of the RTL and run in the
partition bench, to see what a partition alone shows of them.

.. table:: Survivors and their answers

   ==========  ===================================  =============================================
   Mutant      Change                               Answer and outcome
   ==========  ===================================  =============================================
   92          ``own_busy`` reduced to              Caught by the partition bench (``seed=1``):
               ``own_valid`` in ``xae_norm``        the first own row of the drain leaves one
                                                    cycle late behind west rows.
   98          broadcast ``out_valid`` stuck at 1   Caught by the partition bench: with no beat
               in ``xae_bcast_stage``               in, ``bcast_out_valid`` is high after reset.
   105         ``in_row`` not reset in              Caught by the partition bench from the
               ``xae_row_stage``                    all-ones start: an idle partition takes no
                                                    west half.
   100         ``prefetch_load`` set in reset in    Survives. Proved to change no output of
               ``xae_state_io``                     ``xae_state_io`` under stated conditions
                                                    (section 1.4).
   1 (top)     ``~loading`` stuck at 1 in the       Survives. The RTL's ``claim_free``
               claim of partition 0's               assertion fails at the second key beat of
               ``xae_tile_loader``                  the first tile, in the top's bench built
                                                    with the sign-off command's flags and in the
                                                    partition bench, but the mutant runs read
                                                    the RTL without its assertions. With
                                                    assertions off, the partition bench passes.
   27 (top)    ``buffer_busy[1]`` stuck at 0 in     Survives. In a partition alone the
               partition 2                          partition bench catches the change: credit
                                                    stays high with both buffers claimed. At
                                                    the top, the credit of the next partition
                                                    east covers it, as section 2.2 gives.
   102 (top)   prefetch at query 63 of a frame's    Survives. The partition bench passes with the
               last tile in partition 0's           change, as the prefetch is never used
               ``xae_score``                        (section 2.2). Not proved.
   ==========  ===================================  =============================================

Survivors 1, 27 and 102 remain because they change nothing at the top's
ports that a run could show, for the reasons of section 2.2, and no proof
over the whole top was tried: it would hold eight partitions and their
memories. They are within the bars (28 of 30 and 19 of 20 against 26 and
14).

1.4 Proof of mutant 100
-----------------------

``tests/prefetch_reset_proof/run.sh`` compares ``xae_state_io`` as
written with a copy whose ``prefetch_load`` is set in reset, both made
from the RTL file. The prefetch clock gate is modelled as the wrapper
acts with ``test_mode`` low, a load while ``prefetch_load`` or reset is
high. The proof assumes that:

- the partition starts in reset and a reset lasts at least two cycles
  (the top holds the partitions' reset for at least 32 cycles),
- no read is asked in a reset cycle that follows a reset cycle
  (``prefetch_read`` and ``norm_read`` come from registers that the same
  reset clears), and
- the memories keep their read data until the next read (block
  specification, section 5).

Under these, all nine outputs of both copies are equal in every cycle
from the end of the first reset. SymbiYosys proved it by k-induction at
depth 12 with smtbmc and z3 in 4 min 12 s. Since the outputs are equal,
the memories and the rest of the partition see the same values, and the
mutant changes nothing at the partition's ports under these conditions.
The sign-off command's prover cuts the memories out, so it could not show
this, and the draw still counts 100 as a survivor. With ``--bad``, which
also loads the mutant's prefetch register in every cycle, the proof fails
in the base case, from the initial reset, as it must.

1.5 Assertions
--------------

The sign-off command builds its bench with Verilator 5.046 without
``--no-assert``, as its bench log shows, so the RTL's assertions are
compiled in. In the models of ``mut_top`` and ``mut_slice`` all 18 were
found (6 concurrent, 12 immediate), and no run of the 12 at either level
reported one failed. Verilator leaves ``skid_overrun`` out of partitions 0
and 4, whose ``row_in_valid`` is tied low. This was read from that run's
bench once; the project keeps no script of it, because the bench is the
sign-off command's own. The mutant runs read the RTL as Yosys reads it,
without assertions, so an assertion catches no mutant there.

2. Eight lanes
==============

2.1 Runs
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
89c001a (section 3). A partition run with the RTL of de59f11, which still
has the encoder in batches of four, and the bench of 38c1208 left the same
four survivors as 216d0a4.

2.2 Seed sweep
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

2.3 Run times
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

3. Sixteen lanes
================

The record below is that of the sixteen-lane design, kept as it was
written.

3.1 Runs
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

3.2 Row-order check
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

3.3 Survivors left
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
