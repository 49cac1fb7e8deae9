.. ----------------------------------------------------------------------------
.. mutants.rst  Surviving mutants and the bench's row-order check
.. ----------------------------------------------------------------------------

===================================
Run mutants: survivors at both levels
===================================

1. Runs
=======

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

2. Row-order check
==================

Each partition's east-edge stage alternates between its own rows and those
from the west while both wait (specification, section 4.3). The bench now
checks every complete frame against that rule from the order in which rows
leave the output port. No document states which partition stands where, so
a frame passes when some split into two rows of four, in some west-to-east
order, explains its order. The design passes it in every run, with 32
arrangements that fit. Mutant 94 (``taken_half`` stuck at 0 in
``xae_row_stage``) fails it: partition 0's rows pass partition 2 about 60
times in a row.

3. Survivors left
=================

Each survivor was compared with the design at the top's ports, cycle by
cycle (stream handshakes, every row and every APB completion), over all
twelve runs with bench seeds 1, 2, 4 and 5, about 745,000 clk cycles. This
is simulation evidence, not a proof.

.. table:: Survivors and what they change

   ========  ===========================================  ====================================
   Mutant    Change                                       Effect at the top's ports
   ========  ===========================================  ====================================
   93        ``own_busy`` reduced to ``own_valid`` in     One west row goes ahead of the
             ``xae_norm``                                 first own row at the start of the
                                                          drain. Both sides wait then, and
                                                          interface section 2.3 leaves the
                                                          order between partitions free.
   98        broadcast ``out_valid`` stuck at 1 in        None seen. Repeated beats rewrite
             ``xae_bcast_stage``                          the same word at the same address.
   100       ``prefetch_load`` set in reset in            None seen. The extra load after
             ``xae_state_io``                             reset stores the same data.
   105       ``in_row`` not reset in ``xae_row_stage``    None seen. A stale value holds west
                                                          rows only until the own first row,
                                                          which is taken at that moment anyway.
   2 (top)   claim on every key beat in                   None seen. It sets a busy buffer
             ``xae_tile_loader``                          busy again with the same flag.
   18 (top)  prefetch gate's clock inverted               None seen. The data is stable for
                                                          about 30 cycles around the capture.
   28 (top)  ``buffer_busy[1]`` stuck at 0 in one         None seen. Its credit term is
             partition                                    redundant between its neighbours.
   90 (top)  ``sum_valid`` stuck at 1 in ``xae_softmax``  None seen. Idle cycles rewrite the
                                                          same value.
   101 (top) extra prefetch in a frame's last tile        None seen. The next tile never reads
                                                          that prefetch.
   ========  ===========================================  ====================================

Mutants 98 and 105 show at the partition's own ports (``bcast_out_valid``
and ``row_in_ready``). A bench of the partition alone would catch them, but
the interface specification defines no protocol at those ports yet, so no
such bench exists. They stand as a listed weakness.
