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

1. Hand-off views
=================

``make handoff`` writes the views of both levels into
``build/handoff/xae_slice/`` and ``build/handoff/xae_top/``. They come from
the final database of each level (``make slice-final``, ``make top-final``)
and from sign-off's extraction of that database, so ``make signoff``, or
``signoff run`` with ``--only parasitics`` for each level, must have run on
it. The target fails when an input or a view is missing or empty, or when
a Liberty view does not load in OpenSTA, an abstract in OpenROAD or a GDS in
KLayout.

The views of both levels of run ``clean-a594483`` were built this way from
that run's databases (``HANDOFF_FROM``), the partition's in about 3 minutes
and the top's in about 5.

Each level's folder contains the following files, named here for the
partition.

.. table:: Hand-off views

   =================  ===================================  ==============  =============================  ========================
   View               File                                 Corner or mode  Source                         Made by
   =================  ===================================  ==============  =============================  ========================
   GDS                ``xae_slice.gds``                                    finishing, ``6_final.gds``     ORFS GDS merge
   LEF abstract       ``xae_slice.lef``                                    finishing, ``6_final.odb``     ``write_abstract_lef``
   Liberty            ``xae_slice_slow.lib``               slow (SS)       ``6_final.odb``, slow SPEF     ``write_timing_model``
   Liberty            ``xae_slice_fast.lib``               fast (FF)       ``6_final.odb``, fast SPEF     ``write_timing_model``
   Liberty            ``xae_slice_typical.lib``            typical (TT)    ``6_final.odb``, typical SPEF  ``write_timing_model``
   Clock insertion    ``xae_slice_<corner>.latency``       each corner     as the Liberty view            ``write_views.tcl``
   Netlist            ``xae_slice.v``                                      finishing, ``6_final.v``       ORFS finishing
   SPEF               ``xae_slice_<corner>.spef``          SS, FF, TT      ``6_final.odb``                sign-off's extraction
   SDC                ``xae_slice_func.sdc``               func            ``constraints/``               committed
   SDC                ``xae_slice_shift.sdc``              shift           ``constraints/``               committed
   SDC                ``xae_slice_common.sdc``             func, shift     ``constraints/``               committed
   Manufacturability  ``xae_slice_manufacturability.txt``                  ``6_final.odb``                ``manufacturability.py``
   Checksums          ``SHA256SUMS``                                       the files above                ``sha256sum``
   =================  ===================================  ==============  =============================  ========================

The Liberty views and the abstract are written by
``flow/common/write_views.tcl`` in one OpenROAD session a corner, with only
that corner's libraries loaded, because with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the
level above. The abstract comes from the slow session. Each view is timed
through the built clock tree on the level's flow constraints
(``xae_slice_flow.sdc``, ``xae_top_flow.sdc``), which time the functional and
the scan paths together at the functional clock periods. The views are
written without ``set_driving_cell`` on the inputs, because
``write_timing_model`` counts the clock port's driving cell into every arc.
On the partition of run ``clean-1175498`` at fast, that cell added 11.0 ps to
every clock-to-output arc. The top's views read the partition's hand-off view
of the same corner.

The ``clk`` pin of the top's views carries the block's clock insertion as
minimum and maximum clock tree paths. The latency file holds the mean
register clock insertion in seconds. The partition's file is the one the
top's clock tree is balanced against.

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

The abstracts obstruct every layer they use over the whole outline. The
reserved M6 and M7 tracks of section 2 are therefore not open in
``xae_top.lef``, and must be given to the SoC's router from the rule in that
section.

The views of a build folder other than ``build/``, such as a release run,
are made with ``make handoff HANDOFF_FROM=<folder>``. Its final databases
and sign-off extraction are read as they stand, no stage of this checkout
runs, and the views are still written into ``build/handoff/``.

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
