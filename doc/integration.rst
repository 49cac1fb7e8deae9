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

1. Hand-off files
=================

Every file is built by the Makefile from the repository. ``make signoff``
builds both levels to GDS, the partition first, and runs the sign-off.

.. table:: Hand-off files

   ==================  =================================================  ============================
   View                File                                               Made by
   ==================  =================================================  ============================
   GDS                 ``results/asap7/<level>/base/6_final.gds``         ``make slice-final``,
                                                                          ``make top-final``
   Netlist             ``results/asap7/<level>/base/6_final.v``           same
   SPEF                ``results/asap7/<level>/base/6_final.spef``        same
   Constraints         ``constraints/<level>_func.sdc``, ``_shift.sdc``   committed
   Partition LEF       ``views/xae_slice.lef``                            ``make slice-views``
   Partition Liberty   ``views/xae_slice_<corner>.lib``                   same, one session a corner
   Partition latency   ``views/xae_slice_<corner>.latency``               same
   Manufacturability   ``build/signoff/manufacturability_<level>.txt``    ``make signoff``
   ==================  =================================================  ============================

The results and views paths are under ``build/<level>/``.

The partition's Liberty views are written from an SDC without a driving
cell on its inputs, each corner in a session of its own, so no view carries
another corner's delays. The latency file holds the partition's mean
register clock insertion at that corner, which the top's clock tree is
balanced against.

2. Placement and pins
=====================

The outline is given in the Arnprior-XAE specification, section 8.2. The
macro is placed R0, with its long axis west to east. Its pins are on three
edges.

.. table:: Pin edges

   ======  =====  =========================================================
   Edge    Layer  Pins
   ======  =====  =========================================================
   West    M6     ``s_axis_tok_*``, ``s_axis_qry_*``
   East    M6     ``m_axis_out_*``
   North   M5     ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``,
                  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   ======  =====  =========================================================

The block routes signals on M2 to M7. On M6 and M7 one track in five is
left empty for the SoC over the whole macro, the partitions included. The
empty tracks are the track positions missing from the macro's track grid,
counted from the die origin, at a period of five tracks. The SoC's nets may
use them, and no shape of the block lies on them.

3. Power
========

The supplies are ``VDD`` and ``VSS``, at 0.7 V nominal. The top's grid ends
in an M8 and M9 mesh, with M9 straps of 1.6 um, VDD and VSS alternating.
The grid is designed for bumps on a 50 um grid for each rail, VSS offset by
half a pitch in both directions, each bump with a 16 um pad. The estimated
power and the IR-drop split between the SoC's bumps and the block are in
the specification, section 10.

4. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous to each other. The block's clock tree
starts at the ``clk`` pin on the north edge and reaches every register of
both levels, the partitions' included, so the SoC sees one sink at that pin.
The insertion delay at each corner is reported by the flat timing run, and
the SoC's tree must allow for it when it times the streams.

The port budgets of the constraints are measured from the mean clock
arrival at the block's registers, so they hold for an SoC whose clock at the
macro's neighbours arrives with that mean.

The resets may be asserted at any time and are synchronized inside. Their
minimum lengths and the effect of each alone are in the specification,
section 6.2, and the interface specification, section 5.

5. Test
=======

The block has 21 scan chains. Chains 0 to 19 shift on ``clk`` and chain 20
on ``pclk``. Both clock ports carry the tester's shift clock at up to
100 MHz. ``test_mode`` must be 1 through scan test, which opens every clock
gate, and ``scan_en`` selects shift. Chains 0 to 15 run west to east through
four partitions each. ASAP7's scan flip-flop has only an inverted output, so
a chain inverts its data when it holds an odd number of flip-flops. The
pattern generator must take the polarity of each chain from the netlist.
