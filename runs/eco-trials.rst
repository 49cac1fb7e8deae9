.. ----------------------------------------------------------------------------
.. eco-trials.rst  Trials of repair on the routed databases
.. ----------------------------------------------------------------------------

===============================================
Runs eco-trials: repair on the routed partition
===============================================

1. Runs
=======

Each trial started from the routed partition of run ``first-pass``
(``5_route.odb``), in a folder of its own, with the flow SDC read after the
tree, the slow and fast views, and the flow's own extraction (one RC
corner, read for both). The flow's own figures before any repair:

.. table:: Routed partition of run first-pass, flow's extraction

   ==============  ============  ==============
   Setup WNS, ps   TNS, ps       Hold WNS, ps
   ==============  ============  ==============
   -40.8           -1,296.9      -24.0
   ==============  ============  ==============

Sign-off read -49.6 ps of setup at SS and -17.7 ps of hold at FF on the
same database.

2. Full repair and rerouting
============================

Slew repair (10% margin), setup repair (10 ps) and hold repair (20 ps),
legalization with every unchanged cell locked, the wires of every changed
net destroyed, then global routing in incremental mode and detailed
routing.

- The repairs: 45 buffers on 58 slew nets, 227 cells resized (162 of them
  threshold-voltage swaps), 8 clones, 39 hold buffers and 8 scan-output
  buffers, setup met at +10.0 ps, hold at +3.9 ps (``RSZ-0064``: the 20 ps
  margin was not reached).
- 3,941 nets were to be routed again, more than the changed cells account
  for; the cause was not found.
- Global routing routed no net (``GRT-0014 Routed nets: 0``) in either
  call, since every net still had its detailed wires. Detailed routing then
  took every net afresh and stood at 1,046,463 violations at 30% of its
  first pass, after 10 minutes on 4 threads. The trial was stopped.

An earlier attempt of the same kind had not finished
its incremental global route after 20 minutes.

3. Threshold-voltage swaps alone
================================

Setup repair with the swap move alone (``-sequence vt_swap``, 15 ps margin).
The flavours of a cell share its footprint and pins, so no cell moves and
no wire changes. The script fails if any cell changed more than its
flavour.

- The first run also upsized 10 cells (``SDFHx1`` to ``SDFHx4`` on the
  broadcast output registers, one inverter), through the repair's critical
  swap and last-gasp steps. The script's check stopped it (``FLW-1010``).
- With those steps and every other move switched off: 328 swaps, setup
  from -40.8 to -7.7 ps, TNS from -1,296.9 to -7.7 ps, one endpoint left
  (``row_out_ready`` to ``u_state_mem1`` ``addr_in[3]``), in 10 minutes on
  4 threads. Hold unchanged at -24.5 ps.
- A swap marks its nets for the global router, which crashed
  (``GlobalRouter::addDirtyNet``, signal 11) until ``global_route`` had run
  once in the session; it routes nothing there.
- With the router set up, the database written after the repair had lost
  the wires of 924 nets, those of the swapped cells (70,895 routed nets
  before, 69,971 after). Sign-off's LVS found the 924 opens and its
  extraction the same nets without parasitics, on the finished trial.
  The stage now takes the list of swaps from the repair, makes them again
  on a fresh copy of the routed database, which no router watches, and
  fails unless every routed net keeps its wires (70,895 after the swaps).

This is the flow's ``eco`` stage between detailed routing and finishing.
Hold and slew are left to margins in the earlier stages.

4. Sign-off of the swapped partition
====================================

The database of section 3, finished by the flow's own targets (fill,
report, GDS) in a folder of its own, then ``signoff run`` on it:

.. table:: Sign-off of the routed partition before and after the swaps

   ==========================  =============  =============
   Figure                      first-pass     after swaps
   ==========================  =============  =============
   Setup at SS, ``func``       -49.6 ps       -16.5 ps
   Hold at SS                  -5.3 ps        -5.3 ps
   Hold at FF                  -17.7 ps       -16.3 ps
   LVS, parasitics, equiv      pass           pass
   ==========================  =============  =============

The last setup path is the one that the swaps could not reach, from
``row_out_ready`` to ``u_state_mem1`` ``addr_in[3]``.


5. Hold repair on the routed top, run h1
========================================

The top of run clean-d2ad4ae met the global route stage's hold margin
(15 ps) on the reset pipeline hop from ``u_reset_ctrl/reset_pipe[2]`` to
``reset_pipe[3]`` and came to -3.7 ps at FF once routed, in the flow's
extraction as in sign-off's. ``flow/common/hold_eco.tcl`` repairs such
endpoints on the routed database: one BUFx2 for each 12 ps short of an
8 ps margin at the endpoint's pin, while its setup slack covers 40 ps a
buffer, then the new cells alone placed, the wires of the changed nets
taken off, an incremental global route and a detailed route, fill again,
and a check that fails on any unrouted net, routing violation, or worse
setup, slew or hold.

Run h1 ran it at 4 threads on a copy of that run's routed top. It chose one
buffer for the one endpoint:

.. code-block:: text

   Hold ECO: u_reset_ctrl/reset_pipe[3]$_DFF_P_/D hold -3.7 ps, setup 961.7 ps, 1 buffers

.. table:: Attempts of run h1

   =======  ================================================  ====================================
   Attempt  Result                                            Change after it
   =======  ================================================  ====================================
   1        Detailed route refused ``-bottom_routing_layer``  Routing layers set by
            (``DRT-0509``)                                    ``set_routing_layers``
   2        Full global route first, as the threshold-        Incremental global route alone
            voltage ECO does: 877,377 violations at 30% of
            the detailed route's first pass
   3        268,674 violations at 10% of the first pass       Guides taken off every net but
                                                              the three changed ones
   4        Three guides, still 268,674 violations at 10%     Stopped
   =======  ================================================  ====================================

The stage's own detailed route of the same top found 992 violations at 10%
of its first pass, routing every net from nothing, and ended at 0. A
detailed route of the same routed top in a session that changed nothing
(the database read, the routing layers set, one pass) kept the stage's
363,500 guides and found 89 violations at a fifth of its pass. The markers
therefore come from the ECO session's own steps ahead of the detailed
route (extraction, fillers taken out, cells locked, the incremental global
route), not from reading the routed wires; which step was not found. The
stage stays off (``XAE_HOLD_ECO=0``) until it routes the changed nets
alone.

6. Extraction before the route, probes p1 to p6
===============================================

Each probe read the routed top of run clean-d2ad4ae (``5_route_routed.odb``),
made one change, and ran one pass of the detailed router at 4 threads,
stopped at 20 to 40% of its pass. The counts are the router's own at 10%
and 20% of the pass.

.. table:: Probes on the routed top of clean-d2ad4ae

   =====  ==================================================  ============  ============
   Probe  Change before the detailed route                    At 10%        At 20%
   =====  ==================================================  ============  ============
   p1     Fillers taken out                                   84            84
   p2     Incremental global route started and ended          89            89
   p3     Every cell locked, detailed placement, unlocked     89            89
   p4     The hold ECO of section 5 as it stood               268,674       (stopped)
   p5     Guides taken off every net but three                89            89
   p6     Parasitics extracted (``extract_parasitics``)       268,723       270,367
   =====  ==================================================  ============  ============

Extraction alone gives the hundreds of thousands of markers: it rewrites
the routed wires of the database that it runs on, and the flow's own final
report writes its database before it extracts. The routed ECO
(``flow/common/routed_eco.tcl``, which replaces ``hold_eco.tcl``)
therefore reads the SPEF that the threshold-voltage ECO extracted from the
same wires, and extracts only after it has written its database.

7. Setup uncertainty at the memory clock pins
=============================================

The partition's flow SDC sets a hold uncertainty of 28 ps on the memory
clock pins. An uncertainty on a pin replaces the clock's own there for
both checks, so the memory inputs had no setup uncertainty in the flow. On
the routed partition of clean-d2ad4ae the state memory's address path
read:

.. table:: Path from row_out_ready to u_state_mem0 addr_in[5], slow corner

   ====================================  ============  ===========  ========
   View                                  Uncertainty   Required     Slack
   ====================================  ============  ===========  ========
   Flow SDC, before the fix              none          1,520.7 ps   +35.6 ps
   Flow SDC with the setup value too     38 ps         1,482.7 ps   -2.4 ps
   Sign-off, func mode                   38 ps         1,482.7 ps   -2.4 ps
   ====================================  ============  ===========  ========

Data arrival was 1,485.1 ps in all three. The flow SDC now sets the setup
uncertainty on those pins as well, so the tree stage's memory taps, the
global route stage's repairs and the ECOs all see it. The ECOs also read
the constraints after the parasitics: the port budgets refer to the
register nearest the mean clock arrival, which the constraints find when
they are read, and sign-off reads them on its parasitics.

8. Routed ECO on the partition, runs e1 and e2
==============================================

Runs e1 and e2 ran ``flow/common/routed_eco.tcl`` at 4 threads on the
routed partition of clean-d2ad4ae (its ``5_route.odb``, after the
threshold-voltage ECO, and that ECO's SPEF), with margins of 15 ps for setup
and 8 ps for hold. Run e1 read the flow SDC of that run, e2 the flow SDC
with the memory pins' setup uncertainty (section 7).

.. table:: Routed ECO runs on the partition of clean-d2ad4ae

   ===  =============  ==============  ===========  ==========  =========================================
   Run  Setup, ps      Hold, ps        Resized      Buffers     Detailed route
   ===  =============  ==============  ===========  ==========  =========================================
   e1   +5.5 before    +5.0 before     4            9           613 markers after the first pass, 168
                                                                from the third on; stopped in the fifth
   e2   -1.8 to +6.1   +5.0 to +8.4    16           10          171 markers after eight passes, 7 on
                                                                changed nets; the stage failed
   ===  =============  ==============  ===========  ==========  =========================================

Of e2's 171 markers, 161 lie on the partition's own wires and cells (84 of
M1 spacing, 77 of M2 spacing, most with VSS), as many as a detailed route of
the unchanged database found in its first pass (probe p1), and sign-off's
DRC passes that database. The router cannot clear them, because their nets
keep their wires and have no guides. The 7 on changed nets were shorts on
M2 between the pins of new hold buffers and the wires of other nets
(``bcast_in_data[95]`` and ``net15455`` among them) that run over the
place where the buffers were put.

The stage was changed after e2: the nets whose guides on M1 to M3 cross a
changed cell lose their wires too and are routed again in their own guides
(216 such nets in the partition of run clean-a666eee), the detailed route
stops after eight passes, and only markers on nets or cells that the stage
changed fail it. In run clean-a666eee the stage then ran on the partition
in the flow: it resized one cell, added 2 hold buffers, routed 225 nets
again (216 of them crossing the changed cells), and ended with 183 markers,
none on a changed net. On its own extraction after the route, setup went
from -8.5 to +1.1 ps and hold from +3.8 to +8.3 ps. The worst path before
it, the row_in_ready output, is a placement fault that the ECO cannot mend
(commit 8a1558f). The sizing move alone did not reach the 15 ps margin in
either run. Run e4 let the repair buffer and clone as well, on the same
partition, and it stopped at once: buffering builds each net's tree from
the global routes, which the routed database read afresh does not hold
(``RSZ-0074 ... found route to 1 pins, expected 2``). The stage resizes
only, and the nets that it changes are now found by their pins as well.

9. Pins without access in the routed ECO's detailed route
=========================================================

In run clean-8a1558f the partition's routed ECO resized one cell, put 34
hold buffers at the endpoints under the 8 ps margin (the database read
+4.0 ps of setup and +1.2 ps of hold before it), routed 651 nets again (577
of them crossing the changed cells) and stopped 70% of the way through its
detailed route's first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_state_io/prefetch_output\[587\]$_DFF_P_/SE does not have access point

That flop stands clear of every changed cell. Its scan enable net
(``scan_enable_net_4019615``, made by the global route stage's hook) was
among the nets that cross changed cells, and was routed again in the
guides that the routed database kept. Run h4 on the top of run
clean-1aa452e stopped the same way on ``u_penc/bias_word[51]`` D in its
third pass. Two changes were tried on the same partition and dropped:

.. table:: Trials on the DRT-1231 stop, partition of clean-8a1558f

   =====  ==========================================================  ===================================
   Run    Change                                                      Result
   =====  ==========================================================  ===================================
   e6     Nets of every cell within 1 um of a changed cell routed     Same stop at the same pin
          again too (465 more nets)
   e7     Every net routed again gets a new global route (a pin       ODB-0370 on a hold buffer marked
          taken off and put back marks it for the incremental route)  dont_touch
   e8     As e7, with the first pin of a cell that is not dont_touch  Same stop at the same pin
   =====  ==========================================================  ===================================

Neither the net's guides nor its neighbours' wires within 1 um are the
cause, so the pin's access is lost to something else in the session; which
was not found. Counting crossing nets by their wires rather than their
gcell guides would route far fewer untouched nets again (577 here), and is
the next thing to try. Until the stage routes clean it stays off
(``XAE_ROUTED_ECO=0``), and the threshold-voltage ECO writes the routed
database as before.

10. The stopping net routed from the start, runs e9 and e10
===========================================================

The sign-off command's notes on closing give a recipe for DRT-1231 in an
ECO's detailed route: destroy the wires of the nets it stops on as well,
and route again. Run e9 (commit after 9d35a7b, 4 threads, on the Vt ECO's
database of clean-8a1558f's partition) tried that inside the session: on
the stop it destroyed ``scan_enable_net_4019615``'s wire, gave it a global
route and started the detailed route again. That second route ran its 8
passes, but the stopped route had already taken every wire out of the
database:

.. code-block:: text

   Routed ECO: 3204 markers, 1900 on nets or cells that the stage changed
   [ERROR FLW-1050] Routed ECO: 48514 nets without wires, 1900 routing violations,
   hold from 1.2 to -69.6 ps

The stage now stops on DRT-1231 after writing the pin's net to
``access_nets`` in its work folder, and the Makefile runs it again, up to
four times, from the routed database with the listed nets' wires destroyed
from the start. Run e10 is that second try on the same database (the file
holding the net of e9's stop), two earlier starts of it having been
stopped for lack of memory beside other runs:

.. code-block:: text

   Routed ECO: 35 cells changed, 577 more nets cross them
   Routed ECO: 1 more nets from earlier tries' DRT-1231
   Routed ECO: 652 nets changed, 661 nets to route
   Routed ECO: 320 markers, 0 on nets or cells that the stage changed
   worst slack max 13.7
   worst slack min 6.9

.. table:: Partition of clean-8a1558f, flow's extraction, before and after e10

   =====================  ==========  ==========
   Figure                 Before      After e10
   =====================  ==========  ==========
   Setup at SS            +4.0 ps     +13.7 ps
   Hold at FF             +1.2 ps     +6.9 ps
   Hold buffers added     -           34
   Markers, changed nets  -           0
   Markers, other nets    -           320
   =====================  ==========  ==========

The detailed route settled at 320 markers from its fourth pass on, all
Metal Spacing on M1 (214) and M2 (106), on untouched nets, most of them
the tree's balancing nets (``clkbal_net_*``) against VSS or VDD. e10's
database was not taken through sign-off, so whether its DRC flags them is
not known; the stage stays off by default (``XAE_ROUTED_ECO=0``) until a
full run has signed off its output.

11. Hold on the routed top, runs h5, r3, s0 and s1
==================================================

Run clean-b366d74's top missed hold by 3.6 ps at FF on one query input
(``s_axis_qry_tdata[210]`` into ``u_bcast_north/bcast_data[210]``), and the
flow's view of the routed database after the threshold-voltage ECO read
the same (-3.7 ps). The data path is three LVT cells, a port buffer, a
placement buffer and the ingress mux (``input2290``, ``place7488``,
``_1134_``, 68.5 ps in all), and its setup slack is 398.9 ps.

Run h5 took the routed ECO (commit a900a0d, 4 threads) over that database.
It chose 26 hold buffers for the endpoints under the 8 ps margin, all
broadcast head registers fed from the input ports, and was stopped in its
detailed route's first pass, which had taken 25 minutes to reach 70%, to
give the machine to run r3.

Run r3 resumed the build of clean-b366d74 at commit 4f2ab87, with the
routed ECO on at the top and the partition's stages held
(``make -o build/xae_slice/eco.done``, since only the routed ECO's script
had changed and it is off in the partition). The partition's sign-off ran
again with the pending list of that commit and gave SIGNOFF PASS, 28
checks passed, the record among them. The top's routed ECO, at 8 threads,
stopped three times in its detailed route's third pass, each time on a net
that it had not changed, and the Makefile's retries added each net in
turn:

.. code-block:: text

   try 1  [ERROR DRT-1231] Pin u_row_merge/m_axis_out_tdata\[442\]$_DFFE_PP_/SE does not have access point
   try 2  [ERROR DRT-1231] Pin u_penc/g_key\[1\].g_pair\[3\].u_pair/_201_/A does not have access point
   try 3  stopped in its second pass, to free the machine

Each try took about 40 minutes to reach its stop and 17 GB of memory. Both
pins have a preferred access point in the routed database, and the router
computed pin access again at the start of each try, so the stop is not a
missing access point in the database; its cause was not found. At a net a
try, the stage cannot be trusted to end within a run's time, so it stays
off.

Hold is repaired instead by swapping cells of the short paths to their RVT
flavour (``flow/common/hold_swap.tcl``). The flavours share footprint and
pins, so no cell moves and no wire changes, and the parasitics of the
threshold-voltage ECO's extraction stay valid. For each endpoint under the
margin, the cells of its worst hold path, nearest the endpoint first, take
RVT one at a time, and a swap stands only if the cell's output keeps the
15 ps setup margin and no pin goes over the slew limit. Run s1 applied it
to the same database (8 threads, 86 seconds):

.. code-block:: text

   Hold swaps: 26 endpoints short of the 8 ps hold margin
   Hold swaps: u_bcast_north/bcast_data[210]$_DFF_P_/D hold -3.7 to 7.5 ps
   Hold swaps: u_bcast_south/bcast_data[27]$_DFF_P_/D hold 2.5 to 5.1 ps
   worst slack max 47.0
   worst slack min 5.1
   Hold swaps: 34 cells to RVT, 41556 routed nets kept

.. table:: Top of clean-b366d74, flow's extraction, before and after s1

   ===================  ==========  ==========
   Figure               Before      After s1
   ===================  ==========  ==========
   Hold at FF           -3.7 ps     +5.1 ps
   Setup at SS          +47.0 ps    +47.0 ps
   Cells swapped        -           34
   Routed nets          41,556      41,556
   ===================  ==========  ==========

Three endpoints stay under the 8 ps margin (5.1, 7.4 and 7.5 ps), because
their paths have no more LVT cell that can take the delay; all are above
zero. The
same script on the partition of that run (trial s0) gave 25 swaps and took
its flow hold from -0.8 to +2.6 ps, most of it at memory data inputs, where
the flow's constraints add 20 ps of hold uncertainty; the partition was
signed off without the swaps and keeps them off.
