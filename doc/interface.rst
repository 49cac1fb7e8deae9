.. ----------------------------------------------------------------------------
.. interface.rst  Arnprior-XAE ports, streams and registers
.. ----------------------------------------------------------------------------

=====================================
Arnprior-XAE interface specification
=====================================

1. Ports
========

The top level ``xae_top`` has the following ports. Inputs are sampled and
outputs change on the rising edge of the clock named.

.. table:: Top-level ports

   ========================  =====  ====  =====  ================================
   Port                      Dir    Bits  Clock  Function
   ========================  =====  ====  =====  ================================
   clk                       in     1            Core clock
   rst_n                     in     1     clk    Core reset, active low
   pclk                      in     1            APB clock
   presetn                   in     1     pclk   APB reset, active low
   apb_paddr                 in     12    pclk   Byte address
   apb_psel                  in     1     pclk   Select
   apb_penable               in     1     pclk   Access phase
   apb_pwrite                in     1     pclk   Write
   apb_pwdata                in     32    pclk   Write data
   apb_prdata                out    32    pclk   Read data
   apb_pready                out    1     pclk   Access ends
   apb_pslverr               out    1     pclk   Access refused
   test_mode                 in     1            Scan test mode
   scan_en                   in     1            Scan shift enable
   scan_in                   in     21           Scan chain inputs
   scan_out                  out    21           Scan chain outputs
   s_axis_tok_tdata          in     256   clk    Key or value
   s_axis_tok_tuser          in     32    clk    Camera, pixel, last tile
   s_axis_tok_tlast          in     1     clk    Last beat of a tile
   s_axis_tok_tvalid         in     1     clk    Token valid
   s_axis_tok_tready         out    1     clk    Token ready
   s_axis_qry_tdata          in     256   clk    Query
   s_axis_qry_tlast          in     1     clk    Last query of a set
   s_axis_qry_tvalid         in     1     clk    Query valid
   s_axis_qry_tready         out    1     clk    Query ready
   m_axis_out_tdata          out    512   clk    Result row, 32 BF16
   m_axis_out_tuser          out    9     clk    Query index of the row
   m_axis_out_tlast          out    1     clk    Last row of a frame
   m_axis_out_tvalid         out    1     clk    Row valid
   m_axis_out_tready         in     1     clk    Row ready
   ========================  =====  ====  =====  ================================

The three streams follow AXI4-Stream. A beat transfers in a cycle in which
``tvalid`` and ``tready`` are both high. Once ``m_axis_out_tvalid`` is high,
it and the row stay unchanged until the transfer. The block does not require
this of its input streams, but a beat that is withdrawn before its transfer
is simply not taken. Vectors are little-endian: element ``j`` of a stream
word occupies bits ``8j+7`` to ``8j`` for INT8 data and ``16j+15`` to ``16j``
for BF16 data.

2. Streams
==========

2.1 Query stream
----------------

A query set is 512 beats, query 0 first. Each beat is a vector of 32 INT8
elements. ``s_axis_qry_tlast`` marks beat 511. The block counts beats, and a
set always ends at its 512th beat. A beat 511 without ``tlast``, or a beat
with ``tlast`` at another position, sets the sticky flag ``QRY_FRAMING`` in
``STATUS`` and is otherwise taken as a normal beat.

``s_axis_qry_tready`` is high only in the query-load phase: after reset, or
after the previous frame's last row has left the output port, until the
512th query of the set has been accepted. The block accepts at most one query
every two cycles.

2.2 Token stream
----------------

A tile is 64 beats: the keys of tokens 0 to 31, then their values in the
same order. ``s_axis_tok_tlast`` marks beat 63 of each tile. The block counts
beats, and a tile always ends at its 64th beat. A misplaced or missing
``tlast`` sets the sticky flag ``TOK_FRAMING`` and has no other effect.

The TUSER fields of a key beat are read as follows. Value beats' TUSER is
ignored, and so is bit 25 of every beat but the tile's first.

.. table:: Token TUSER fields

   ======  ==========  ===============================================
   Bits    Field       Meaning
   ======  ==========  ===============================================
   10:0    u           Pixel column, unsigned
   21:11   v           Pixel row, unsigned
   24:22   camera      Camera number, selects the inverse projection
   25      last_tile   This tile is the last of the frame
   31:26   reserved    Ignored, write 0
   ======  ==========  ===============================================

``s_axis_tok_tready`` is high only in the tile phase, which begins once the
512th query of the frame has been broadcast and ends when beat 63 of the
tile marked ``last_tile`` has been accepted. Within it, the block takes two
keys, encodes them, and then takes the next two. Values are taken at most
one every two cycles. A tile is started only when every partition has a
free tile buffer.

2.3 Output stream
-----------------

Each beat is one result row: 32 BF16 values in ``m_axis_out_tdata`` and the
query index in ``m_axis_out_tuser``. ``m_axis_out_tlast`` marks the 512th
row of a frame. A frame's rows appear once each. Rows of one partition (the
64 queries with equal index bits 8 to 6) appear in ascending index order.
The order between partitions is free.

3. Registers
============

The APB interface follows APB3 with ``pready`` and ``pslverr``. ``apb_pslverr``
is high only in the cycle in which ``apb_pready`` ends a refused access. Addresses
are byte addresses, aligned to 4. All registers are 32 bits. The ``pclk``
registers answer with no wait state. Registers and memory in the ``clk``
domain answer after the synchronizing handshake, with 4 wait states at the
rated clocks. Such an access, a ``STATUS`` read included, acts in one ``clk``
cycle of its access phase, and which cycle is free.

The release of ``presetn`` passes a two-stage synchronizer, so the APB
logic stays in reset at the first two ``pclk`` edges at which ``presetn`` is
sampled high, and acts from the third. Its assertion passes the same
synchronizer, so the APB logic still acts at the first two edges at which
``presetn`` is sampled low. An access whose setup phase is sampled at the
first or second edge with ``presetn`` high starts at the third, and its
access phase takes the wait states of the following table. Answers in
``pclk`` are those of ``ID``, ``APB_STATUS``, unmapped addresses and
accesses refused while the core is in reset. The other accesses pass the
``clk`` handshake.

.. table:: First access after presetn

   ===============================  ==================  ==========================
   Setup phase sampled at the edge  Answer in pclk      Answer through clk
   ===============================  ==================  ==========================
   First with presetn high          2 wait states       2 wait states more than
                                                        an undisturbed access
   Second with presetn high         1 wait state        1 wait state more
   Third or later                   No wait state       As an undisturbed access
   ===============================  ==================  ==========================

.. table:: Register map

   ===========  ============  ======  =====  =================================
   Address      Name          Access  Clock  Reset value
   ===========  ============  ======  =====  =================================
   0x000        ID            RO      pclk   0x5841_4501
   0x004        APB_STATUS    RO      pclk   0x0000_0001 while rst_n is low
   0x010        CTRL          RW      clk    0x0000_0707
   0x014        STATUS        RO/W1C  clk    0x0000_0000
   0x018        FRAME_COUNT   RO      clk    0x0000_0000
   0x800-0xFFF  PARAM         RW      clk    Not reset
   ===========  ============  ======  =====  =================================

The fields are as follows.

.. table:: Register fields

   ============  =====  ===========  ==============================================
   Register      Bits   Field        Meaning
   ============  =====  ===========  ==============================================
   APB_STATUS    0      CORE_RESET   The core is in reset, as seen in pclk. Reads 1
                                     from 3 clk and 3 pclk cycles after rst_n
                                     falls, and 0 from 7 clk and 3 pclk cycles
                                     after it rises. Between an edge of rst_n and
                                     its bound either value can be read
   CTRL          3:0    S1           Shift after the MLP's first layer
   CTRL          11:8   S2           Shift after the MLP's second layer
   STATUS        1:0    PHASE        0 query load, 1 tiles, 2 output drain (1 from
                                     the cycle after the 512th query is accepted)
   STATUS        4      PARAM_LOCK   Parameter memory and CTRL are locked
   STATUS        8      TOK_FRAMING  Token TLAST misplaced, write 1 to clear
   STATUS        9      QRY_FRAMING  Query TLAST misplaced, write 1 to clear
   FRAME_COUNT   15:0   FRAMES       Frames whose last row has left, wraps
   ============  =====  ===========  ==============================================

Unlisted bits read as 0 and ignore writes. A write to a read-only register is
ignored and ends without error. An access to an address outside the map ends
with ``pslverr`` and reads 0.

3.1 Parameter memory
--------------------

The 256 words of 64 bits appear at ``0x800 + 8w`` (bits 31 to 0) and
``0x804 + 8w`` (bits 63 to 32). A write to the low half is held in a staging
register. A write to the high half writes the whole word, the staged low half
with the new high half. A read of either half reads the word from memory.
The staging register is kept through both resets.

.. table:: Parameter memory layout

   =========  ===================================================================
   Words      Contents
   =========  ===================================================================
   0-63       W1. Hidden unit j in words 2j (inputs 0-7) and 2j+1 (inputs 8-11 in bytes 0-3)
   64-191     W2. Output unit j in words 64+4j to 67+4j, inputs 8n to 8n+7 in word 64+4j+n
   192-199    B1. Word 192+n holds B1[4n] to B1[4n+3], 16 bits each
   200-207    B2. Word 200+n holds B2[4n] to B2[4n+3], 16 bits each
   208-223    Not used
   224-255    Camera c in words 224+4c (row x), 225+4c (y), 226+4c (z); 227+4c not used
   =========  ===================================================================

Weight ``n`` of a word is byte ``n``, and bias ``4n+m`` of a bias word is
in bits ``16m+15`` to ``16m``. Bytes 4 to 7 of the odd W1 words are ignored. A camera row holds ``a[i][0]`` in bits
15 to 0, ``a[i][1]`` in 31 to 16, ``a[i][2]`` in 47 to 32 and ``t[i]`` in 63
to 48.

4. Conflicts
============

Wherever two requests can meet on one address or resource, the outcome is
as follows.

.. table:: Outcomes of conflicting requests

   ===================================================  =====================================================
   Requests                                             Outcome
   ===================================================  =====================================================
   APB access to PARAM or a CTRL write                  Refused with pslverr and no effect if it acts while
                                                        PARAM_LOCK is 1. PARAM_LOCK is 1 from the cycle
                                                        after the frame's first token is accepted to the
                                                        cycle in which its last tile's beat 63 is accepted.
                                                        Reads of CTRL are served
   APB access to PARAM outside the tile phase           Served. The encoder reads the memory only in the
                                                        tile phase
   Query beat offered during the tile or drain phase    Not accepted: s_axis_qry_tready is low
   Token beat offered during query load or drain        Not accepted: s_axis_tok_tready is low
   Query and token beats offered together               Only the stream of the current phase is taken
   APB access to a clk register or PARAM while the      Ends at once with pslverr and no effect
   core is in reset (CORE_RESET is 1)
   APB access pending in clk when rst_n is asserted     Ends with pslverr, or with its own answer if the clk
                                                        domain had given it before the reset acted. Whether
                                                        a write took effect is not defined
   APB access pending when presetn is asserted          Abandoned, though pready can still rise at the first
                                                        two pclk edges at which presetn is sampled low.
                                                        Whether a write took effect is not defined
   Write of STATUS flags while the flag is set again    The new event wins: the flag stays set
   in the same cycle
   ===================================================  =====================================================

5. Resets
=========

Each reset must be held low for its minimum length, with both clocks
running: ``rst_n`` for 32 ``clk`` cycles and at least 40 ns, ``presetn`` for
4 ``pclk`` cycles. The first access may be made in the first cycle after the
reset ends. After ``presetn`` it takes the wait states given in section 3.
After ``rst_n``, accesses to ``clk`` registers and ``PARAM`` are refused at
once until ``CORE_RESET`` reads 0.
A port whose logic is in reset accepts nothing.

.. table:: Effect of one reset alone

   ========  ==================================================  =============================================
   Reset     Cleared                                             Kept
   ========  ==================================================  =============================================
   rst_n     Frame phase (back to query load), tiles, scores,    Parameter memory contents, pclk registers.
             rows in flight, CTRL, STATUS, FRAME_COUNT.          APB accesses to ID and APB_STATUS are served
             The stream ready outputs are low from the third     throughout
             clk edge after rst_n falls, and m_axis_out_tvalid
             from the fourth, until the core has left reset
   presetn   APB state, pending access                           Everything in the clk domain, streams continue
   ========  ==================================================  =============================================

The stream ready outputs fall at a clock edge, before the logic behind them
enters reset. ``s_axis_qry_tready`` rises at the seventh ``clk`` edge at
which ``rst_n`` is sampled high. Data accepted before a core reset is
discarded. After ``rst_n`` the query memories hold stale queries, and a new
query set must be loaded, as the phase rules of section 2 require.
