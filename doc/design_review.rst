.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==========================
Arnprior-XAE design review
==========================

1. Findings
===========

The plan was read against the requirements by readers who had no part in it.
Each finding below is a case that fails under the plan as first written. The
plan and the specification were changed as the fix column says, and the last
column names the test or run that must show the fix. A test that has not been
run yet is marked as planned.

.. table:: Findings and fixes

   ====  ============================================  ========  ============================================  ==========================================
   ID    Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  ==========================================
   R1    The next frame's first tile starts from the   High      A partition starts a frame's first tile only  Bench runs ``stalls`` (long tready stalls
         initial state while the last frame's rows               after its last row has left, with its credit  across the frame boundary, query beats
         still wait in the state memory, so a long               low until then. Queries are accepted only     offered during tiles and drain) and
         output stall lets them be overwritten. A                after the previous frame's last row has left  ``workload``
         query load at the end of a frame overwrites             the east port.
         queries still in use.
   R2    Tokens at one beat a cycle outrun the single  High      The top spaces broadcast beats at least two   Bench runs ``tokrate``, ``tokphase`` and
         port of the tile memories, which scoring                cycles apart, and each loader holds one       ``workload`` (``tile_cycles`` is 8,192)
         reads every second cycle.                               beat.
   R3    Two or three registers in each pass-through   High      One register per partition, at its east       Row latency test: 11 cycles against 14
         partition bring a west row to 15 or 16                  edge. Budget 5 + 4 + 2 + 1 = 12 cycles.
         cycles, over the bound of 14.
   R4    A query accepted in the first cycle after     High      Ready outputs fall at a clock edge and rise   Bench runs ``core_reset``, ``both_resets``
         reset reaches a partition still in reset.               only after the last reset pipeline stage has  and ``poweron``
                                                                 released the partitions. The minimum reset
                                                                 length covers the pipeline.
   R5    An APB access to a clk resource hangs while   Medium    The core's reset state is synchronized into   Bench run ``apb``
         rst_n is held.                                          pclk, and such an access ends at once with
                                                                 pslverr and no effect.
   R6    A register behind a closed clock gate never   Medium    The clock gate wrapper is open while its      Four-state reset simulation in Icarus
         sees its synchronous reset.                             domain's reset is asserted.
   R7    One feed point per bump overruns the top's    High      Several feed points on the M9 straps under    IR-drop check at both levels (planned)
         2% share of the IR-drop limit.                          each 16 um pad. M8 and M9 sized for about 31
                                                                 mW a partition.
   R8    Stock-width straps between reserved tracks    Medium    Straps on free tracks with the spacing to a   DRC with a dummy wire on every reserved
         leave 0.032 um to a reserved wire, against              reserved wire kept, at a pitch that is a      track, and the three-count report
         0.072 um required.                                      multiple of 0.32 um.                          (planned)
   R9    Mirrored partitions and memories put pins     High      Partition side pins on M6 and south pins on   Floorplan check in CI. Routing with no pin
         off the M4 tracks.                                      M5. Memories R0 or MY only, origins on the    access errors (planned)
                                                                 M4 track phase.
   R10   The output state memory has no free slot for  Medium    A prefetch register for the next query's      Bench run ``workload``: ``tile_cycles`` is
         the next query's read, which costs a bubble             state. The finished state is stored in the    8,192
         of at least two cycles a query.                         one cycle in which the accumulators hold it.
   R11   Hold buffers on about 1,620 memory inputs     Medium    Memory clock pins on the register tree, and   Cell counts of the first placed run in the
         are missing from the size plan.                         the lane count checked at first placement.    run table
   R12   A hop from one partition's edge register to   Medium    A hop runs from one partition's east-edge     Flat hold timing at FF (planned)
         the next one's has almost no hold margin                register to the next one's east-edge
         against 100 ps of skew.                                 register, across a channel and a partition.
   R13   With credit as the only condition, a frame's  High      Every frame loads 512 new queries. Tokens     Bench runs ``stalls`` and ``workload``
         tiles can start while its queries are still             are refused after reset and after a frame's
         refused, so it runs on the last frame's                 last token until the 512th query of the next
         queries.                                                set has been broadcast.
   R14   A ready output forced low by the              Medium    Assertion and release of each reset are       Bench runs ``core_reset`` and
         asynchronous reset edge changes inside the              synchronized. The ready outputs fall at a     ``both_resets``
         upstream block's setup window.                          clock edge, and the logic enters reset one
                                                                 cycle later.
   R15   An APB write to the parameter memory during   Medium    PARAM and CTRL writes are refused with        Bench run ``apb``
         a frame mixes old and new matrix words in               pslverr in the tile phase, and PARAM_LOCK
         the keys being encoded.                                 shows the period.
   R16   A core reset of 7 cycles (8.75 ns) can fall   Medium    The minimum core reset is 32 clk cycles and   Bench runs ``core_reset`` and
         between two pclk edges, so the APB side                 40 ns, four pclk periods. A pending access    ``both_resets``
         never sees it and the handshake hangs.                  then ends with pslverr.
   ====  ============================================  ========  ============================================  ==========================================
