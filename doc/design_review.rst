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
   R12   A hop from one partition's edge register to   Medium    A hop runs from one partition's east-edge     Flat hold timing at FF, run
         the next one's has almost no hold margin                register to the next one's east-edge          ``clean-6cee086``: worst crossing hold
         against 100 ps of skew.                                 register, across a channel and a partition.   +19.2 ps (row hop into the top)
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
   R16   A core reset of 7 cycles (8.75 ns) can fall   Medium    The minimum core reset is 32 clk cycles and   Bench runs ``core_reset`` (``rst_n`` in
         between two pclk edges, so the APB side                 40 ns, four pclk periods. A pending access    each of clk cycles 0 to 40 of a PARAM
         never sees it and the handshake hangs.                  then ends with pslverr, or with its own       read and of a CTRL read) and
                                                                 answer if the clk side had given it. The clk  ``both_resets``
                                                                 side acts on no request in either reset and
                                                                 holds its answer from the acknowledge until
                                                                 the next request.
   ====  ============================================  ========  ============================================  ==========================================

2. Eight-lane change
====================

The partition was changed from 16 to 8 lanes, and the encoder from batches
of four keys to batches of two, after the first synthesis counted 52,526
cells a partition against 27,000 planned. The changed specification was read
against the requirements by one reader who had no part in it, working the
tile schedule, the memory slots, the loops, the drain, the credit, the
encoder budget and the sizing cycle by cycle. E1 and E2 were found when the
change was planned, and F1 to F7 by that reading. Every F finding was a
statement that could be read two ways, and in each case the RTL was found to
do what the corrected text now says.

.. table:: Findings of the eight-lane change

   ====  ============================================  ========  ============================================  ==========================================
   ID    Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  ==========================================
   E1    Eight lanes still leave the partition about   High      The overrun is recorded. Section 9 gives      Cell counts of the eight-lane synthesis
         38,000 cells, because the state registers,              the measured eight-lane counts beside the     and placement in the specification,
         skid buffers, loader, softmax and                       planned sizes, and the README's targets       section 9, and the run table
         normalizer do not scale with lanes.                     table shows both. Nothing is padded or cut.
   E2    An outline derived from the sixteen-lane      Medium    The partition outline is derived from the     Utilization, channel and outline checks on
         netlist leaves the eight-lane partition                 eight-lane synthesis with the growth of the   the final layout. Run ``clean-a594483``:
         near 39% utilization.                                   last routed run (1.18), and the top from it   57.3% (over the band, section 8.1),
                                                                 at 2.40:1.                                    outline 2.40:1, channels 10.2 to 10.4 um
   F1    "The first tile reads no state" can be read   Medium    Section 4.1 states that the first tile's      Bench runs ``workload``, ``stalls``,
         as no prefetch at all during the first                  queries start from the initial state and      ``tokrate``, ``basic`` (several tiles) and
         tile, so query 0 would start the second                 that query 63 prefetches query 0 in cycle     ``onetile``
         tile from a stale register.                             8,128 of every tile but the last.
   F2    The store of query 63 in the last tile was    Medium    Query q is stored in cycle 128q + 137 of      Every bench run that ends a frame
         tied to the next query's first update,                  every tile, the last one included.
         which does not exist.
   F3    A drain started right after the last pair     Medium    Section 4.1 gives the drain cycles: the       Bench runs ``workload`` and ``stalls``
         would meet the last pair on the lane                    store of query 63 in cycle 8,201, the first
         multipliers and the last store on the                   drain read in 8,202 and the lane hand-over
         state memories.                                         in 8,204.
   F4    The credit check, read as counting from the   Low       Section 4.2 states that credit is sampled     Bench runs ``workload``, ``tokrate`` and
         first accepted token, could see a buffer                from the cycle after the previous tile's      ``stalls``
         free that the encoder's first key will                  last beat, by which time that tile's first
         claim 233 cycles later.                                 key has claimed its buffer.
   F5    The block is about 1.5 times the planned      Medium    Section 9 states the block total and the      Cell counts in section 9 and the run table
         232,000 placed cells and no total is                    overrun, as E1.
         stated.
   F6    Section 9 still described the top with the    Low       The sentences now give the two-key top's      Cell counts in section 9
         four-key encoder.                                       count and share.
   F7    The encoder's batch table cannot be derived   Low       One rule, 217 + 10n cycles a batch of n       Bench run ``workload`` (two keys: 237
         from its per-step table.                                keys, with the measured and counted rows      cycles a batch, 3,856 a tile)
                                                                 marked.
   ====  ============================================  ========  ============================================  ==========================================
