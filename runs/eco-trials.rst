.. ----------------------------------------------------------------------------
.. eco-trials.rst  Trials of repair on the routed partition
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

