.. ----------------------------------------------------------------------------
.. integration.rst  Arnprior-XAE integration notes
.. ----------------------------------------------------------------------------

===============================
Arnprior-XAE integration notes
===============================

Arnprior-XAE is delivered as one hardened macro, ``xae_top``, that contains
eight copies of the hardened partition ``xae_slice``. The SoC places it as a
black box, joins its power at the bumps, and routes its own nets over it on
the reserved M6 and M7 tracks. Its function, ports and registers are given
in the Arnprior-XAE specification and the Arnprior-XAE interface
specification.

Every figure below is read from the final databases, the sign-off reports
or the run record of run ``clean-1aacbcd``, unless another run is named
with it. Each table names its run in the sentence that introduces it.

1. Outline and placement
========================

The macro is placed R0, with its long axis west to east. Inside it the
partitions stand in two rows of four, the north row R0 and the south row
MX, with the encoder strip to the west and the row merge strip to the east
(Arnprior-XAE specification, section 8.2). The outline of run
``clean-d2ad4ae`` is as follows.

.. table:: Outline, run clean-d2ad4ae

   =========================  =====================
   Item                       Value
   =========================  =====================
   Outline                    717.120 x 302.080 um
   Die area                   216,628 um2
   Aspect                     2.37:1
   Partition outline          151.200 x 142.752 um
   Channels                   10.21 to 10.37 um
   Routing layers             M2 to M7
   Supply layers              M8, M9 (pins on M9)
   =========================  =====================

2. Pins
=======

Signal pins are on the west, east and north edges. West and east pins are
on M6, 0.192 um deep and 0.032 um wide, each centred on an M6 track of the
block. North pins are on M5, 0.192 um deep and 0.024 um wide. No pin lies
on a reserved track. The next table gives the pins of run ``clean-d2ad4ae``
by edge, with the span of their centres along the edge (y on the west and
east edges, x on the north edge).

.. table:: Pins by edge, run clean-d2ad4ae

   ======  =====  ===================================  ====  ==================
   Edge    Layer  Ports                                Pins  Span, um
   ======  =====  ===================================  ====  ==================
   West    M6     ``s_axis_qry_tvalid/tlast/tready``   3     2.192 to 3.344
   West    M6     ``s_axis_qry_tdata``                 256   3.920 to 148.752
   West    M6     ``s_axis_tok_tvalid/tready/tlast``   3     153.232 to 154.192
   West    M6     ``s_axis_tok_tuser``                 32    154.768 to 170.448
   West    M6     ``s_axis_tok_tdata``                 256   170.960 to 299.792
   East    M6     ``m_axis_out_tvalid/tready/tlast``   3     2.192 to 3.344
   East    M6     ``m_axis_out_tuser``                 9     3.920 to 8.464
   East    M6     ``m_axis_out_tdata``                 512   9.040 to 299.792
   North   M5     ``presetn``, ``pclk``                2     2.172, 2.556
   North   M5     ``apb_*``                            81    2.892 to 31.644
   North   M5     ``rst_n``, ``test_mode``,            3     32.028 to 32.748
                  ``scan_en``
   North   M5     ``scan_in``                          21    33.084 to 40.284
   North   M5     ``scan_out``                         21    40.668 to 714.252
   North   M5     ``clk``                              1     358.236
   ======  =====  ===================================  ====  ==================

The exact position of every pin is in the hand-off abstract (section 9).

3. Reserved tracks
==================

One track in five on M6 and M7 is left empty over the whole macro, the
partitions included, for the SoC's own nets. The reserved tracks are the
positions missing from the block's track grid. They are counted from the
die origin, so a track is reserved when its centre lies at the offset plus
a whole number of periods.

.. table:: Reserved tracks, run clean-1aacbcd

   =====  ==========  =======  ======  ===========  ======  =============
   Layer  Direction   Pitch    Period  Offset       Width   Tracks
   =====  ==========  =======  ======  ===========  ======  =============
   M6     horizontal  0.064    0.320   y = 0.016    0.032   944
   M7     vertical    0.064    0.320   x = 0.016    0.032   2,214
   =====  ==========  =======  ======  ===========  ======  =============

Dimensions are in um. The SoC may route a minimum-width wire (0.032 um)
centred on each reserved track, end to end. The block keeps the layer's
spacing from such a wire: in run ``clean-1aacbcd`` no signal wire lies on
a reserved track at either level, and the DRC of the kit's V5, M6, V6, M7
and V7 rules passed with a dummy wire on every reserved track (447 in the
partition, 3,158 in the top).

The hand-off abstract shows the same pattern to the SoC's router. On M6 and
M7 its obstructions are strips that cover the four block tracks of each
period to the edges of their wires, and leave 0.096 um open around each
reserved track. They carry a rule width of 0.032 um (``DESIGNRULEWIDTH``),
so the router keeps the minimum spacing of 0.032 um to them in place of the
wide-metal spacing. ``flow/signoff/check_abstract.py`` checks in the
hand-off target that every reserved track keeps that spacing from every
obstruction and pin, and that every other track is obstructed over the
whole block. On the abstracts of run ``clean-1aacbcd`` it reads:

.. code-block:: text

   M6  reserved 0.016 + 0.320 k um; 944 obstructions, rule width 0.032 um, 0.032 um spacing
       reserved tracks 944, open 944; other tracks 3776, obstructed 3776
   M7  reserved 0.016 + 0.320 k um; 2214 obstructions, rule width 0.032 um, 0.032 um spacing
       reserved tracks 2214, open 2214; other tracks 8856, obstructed 8856

A router trial, ``make handoff-route``, places each abstract alone in a die
that reaches 3.2 um beyond it on the two edges that two nets join, and
routes the nets with OpenROAD on M2 up to the reserved layer, so that every
way across runs over the macro. The next table gives the trial on the
abstracts of run ``clean-1aacbcd``, with the flow's abstract as the
obstructed case.

.. table:: Router trial, run clean-1aacbcd

   =========  =====  ==============================  ==============================
   Macro      Layer  Hand-off abstract               Flow's abstract
   =========  =====  ==============================  ==============================
   xae_slice  M6     both nets across, 0 violations  56 violations
   xae_top    M6     both nets across, 0 violations  2 shorts across the macro
   xae_top    M7     both nets across, 0 violations  2 shorts across the macro
   =========  =====  ==============================  ==============================

OpenROAD's global router counts no capacity on the reserved layer over the
macro. It left an overflow of 774 on the partition's M6 for the two nets,
the same on both abstracts. Its detailed router follows the overflowing
guides and finds the open tracks. An SoC flow whose global router derates
capacity in the same way will see the block as full on M6 and M7.

4. Clocks
=========

``clk`` and ``pclk`` are asynchronous to each other. ``clk`` drives one
tree that reaches every register of both levels, the partitions' included,
and ``pclk`` one tree over the top's APB logic, so the SoC sees one sink at
each pin. The registers of each clock in run ``clean-1aacbcd`` are as
follows.

.. table:: Clock pins, run clean-1aacbcd

   =====  ========  ========  ============================================
   Clock  func      shift     Registers
   =====  ========  ========  ============================================
   clk    1.25 ns   10 ns     44,034: 39,488 flip-flops in the partitions,
                              4,489 in the top and 57 memories
   pclk   10 ns     10 ns     86, all in the top
   =====  ========  ========  ============================================

The insertion delay is given as the mean register clock arrival, which the
port budgets of section 5 are measured from, and as the spread of arrivals
through the hierarchy. The mean arrivals below are sign-off's, and the
register ranges are the flat timing's, both on sign-off's extraction of
run ``clean-1aacbcd`` with the constraints' 5% derates. The hand-off views'
latency files, timed on the flow's constraints, give a mean register
insertion of 680.5 ps at SS, 515.5 ps at TT and 420.0 ps at FF for the
top, and 345.2, 265.8 and 220.0 ps for the partition alone. The next two
tables give the mean arrivals and the latency of each group of registers.

.. table:: Mean register clock arrival, run clean-1aacbcd

   =====  ========  ========  ========
   Clock  SS, ps    TT, ps    FF, ps
   =====  ========  ========  ========
   clk    703.0     531.3     432.1
   pclk   100.0     73.3      58.4
   =====  ========  ========  ========

.. table:: Register clock latency of clk through the hierarchy, run resume-9644a44

   ============================  ======  ==============  ==============  ==============  ==============
   Group                         Pins    SS early, ps    SS late, ps     FF early, ps    FF late, ps
   ============================  ======  ==============  ==============  ==============  ==============
   Top flip-flops                4,489   552.9 to 599.1  626.7 to 681.5  340.6 to 378.8  385.0 to 429.7
   Partitions, west column       9,872   560.4 to 623.2  645.0 to 717.6  347.0 to 411.8  396.5 to 470.1
   Partitions, east column       9,872   557.5 to 620.2  641.8 to 714.4  344.7 to 409.5  393.9 to 467.5
   Memories                      57      547.8 to 593.1  619.9 to 671.9  330.7 to 364.4  373.5 to 413.1
   All registers                 44,034  547.8 to 625.2  619.9 to 719.8  330.7 to 413.5  373.5 to 471.9
   ============================  ======  ==============  ==============  ==============  ==============

The partition rows count flip-flops only. The west column is ``u_slice0``
and ``u_slice4``, the east column ``u_slice3`` and ``u_slice7``. Each
partition's flip-flops spread over 72.3 ps at SS (73.3 ps at FF), and the
columns are clocked within 6 ps of each other. The spread over all
registers is 99.9 ps at SS and 98.4 ps at FF, against the 100 ps of the
specification, section 6.1, with the budget of its section 6.2. In run
``clean-1aacbcd`` it was 196.2 ps at SS, with the east columns 25 ps late
and the partition memories clocked early.
``pclk`` reaches its 86 registers between 91.6 and 108.6 ps
at SS, a spread of 2.3 ps.

5. Port budgets
===============

Every port budget is an external delay measured from the mean register
clock arrival of its clock (section 4), so it holds for an SoC whose clock
at the macro's neighbours arrives with that mean. Minimum delays are 0 on
every port. Outputs drive 5 fF in the constraints. The budgets are those
of the committed constraints that run ``clean-1aacbcd`` was signed off
with, and the internal share is the period less the budget and the 38 ps
setup uncertainty. The budgets by mode are as follows.

.. table:: External delays by mode, run clean-1aacbcd

   ======================================  =====  ===========  ==========  ==============
   Ports                                   Clock  func, ps     shift, ps   Inside, ps
   ======================================  =====  ===========  ==========  ==============
   ``s_axis_tok_*`` in, ``tready`` out     clk    500          500         712
   ``s_axis_qry_*`` in, ``tready`` out     clk    440          440         772
   ``m_axis_out_*`` out, ``tready`` in     clk    560          560         652
   ``apb_*``                               pclk   4,500        4,500       5,462
   ``scan_in[19:0]``, ``scan_out[19:0]``   clk    500          4,000       712
   ``scan_in[20]``, ``scan_out[20]``       pclk   500          4,000       9,462
   ``scan_en``                             clk    held at 0    4,000
   ``test_mode``                                  held at 0    held at 1
   ======================================  =====  ===========  ==========  ==============

In shift mode both clock ports carry the 10 ns shift clock, and the stream
and APB ports keep their functional budgets. ``rst_n`` and ``presetn`` have
no budget (section 6).

6. Resets
=========

The block has one reset for each clock, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``, both active low. They may change at any time,
with both clocks running. Each is synchronized in assertion and release
by a two-stage synchronizer (``xae_sync``) in the top's reset controller.
The constraints bound the wire from each reset pin to its first stages to
1,250 ps and check no hold there. The synchronizers are the following.

.. table:: Reset synchronizers

   ========  ===================================  =====  ==========================================
   Reset     Synchronizer                         Clock  Drives
   ========  ===================================  =====  ==========================================
   rst_n     ``u_reset_ctrl/u_sync_core``         clk    Core reset, then a pipeline of four
                                                         registers to the partitions' ``rst_n``
   presetn   ``u_reset_ctrl/u_sync_apb``          pclk   APB logic
   presetn   ``u_reset_ctrl/u_sync_apb_core``     clk    APB reset seen by the core
   ========  ===================================  =====  ==========================================

The reset pipeline sits in the middle of the central channel (y = 151.20
um in run ``clean-1aacbcd``), and each partition registers its reset once
more. Minimum reset lengths are 32 ``clk`` cycles and 40 ns for ``rst_n``
and 4 ``pclk`` cycles for ``presetn`` (Arnprior-XAE specification, section
6.3). What each reset does alone is given in the Arnprior-XAE interface
specification, section 5.

7. Scan
=======

The block has 21 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.
``test_mode`` must be 1 through scan test, which opens every clock gate,
and ``scan_en`` selects shift. Both clock ports carry the tester's shift
clock at up to 100 MHz. The chain lengths below are those that the scan
shift simulation of run ``clean-1aacbcd`` shifted through the final
netlists.

.. table:: Scan chains, run clean-1aacbcd

   ======  ===========  =====  ===========  ==============================================
   Chains  Ports        Clock  Flip-flops   Contents
   ======  ===========  =====  ===========  ==============================================
   0-15    ``[15:0]``   clk    2,468 each   Four partitions of a row, west to east, 617
                                            flip-flops in each
   16-18   ``[18:16]``  clk    1,122 each   Top logic
   19      ``[19]``     clk    1,123        Top logic
   20      ``[20]``     pclk   86           APB logic
   ======  ===========  =====  ===========  ==============================================

No chain mixes clock domains or ends on the first stage of a
synchronizer. ASAP7's scan flip-flop has only an inverted output, so a
chain inverts its data when it holds an odd number of flip-flops. The
pattern generator must take the polarity of each chain from the netlist.

8. Power
========

The supplies are ``VDD`` and ``VSS`` at 0.7 V nominal. The macro's supply
pins are its M9 straps, which run from y = 1.07 to 300.8 um. The grid
below them, read from the top's final database of run ``clean-1aacbcd``,
is as follows.

.. table:: Top supply grid, run clean-1aacbcd

   =====  ==========  =========  ============  ===============================
   Layer  Direction   Width, um  Pitch, um     Straps
   =====  ==========  =========  ============  ===============================
   M9     vertical    1.6        12.8 a net    55 VDD, 56 VSS (pins); first
                                               VSS at x = 3.08, VDD 2.56 east
                                               of each VSS
   M8     horizontal  1.6        5.12 a net    58 VDD, 59 VSS; first VSS at
                                               y = 3.08, VDD 2.56 above
   M7     vertical    0.032      1.28 a net    552 of each net
   M6     horizontal  0.032      2.56 a net    117 rows of short straps
   =====  ==========  =========  ============  ===============================

The grid is designed for bumps on a 50 um grid for each rail, VSS offset by
half a pitch in both directions, each bump with a 16 um pad (Arnprior-XAE
specification, section 10). Static IR drop is split between the levels,
2% for the top's grid and 1% for the partition's. Sign-off measured the
following.

.. table:: Power and static IR drop, run clean-1aacbcd

   ======================  ==========  ================  ================
   Figure                  Limit       VDD               VSS
   ======================  ==========  ================  ================
   IR drop, top            2%          1.45% (10.1 mV)   1.83% (12.8 mV)
   IR drop, partition      1%          0.86% (5.99 mV)   0.85% (5.97 mV)
   Power, block                        351.96 mW
   Power, one partition                42.94 mW
   ======================  ==========  ================  ================

Power is sign-off's, for the workload at TT, 800 MHz. Sign-off fed the
drop with ideal supplies over every M9 pin shape of the top and every M6
pin shape of the partition, not at the bumps. Fed at the bump feed points
of the specification, a copy of run ``clean-1175498``'s top with the
present grid read 2.56% (run ``top-reads``), so the SoC's bump plan should
be checked against the 2% share.

9. Hand-off views
=================

``make handoff`` writes the views of both levels into
``build/handoff/xae_slice/`` and ``build/handoff/xae_top/``, with a
``MANIFEST`` beside them. They come from the final database of each level
and from sign-off's extraction of that database, so ``make signoff``, or
``signoff run`` with ``--only parasitics`` for each level, must have run on
it. The target fails when an input or a view is missing or empty, when a
Liberty view does not load in OpenSTA, an abstract in OpenROAD or a GDS in
KLayout, or when the abstract check fails. Each level's folder contains
the following files, named here for the partition.

.. table:: Hand-off views

   =================  ===================================  ==============  ==============================
   View               File                                 Corner or mode  Made by
   =================  ===================================  ==============  ==============================
   GDS                ``xae_slice.gds``                                    ORFS finishing, ``6_final.gds``
   LEF abstract       ``xae_slice.lef``                                    ``handoff_abstract.py``
   Netlist            ``xae_slice.v``                                      ORFS finishing, ``6_final.v``
   Netlist, physical  ``xae_slice_physical.v``                             ``write_verilog``
   Liberty            ``xae_slice_<corner>.lib``           SS, FF, TT      ``write_timing_model``
   Clock insertion    ``xae_slice_<corner>.latency``       SS, FF, TT      ``write_views.tcl``
   SPEF               ``xae_slice_<corner>.spef``          SS, FF, TT      sign-off's extraction
   SDC                ``xae_slice_func.sdc``               func            committed constraints
   SDC                ``xae_slice_shift.sdc``              shift           committed constraints
   SDC                ``xae_slice_common.sdc``             func, shift     committed constraints
   Manufacturability  ``xae_slice_manufacturability.txt``                  ``manufacturability.py``
   =================  ===================================  ==============  ==============================

``<corner>`` is ``slow``, ``fast`` or ``typical``. ``MANIFEST`` names the
run (``HANDOFF_RUN``), the build folder the views were taken from, the
commit of the checkout that wrote each level's views, and the SHA-256 of
every file of both levels. The checksums are verified with:

.. code-block:: text

   cd build/handoff && grep -E '^[0-9a-f]{64}  ' MANIFEST | sha256sum -c

The netlist ``xae_slice.v`` holds the logic only, as timing and
simulation read it. ``xae_slice_physical.v`` adds the taps, fillers and
decaps and the ``VDD`` and ``VSS`` connections of every cell, as the GDS
holds them.

The Liberty views are written by ``flow/common/write_views.tcl`` in one
OpenROAD session a corner, with only that corner's libraries loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the level above. Each view is
timed through the built clock tree on the level's flow constraints, which
time the functional and the scan paths together at the functional clock
periods, and without ``set_driving_cell`` on the inputs, because
``write_timing_model`` counts the clock port's driving cell into every arc.
The top's views read the partition's hand-off view of the same corner. The
latency file holds the mean register clock insertion in seconds, from the
Liberty view's own session.

The abstract starts from the one that the slow session writes with
``write_abstract_lef -bloat_occupied_layers``, which is the abstract the
top's flow reads and obstructs every layer it uses over the whole outline.
``flow/common/handoff_abstract.py`` replaces its M6 obstruction (and its M7
obstruction at the top) with the strips of section 3, from the reserved
tracks of the database's own track grid. The flow's abstract is kept as
``build/handoff/run/<level>_bloated.lef``. The abstract check reads the
reserved tracks from the platform's track script instead, and runs first
on an open and a blocked case (``tests/abstract/run.sh``), which it must
pass and fail. ``make handoff-route`` runs the router trial of section 3
on the views in ``build/handoff/`` and takes 30 to 40 minutes at 2
threads.

The SPEF files are sign-off's extraction, taken from the sign-off run whose
report names the final database's own hash (``build/signoff/<level>``, else
``build/signoff/flat_parasitics/<level>``). They are the parasitics that
sign-off and the flat timing run time the design with. The kit has one set
of extraction rules, so the three corners hold the same extraction. It
matches the flow's ``6_final.spef`` apart from the hierarchy divider (``|``
in place of ``/``).

The mode files source the common file beside them and the sign-off tool's
``sdc.tcl``, which places each port budget at the layout's mean clock
arrival.

The memories (``fakeram7_64x256`` and ``fakeram7_64x28`` in the partition,
``fakeram_256x64`` in the top) have a typical Liberty view only. The slow and
fast views therefore time them from typical data, with the constraints'
memory derate (1.10 late, 0.90 early) in place of a corner. In the views this
concerns only the partition's setup and hold arcs of ``row_in_valid`` and
``row_out_ready``, whose paths reach the memories' inputs. No other port of
either level reaches a memory without a register between them (run
``clean-1175498``). Inside the partition, every memory path that sign-off
times at SS and FF rests on the same typical view.

10. Rebuilding the views
========================

From a clean checkout every view is rebuilt with two commands. The first
builds both levels to GDS and signs them off, which writes the extraction
that the views take. The second writes the views.

.. code-block:: text

   make signoff
   make handoff HANDOFF_RUN=<run name>

``make signoff`` fails while any sign-off check is open, after every level
has reached its final layout and every check has run. ``make handoff``
needs only the final databases and the extraction, so
``make slice-final top-final`` followed by ``signoff run
signoff/xae_slice.toml --only parasitics`` and the same for
``signoff/xae_top.toml`` is enough for the views alone. The views of a
build folder other than ``build/``, such as a release run, are made with
``make handoff HANDOFF_FROM=<folder> HANDOFF_RUN=<run name>``. Its final
databases and sign-off extraction are read as they stand, no stage of this
checkout runs, and the views are still written into ``build/handoff/``.

The views of run ``clean-1aacbcd`` were built this way from that run's
build folder (``HANDOFF_FROM``) at 2 threads, in about 4 minutes for each
level.

11. Layout notes
================

At the partition's seven south pins on M5 no M5 lies on a track beside a
pin within 1.125 um of it, in any of the eight copies of run
``clean-1aacbcd``, so the tip-to-tip spacing of 40 nm between M5 ends on
adjacent tracks cannot be broken there (run ``south-pins``). The clearance
comes from the routing of both levels and no rule of the flow keeps it.

The partitions' pins are written to the GDS on the pin datatype (50/251 on
M5, 60/251 on M6) only. In drawn metal the top's wire and the partition's
wire into each pin end 0.080 to 0.144 um apart on the pin's track, joined
only by the pin shape. Whether the SoC's tape-out flow takes the pin
datatype as metal must be settled before the GDS is merged (run
``south-pins``).
