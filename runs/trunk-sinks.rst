.. ----------------------------------------------------------------------------
.. trunk-sinks.rst  Trunk pin windows kept apart below the trunk layers
.. ----------------------------------------------------------------------------

======================================================
Runs sinks-part to sinks-full: the trunk's pin windows
======================================================

1. Runs
=======

Every run uses the partition's current clock tree (the tree-stage database
of the current flow, 375 trunk nets and 1,083 trunk pins by the
manufacturability count). The tree-stage runs route the trunk alone in an
OpenROAD session of their own at 4 threads, as run trunk-clock did: a
global route on M5-M6, then a detailed route on M2-M6 with M2-M4
obstructed outside a window of 0.54 um around each trunk pin. They differ
in how the windows are drawn and in where the buffers stand. Run
sinks-full takes the flow's global route of the same tree (30 extra
iterations, 57 minutes at 8 threads) and runs the flow's detailed route
stage on it at 4 threads, with the trunk routed alone in the stage's guide
hook first. Every count is the manufacturability script's, on the run's
written database.

.. table:: Runs

   =============  ==============================================================
   Run            Steps
   =============  ==============================================================
   sinks-part     Windows of two pins of one net cut back on their facing
                  sides, leaving 0.3 um obstructed between them, where a wire
                  on M2-M4 could not join the pins within 0.54 um of either;
                  then a second detailed route with the trunk wired
   sinks-all      As sinks-part, for two pins of any trunk nets
   sinks-spread   Clock tree stage again, with the balance chains' buffers six
                  rows (1.62 um) apart in place of two; windows measured only
   sinks-full     Detailed route stage (``do-5_2_route``) on the flow's global
                  route, with the trunk wired alone as in sinks-all before the
                  other nets (``XAE_TRUNK_WIRES``)
   =============  ==============================================================

2. Cause
========

The 159 segments that run clean-1aacbcd left off the trunk layers fall
into three kinds by where their ends lie:

.. table:: Trunk wire off its layers in run clean-1aacbcd

   ========================================  =========  ========
   Segment ends                              Length     Segments
   ========================================  =========  ========
   In the windows of two different pins      42.7 um    51
   In one pin's window, running on past it   47.5 um    42
   Outside every pin window                  26.8 um    66
   ========================================  =========  ========

The first kind is the join between two sinks that run trunk-windows left.
The other two come from the stage's detailed route, which moves trunk wire
off M5-M6 where the signal nets crowd it, such as 12.8 um of M4 on
``clknet_0_u_tile_loader/hold_clk`` outside its guides. Routing the trunk
alone under window obstructions removes those two kinds, which leaves the
overlapping windows.

On the current tree, 80 pairs of pins of one net and 594 pairs of pins of
different trunk nets have windows that overlap although no wire between
them can stay within 0.54 um of either pin. Most are balance buffers. A
chain steps two rows (0.54 um) at a time, which leaves 0.59 to 0.63 um
between the pins of neighbouring buffers, and the chains of several leaf
buffers end in one spot. Cutting only the pairs of one net (run
sinks-part) left 41.9 um in 59 segments, nearly all on M3 between buffers
of two chains, where the window of a pin on a third net bridged the cut:

.. code-block:: text

   clkbal_net_clk_b153_015968  M3 1.314 um (84.672 25.182)-(84.690 26.514)
     clkbal_clk_b153_015969/Y   (84.655 26.487)-(84.867 26.703)  own net
     clkbal_clk_p1_44_016042/A  (84.366 25.173)-(84.421 25.317)  own net
     clkbal_clk_p1_44_016042/Y  (84.493 25.137)-(84.705 25.353)  other net

3. Fix
======

The windows of every such pair of trunk pins, of one net or of two, are
cut back on their facing sides so that 0.3 um stays obstructed between
them, and 0.07 um at least stays open beyond each pin. Pairs that a wire
can join within one pin's reach keep their full windows. This parted 779
pairs in run sinks-all and 778 in run sinks-full. The detailed router
brought the violations from 177 to 2 on M4 in three iterations and held
those 2 until run sinks-all was stopped at the 46th, so the trunk's route
now stops after 8 iterations and leaves the rest to the stage's own
detailed route. Run sinks-all was not counted. Two later runs that would
have counted it on the tree and on the global route database were ended
by a termination signal from outside the run in their first iteration.

Ahead of the global route (``XAE_TRUNK_ROUTE``) the trunk loses its
parasitics in the stage's estimate (run trunk-layers), so the trunk is
routed after global routing instead, in the guide hook of the detailed
route stage (``XAE_TRUNK_WIRES``). The global route stage is then
unchanged, so its repairs keep timing the trunk on its global routes, and
the trunk's guides are those that the hook has already moved onto the
clock layers. Each attempt of run sinks-full stopped on something that the
tree stage had not shown:

.. table:: Attempts of run sinks-full

   =======  ================================================  ====================================
   Attempt  Result                                            Change after it
   =======  ================================================  ====================================
   1        Trunk route stopped on the held nets' guides      Held nets' guides set aside for the
            (``DRT-0218 Guide is not connected to design``)   trunk's route and put back after it
   2        Stopped by hand after run sinks-all               Trunk route limited to 8 iterations
   3        Trunk route from 209 to 2 violations, then a      Pin access of the global route stage
            segmentation fault in ``updateDbAccessPoints``    cleared before the trunk's route
   4        Trunk route as in 3, then the stage's detailed    Cells' pin access indices reset as
            route found 1,001 pins outside their guides       well, and pin access cleared again
            (``DRT-0215``) and stopped with ``DRT-0218``      after the trunk's route
   5        As 4                                              None
   =======  ================================================  ====================================

The guides that were set aside come back exactly (layer, box and flags of
every guide of the nets named by ``DRT-0215`` were compared), and pin
access is not the cause either. The detailed router reads the database
once in a session, at its first call, and keeps that design for later
calls. The stage's log shows ``Reading design`` and 47,972 special nets
only at the trunk's route, so the nets that were held then are still
special nets to the stage's own detailed route, and their guides lead
nowhere. The second detailed route of run sinks-part kept the trunk's
wires (its length by layer and its 4,272 vias were unchanged) only
because the held nets were the same in both calls.

The trunk's route therefore needs an OpenROAD session of its own between
the global and the detailed route stage, which reads the global route
database and writes one with the trunk wired for the detailed route stage
to read. That is a change to the route targets and was not made. The hook
stays in trunk_route.tcl, off at both levels, with the guides set aside
and the pin access cleared as such a session will need them.

Spreading the balance chains (run sinks-spread) cut the pairs of one net
from 80 to 45 and those of two nets from 594 to 502, with a register
spread at SS of 49.5 ps against 60.5 ps at the tree stage. It removes too
few pairs to stand in for the cut windows, and it was not routed.

4. Figures
==========

The tree-stage runs compare with run trunk-windows of commit a594483 as
follows.

.. table:: Trunk routed alone on the tree-stage database

   ============================  =============  ==========  ===========
   Figure                        trunk-windows  sinks-part  sinks-all
   ============================  =============  ==========  ===========
   Pairs parted                  0              84          779
   Violations after iteration 0  -              175         177
   Violations at the end         0              0           2 [1]
   Trunk wire off its layers     67.7 um        41.9 um     not counted
   Segments                      94             59          -
   ============================  =============  ==========  ===========

[1] Stopped at the 46th iteration.

On the global route database of run sinks-full the trunk's route went from
209 violations to 29, 7, 6, 6 and 2 in its first six iterations and ended
at 2, with 60 um of trunk wire on M2, 109 um on M3 and 80 um on M4, pin
access included. Run clean-1aacbcd, the last full run, left 116.979 um in
159 segments with 231.738 um of pin access excluded. No detailed route of
the partition with the trunk wired first has finished, so the partition's
count is unchanged.

5. Not checked
==============

- The trunk's route in a session of its own, and a full detailed route of
  the partition over its wires.
- A count of the windows parted between any two trunk pins, on the tree
  or on the global route database.
- A global route of the current tree in this run's build. One was started
  and stopped in its hold repair after 80 minutes, and the flow's own was
  used instead.
- Guides that give M2-M4 only over each pin's own routing cell. A global
  route on the clock layers alone gives exactly those (1,028 cells each on
  M1 and M2, 978 each on M3 and M4 in run sinks-part), and run trunk-clock
  left 110.5 um with them, so it was not run again.
- Timing after detailed routing, and the top level, where the windows
  would obstruct M2-M5 below the M6-M7 trunk.
