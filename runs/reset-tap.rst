.. ----------------------------------------------------------------------------
.. reset-tap.rst  Reset pipeline on one strip tap
.. ----------------------------------------------------------------------------

=======================================
Run reset-tap: reset pipeline on one tap
=======================================

1. Cause
========

In run clean-1aa452e the top's only hold miss was the hop from
``reset_pipe[2]`` to ``reset_pipe[3]`` in ``u_reset_ctrl``, -7.7 ps at FF in
both modes. The four registers of the reset pipeline stand side by side
across the centre of the central channel, and the clock trunk gives each sink
to the strip tap on its side of the centre. The launch register hung on the
west strip's tree and the capture register on the east one, each at the end
of a long branch from its tap (28 um and 677 um from the centre):

.. code-block:: text

   0.3717 ^ u_reset_ctrl/reset_pipe[2]$_DFF_P_/CLK  (clone_1_clktrunk_west_4, clksplit_27858)
   0.4587 ^ u_reset_ctrl/reset_pipe[3]$_DFF_P_/CLK  (clone_1_clktrunk_east_4)
   -0.0077   slack (VIOLATED)

The 87 ps between the two arrivals was covered by hold buffers at global
routing and lost again once the two long branches were routed.

2. Fix and trial
================

The clock trunk now gives every register of the reset pipeline to the west
tap. The tree stage of the top was run again on the placed database of run
clean-1aa452e with that change alone (4 threads), and timed at FF with
placement parasitics:

.. code-block:: text

   reset_pipe[0..3] clock net clksplit_net_27855, arrival 620.3 ps (all four)
   reset_pipe[2] -> reset_pipe[3]   hold slack +27.0 ps

.. table:: Tree stage of the top before and after

   ==========================  ===============  ===============
   Figure                      clean-1aa452e    reset-tap
   ==========================  ===============  ===============
   Flip-flop spread, SS        28.3 ps          27.5 ps
   Flip-flop spread, FF        23.7 ps          22.9 ps
   Partition pins spread, SS   2.0 ps           1.8 ps
   Setup after the tree        -2.4 ps          -4.1 ps
   ==========================  ===============  ===============

The worst setup endpoint after the tree's repair is a scan input of the
reset pipeline in both (``reset_pipe[2]`` before, ``reset_pipe[3]`` after),
a path along the scan chain that the global route stage repairs. Hold is
that of the reset hop alone. The trial was not routed.
