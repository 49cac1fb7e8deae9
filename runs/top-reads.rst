.. ----------------------------------------------------------------------------
.. top-reads.rst  Causes of three top-level failures of run clean-1175498
.. ----------------------------------------------------------------------------

=====================================================================
Run top-reads: the top's IR drop, reserved-track markers, scan build
=====================================================================

1. Inputs
=========

Run ``clean-1175498`` left three failures at the top that had no cause on
record: the static IR drop, 36 new markers of the reserved-track DRC and the
scan shift simulation, whose build failed inside ``make signoff``. This
record reads each from that run's outputs. The run's build was only read;
copies of its final databases and the partition's floorplan were taken
into ``build/``, and no flow stage and no sign-off run was started. The
figures below are from these reads (run ``top-reads``) unless another run
is named.

2. IR drop
==========

2.1 Cause
---------

Sign-off read 29.7 mV (4.25%) on VDD and 29.8 mV (4.26%) on VSS at
``u_slice2``, against the top's 2%. All eight partitions read between
28.6 and 29.7 mV, each at its own centre. Sign-off counts every partition
with its own run's 46.61 mW and feeds that current into the middle of each
of the partition's 59 M6 pin shapes a rail, so about 67 mA a rail enters
the top's grid along one line over each partition. The currents that
sign-off wrote (``ir/VDD.current.csv``) show the path from the worst pin
(x = 489.888 um, at the pin's middle) to M9:

.. code-block:: text

   M6,489.0400,242.0000,M6,489.8880,242.0000,8.333e-04
   M7,489.0400,241.1600,M7,489.0400,242.0000,6.742e-04
   M7,489.0400,241.1600,M8,489.0400,241.1600,1.133e-03
   M8,489.0400,241.1600,M8,491.2990,241.6730,1.323e-03

With sign-off's resistances (0.38 and 0.401 ohm a square on M6 and M7,
8.2 ohm a V6 or V7 cut) the drop along it is summed in the next table.

.. table:: Drop from the worst pin of u_slice2 to M9, run clean-1175498

   ======================================  ==========  =======
   Element                                 Current     Drop
   ======================================  ==========  =======
   M6 pin, 0.85 um to the VDD M7 strap     0.83 mA     8.4 mV
   One VIA67 cut                           0.49 mA     4.0 mV
   M7 strap, 0.84 um to the M8 strap       0.67 mA     7.1 mV
   One VIA78 cut                           1.13 mA     9.3 mV
   M8 to the M9 strap                      1.32 mA     0.8 mV
   Sum                                                 29.6 mV
   ======================================  ==========  =======

Between commits 7951471 and 1175498 nothing changed that this path
depends on. ``git diff 7951471 1175498 -- flow/ signoff/`` changes no line
of the top's ``pdn.tcl``, ``post_pdn.tcl`` or ``feed_points.tcl``, nor of
the partition's ``post_pdn.tcl`` or its pin scripts. The via check in
``narrow_vias`` (commit 15d78fc) was picked into the top of run
``clean-7951471`` too, and the partition's new small-memory straps lie
inside it. The partition measured 167.6 x 151.4 um and the top
794.88 x 319.36 um in both runs, and the partition's power was 47.0 and
46.6 mW. The feed points are not the cause either: ``xae_top.toml`` gives
sign-off no ``power.sources``, so it feeds each rail over all 62 M9 pin
shapes (its note: "VSS over its 62 pin shapes on M9"), and
``feed_points.tcl`` only writes a report.

The same grid with the partitions' current left out reads 0.65%. Run
``clean-7951471`` records no power figure for the top, and its top was
signed off in ``make -o ... signoff``, where every verdict rule is phony:
the partition's sign-off ran again beside the top's and empties
``build/signoff/xae_slice`` as it starts, which is where the top's power
and IR checks take each partition's power from. That would explain the
pass, but the run's outputs are gone, so it is not confirmed. Run
``first-pass`` also passed on this grid with 47.1 mW a partition in its
power check, which this does not explain.

2.2 Fix and check
-----------------

Commit "Top grid: M7 straps at 1.28 um, M8 at 5.12 um, rows of VIA78 cuts"
widens the path where the current enters:

- ``narrow_vias`` takes a cut pitch and then puts a row of cuts along a
  long crossing. The top gives VIA78 0.08 um (0.048 um between cuts,
  V7 spacing 0.046 um), 19 cuts under each M8 strap.
- M7 straps run at 1.28 um instead of 2.56 um, still on the free tracks of
  the reserved period, so 4 of the 32 free M7 tracks in 2.56 um carry
  supply instead of 2.
- M8 straps run at 5.12 um instead of 10.24 um. M8 carries no signal.

Each variant was solved with ``analyze_power_grid`` on a copy of the run's
``final.odb``, with every instance's power from sign-off's
``power/instances.tsv``, each partition at 46.61 mW, the kit resistances
of sign-off's log, and the net fed over its M9 pins as sign-off feeds it.
The M7 straps and the VIA67 and VIA78 vias were removed from the copy and
drawn again by the worktree's ``narrow_straps.tcl``; drawn with the old
settings they give the run's 4.25% again.

.. table:: Static drop on the copy of run clean-1175498's top

   ===================================================  ==========  ==========
   Grid                                                 VDD         VSS
   ===================================================  ==========  ==========
   As built (sign-off, run clean-1175498)               4.25%       4.26%
   As built                                             4.25%
   As built, partitions at 0 mW                         0.65%
   VIA78 rows                                           3.02%
   VIA78 rows, M7 at 1.28 um                            2.13%
   VIA78 rows, M7 at 0.64 um                            1.40%
   VIA78 rows, M7 at 1.28 um, M8 at 5.12 um (commit)    1.53%       1.57%
   ===================================================  ==========  ==========

The committed grid costs half as many M7 tracks as straps at 0.64 um for a
drop 0.13% higher. A sample of the new crossings (M7 straps at 1.28 um
over an M8 strap, 152 VIA78 cuts) was run through the kit deck's V7 rules.
Its only marker is V7.M8.AUX.2 on every cut, which a single centred cut
also gets; the run's own layout has the same marker, reported once in the
VIA78 cell, and sign-off's DRC passed it.

2.3 Not run
-----------

The new grid has not been through the flow, routing or sign-off; its drop
on a routed top, its DRC and the top's routing with two more M7 tracks in
32 taken are open. Fed at the flow's bump feed points instead of the whole
M9 straps (a box of 1.6 x 1.0 um on M9 for each point of
``feed_points.txt``), the copy reads 5.72% as built and 2.56% with the new
grid, so a sign-off set up with the specification's bumps would still fail
at the top. Commit "make signoff: the top's sign-off waits for the
partition's" orders the two sign-off runs; it was checked with ``make -n``
only.

3. Reserved-track DRC
=====================

3.1 Cause
---------

The top's report lists the new markers against the plain layout:

.. code-block:: text

   Rule                       Plain   Dummy     New
   M6.S.3                        36      36       0
   M6.S.4                         0      36      36

Every M6.S.4 marker lies exactly on an M6.S.3 marker of the plain layout,
the deck's tip-to-tip rule for adjacent tracks (0.040 um). M6.S.3 is
checked with ``space`` and M6.S.4 with ``notch`` on the M6 shapes grown by
48 nm across the tracks. A dummy wire on the reserved track next door
joins the two grown shapes into one polygon, so the same gap is reported
again as a notch. The dummy wires add no violation of their own.

The markers are not all at x = 573.6 um: 12 are at the east edge of
``u_slice2`` and ``u_slice6``, 8 at the east edge of ``u_slice3`` and
``u_slice7``, and 16 at the west edge of every partition. At
(573.64, 112.43) um the shapes in the GDS are:

.. code-block:: text

   M6   573.648 112.384 584.080 112.416  xae_top    top wire into the pin
   M6   533.708 112.448 573.628 112.480  xae_slice  partition wire, next track
   M6   573.589 112.448 573.635 112.480  xae_slice  its VIA56
   M6.PIN 573.504 112.384 573.696 112.416  xae_slice  pin

The top's router ends its wire inside a partition's side pin, 0.016 or
0.048 um from the edge. The partition's router ends a wire of another net on
the next track 0.037 to 0.061 um from the same edge. Neither router's LEF
carries the rule. The partition alone passes because no top wire enters
its pins there. In the partition's final layout 10 wire ends lie within
0.232 um of the edge beside a side pin. The next table gives the gap at
each of them in every copy, as measured in the two GDS files.

.. table:: Partition wire ends beside side pins, run clean-1175498

   =====  =======  =========  ==================================================
   Edge   Local y  Wire end   Gap to the top's wire end (copies)
   =====  =======  =========  ==================================================
   West   26.768   0.037      0.021 (all eight)
   East   42.448   0.061      0.013 (2, 3, 6, 7), 0.045 (0, 1, 4, 5)
   East   58.128   0.061      0.013 (2, 3, 6, 7), 0.045 (0, 1, 4, 5)
   East   78.800   0.061      0.013 (2, 6), 0.045 (0, 1, 4, 5), none (3, 7)
   East   46.800   0.109      0.061 or more (six sites from 46.800 to 132.048)
   =====  =======  =========  ==================================================

The 18 gaps under 0.040 um give the 36 marker edges. Which copies break
the rule depends only on how deep the top's router enters the pin, so the
count follows the routing of both levels; run ``clean-7951471`` had 10.

3.2 Fix and check
-----------------

Commit "Partition side pins keep the tracks beside them clear to 0.232 um"
adds ``pin_keepout`` to ``edge_pin.tcl``: M6 obstructions on the two
tracks beside each side pin, from the edge to the pin's depth (0.192 um)
plus 0.040 um. A top wire stays inside the pin, so its end and any
partition wire end on the next track are at least 0.040 um apart. Run on a
copy of the partition's floorplan database, ``pins.tcl`` draws 2,184 such
boxes, and the 10 wire ends above are the only M6 of the final partition
inside them. All 8 distinct marker places, mapped into the partition,
lie at those ends. The partition's router has to route the 10 ends
differently.

3.3 Not run
-----------

The partition and the top were not rebuilt, so the reserved-track DRC has
not seen the fix. The same tip-to-tip rule on M5 at the south pins was not
looked at.

4. Scan shift build
===================

4.1 Cause
---------

The failed build ended on Verilator's report for the top, after the
simulator had been linked, and on the line below, with nothing that named
a failing step in the 20 lines that ``run.sh`` printed:

.. code-block:: text

   %Error: make -C .../scan_shift/xae_top/verilator -f Vxae_scan_shift_tb_hier.mk hier_build exited with 2

Verilator's hierarchical makefile has one rule for the two targets
``Vxae_slice/xae_slice.sv`` and ``Vxae_slice/Vxae_slice.mk``. Under
``-j 4`` make runs that rule once for each target, so the partition is
verilated twice at once into the same folder, and the top's verilation and
its build start when the first copy ends. Every Verilator log of the top
shows it, the passing rerun of run ``clean-1175498`` too:

.. code-block:: text

   /opt/sim/bin/verilator -f .../verilator/Vxae_slice__hierMkArgs.f
   /opt/sim/bin/verilator -f .../verilator/Vxae_slice__hierMkArgs.f

While the second copy runs, three Verilator processes of 1.0 to 1.2 GB are
alive and the partition's sources are rewritten under its compile. When the
second copy was held back for 240 s, the partition's library was compiled
a second time and the top verilated again. During these runs the machine
ran out of memory twice while this run's processes held under 5 GB of the
48 GB, and the kernel killed one of this run's ``verilator_bin`` each time. A
failing step of a parallel build prints its error well before the last
lines, so the message was lost. Which of the two, the clash or memory,
stopped the build in run ``clean-1175498`` cannot be read any more,
because the rerun overwrote ``build.log``.

4.2 Fix and check
-----------------

Commit "Scan shift: the partition is verilated once, then built in
parallel" runs Verilator without ``--build`` and with one make job, which
verilates the partition and then the top once each, and then
``make -j 4 hier_build`` for the C++ build. The caller's make flags are
cleared for both, the build's time limit covers both, and a failed build
prints the error lines of its log (``%Error``, ``error:``, ``***``) and the
log's path. All runs below used the run's netlists and chain reports.

.. table:: Scan shift runs of the top, run top-reads

   =========  ========  ===============================  ==============  ======================================
   Run        Script    Load                             Verilations     Result
   =========  ========  ===============================  ==============  ======================================
   run1       old       1 busy loop, 2 cores             slice twice     PASS, 21 chains, 10,432 cycles
   run2       old       2 busy loops, 2 cores            slice twice     PASS
   run3       old       1 core, second copy held 240 s   slice twice     library built twice, top again; void
   fix1       new       1 busy loop, 2 cores             once each       PASS, 21 chains, 10,432 cycles
   =========  ========  ===============================  ==============  ======================================

Run ``run3`` is void because ``run.sh`` was edited while it ran. The
failure of run ``clean-1175498`` was not reproduced. With the new script
the check still fails where it must, as the next table shows:

.. table:: Failing inputs, new script

   =====================================  ==========================================================
   Input                                  Message
   =====================================  ==========================================================
   Chain 19 given an extra inverter       netlist trace disagrees with the chain reports; 8900 wrong
                                          or unknown bits; FAIL, 21 chains
   Top netlist with a syntax error        chain reports or netlist unreadable; FAIL, cannot run
   Top netlist with an unknown cell       no Liberty cell for NO_SUCH_CELL; FAIL, cannot run
   Verilator killed (out of memory)       %Error: Verilator threw signal 9; simulation build failed
                                          (status 137), log ...; FAIL, cannot run
   A ``c++`` that fails, first in PATH    ``make: *** [...:47: Vxae_slice/libxae_slice.a] Error 2``;
                                          simulation build failed (status 2), log ...; FAIL, cannot run
   =====================================  ==========================================================

4.3 Not run
-----------

The new script has not run inside ``make signoff``. Of the self-test's
three broken chains only the inverter was run, by hand as above; the float
and swap cases were not.
