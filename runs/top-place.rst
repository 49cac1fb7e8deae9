.. ----------------------------------------------------------------------------
.. top-place.rst  First placements of the top level
.. ----------------------------------------------------------------------------

================================
Run top-place: first placements
================================

1. Runs
=======

The top was placed twice with the partition's placed views, the north row R0
and the south row MX, 10 um channels, and the manufacturability rules in
force. Timing is setup in ``func`` at SS with 5% OCV and 38 ps uncertainty,
with ideal clocks. The excerpts are in ``runs/top-place/``.

.. table:: Top placements

   ==========  ===============================  ============  ==================  ========  ==========  ========
   Run         West strip                       Placed cells  Outline, um         WNS, ps   TNS, ps     Failing
   ==========  ===============================  ============  ==================  ========  ==========  ========
   open        30 um as planned                 42,742        864.0 x 265.0       -628.5    -61,033.9   536
   strips      54 um, from its units' area      38,780        889.9 x 265.0       +64.4     0.0         0
   ==========  ===============================  ============  ==================  ========  ==========  ========

2. Diagnosis and fix
====================

In run ``open`` the encoder's 19,000 cells did not fit the planned 30 um
strip at the target density, so the placer spread them into the channels
and along the partitions. The worst path runs from ``u_penc/tag3`` to the
first accumulator of the encoder, 26 cells of which eight are buffers on
wire, about 600 ps of wire in all.

.. code-block:: text

   -628.5 ps   26 cells  u_penc/tag3[7]$_SDFF_PP0_/QN -> u_penc/accumulator_carry[0][10]$_DFFE_PP_/D

The west strip's width is now derived from the cell area of its units (the
encoder, ingress, APB, parameter memory, broadcast heads and reset control)
at the planned utilization, plus the parameter memory, and comes to 54 um.
The east strip is derived the same way and stays at 12.1 um. In run
``strips`` the worst path is 18 cells from a broadcast head to a scan input
in the merge, with 64 ps to spare.

3. Open
=======

The outline is 3.36:1 against the required 2.4:1, because the partition is
197.4 um wide. The congestion estimate shows 9,479 overflow in the east strip,
where both row chains meet the merge, and near the clock pin in the central
channel. No clock tree was built and hold was not judged.
