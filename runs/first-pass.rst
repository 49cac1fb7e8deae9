.. ----------------------------------------------------------------------------
.. first-pass.rst  First full pass of both levels to GDS and sign-off
.. ----------------------------------------------------------------------------

=======================================
Run first-pass: both levels to sign-off
=======================================

1. Runs
=======

The partition was taken from placement to GDS with ``make slice-final``
(8 threads) at commit 2015eab, its hand-off views were written with
``make slice-views``, and ``signoff run signoff/xae_slice.toml -j 6`` was run
on the result. The top was placed with ``make top-final VIEW_SOURCE=cts`` (6
threads), against views of the partition's tree stage, because the
partition was still being routed. Its tree, routing, finishing and GDS were
run with the flow's own targets (``do-cts`` to ``do-gds``) outside the
project's make, after the memory-clock fix of 2015eab, and ``signoff run
signoff/xae_top.toml -j 6`` was run with the partition's final views. The
project's own checks were then run one by one with the commands of ``make
signoff``. ``make signoff`` itself was not run end to end, and no level was
rebuilt from a clean checkout in this run.

.. figure:: first-pass/xae_slice_final.png

   Partition, final layout (cells and memories)

.. figure:: first-pass/xae_top_final.png

   Top, final layout (partitions, strips and channels)

2. Faults found and fixed on the way
====================================

The first sign-off run of the partition failed equivalence: five of its
seven memories had been hung, after the tree, on register leaves behind
clock gates, so that they were clocked only when those gates were open.
Gate simulation of the final netlist failed in every run for the same
reason. The hook now keeps the net that each memory's clock pin was taken
from and picks the nearest leaf below that net with no gate between. The
partition was routed again from its tree, and equivalence and gate
simulation then passed.

.. code-block:: text

   fail macros: 5 of 1627 macro inputs differ from the synthesised netlist: u_value_mem.u_macro/clk, ...
   u_key_mem/u_macro ['BUFx24', 'ICGx1', 'ICG:u_tile_loader/u_hold_gate/u_icg']

3. Flow results
===============

.. table:: Flow figures of the final databases (flow SDC, extracted)

   ================================  ==================  ==================
   Figure                            xae_slice           xae_top
   ================================  ==================  ==================
   Global-route overflow             0                   0
   Detailed-route violations         0                   0
   Detailed routing time             53 min              73 min
   Setup WNS at SS                   -39.1 ps            -127.3 ps
   Setup violations                  179                 182
   Hold violations                   20                  465
   ================================  ==================  ==================

4. Sign-off verdicts
====================

Both levels end ``SIGNOFF FAIL``. The table gives each check's state; a row
that failed only because its pending entry had become stale is counted as
passed here, and those entries have been removed.

.. table:: Sign-off checks, run first-pass

   ============  =========  ==========================================================
   Check         xae_slice  xae_top
   ============  =========  ==========================================================
   placement     pass       pass
   grid          pass       pass
   structure     pass       open: 8 unread inputs not listed
   crossings     pass       open: reset crossings in shift mode not listed
   lvs           pass       pass
   parasitics    pass       pass
   corners       pass       pass
   macros        pass       pass
   routing       pass       pass
   drc           pass       open: 140 'may not bend' markers on M5 to M7
   equiv         pass       pass
   rtl           pass       pass
   bench         pass       pass
   coverage      pass       pass
   mutants       pass       pass
   gatesim       pass       open: an assertion stops every run at 1 ns
   power         pass       pass (47.1 mW a partition, 12.5 mW the top's own)
   ir            open       pass
   sdc           pass       pass
   constrained   pass       pass
   exceptions    pass       pass
   slack         open       open
   clocks        open       open
   electrical    open       open
   ============  =========  ==========================================================

.. table:: Open figures

   ===========================  =====================================  =====================================
   Item                         xae_slice                              xae_top
   ===========================  =====================================  =====================================
   Setup at SS                  -49.6 ps, 105 endpoints                -132 ps, 192 endpoints
   Hold at FF                   -17.7 ps, 25 endpoints                 -40.9 ps, 487 endpoints
   Port-register skew           66.9 ps (62.5)                         136 ps (62.5)
   Clock-pin slew at TT         74.3 ps on 16 pins (60)                90.4 ps on 12 pins (60)
   Slew over 320 ps at SS       105 pins                               32 pins, the clock gates' SE
   Scan outputs unbuffered      8                                      2
   IR drop                      1.59% VDD, 1.64% VSS (1%)              within its share
   ===========================  =====================================  =====================================

The top's hold misses are on the row paths from the partitions into the
row merge. The top was balanced against a partition insertion of 427 ps at
SS (tree-stage views), while the final views give 396 ps.

5. Own checks
=============

.. table:: Own checks, run first-pass

   ===================================  ===========================================================
   Check                                Result
   ===================================  ===========================================================
   Scan shift, partition                pass: 8 chains of 649 and 650, Icarus, final netlist
   Scan shift, top                      pass: 21 chains, Verilator, final netlist
   Four-state reset                     pass
   Row latency                          pass: 11 cycles at worst against 14
   Utilization, channels, outline       pass: 55.7%, 10.21 to 10.37 um, 794.88 x 319.36 um (2.49)
   Vt mix                               pass: SLVT 1.3% of 610,912 cells, every copy counted
   Manufacturability, partition         fail: 0 signal wires on reserved tracks, 233 um of trunk
                                        off M5-M6, 0 cells without padding
   Manufacturability, top               fail: 0, 763 um of trunk off M6-M7, 0
   Reserved-track DRC, partition        pass: 474 dummy wires, no marker and no short
   Reserved-track DRC, top              fail: 264 new markers (M6.S.1), no short
   Flat timing and skew                 fail: see below
   ===================================  ===========================================================

The top's reserved-track DRC added 264 markers, all of rule M6.S.1, with a
dummy wire on every reserved M6 and M7 track, and no short.

Flat timing ran in sta on both levels' final netlists, with the sign-off
SPEF of the top and of the partition for each of its eight copies.

.. table:: Flat timing and skew across the levels, run first-pass

   ==========  ============  ============  ==========================  ==============
   Mode        Corner        Setup WNS     Hold WNS                    Skew (clk)
   ==========  ============  ============  ==========================  ==============
   func        SS            -91.4 ps      -37.1 ps, row into the top  220.7 ps
   func        FF            +256.6 ps     -47.9 ps, row into the top  152.6 ps
   shift       SS            +681.9 ps     -37.1 ps                    220.7 ps
   shift       FF            +903.5 ps     -47.9 ps                    152.6 ps
   ==========  ============  ============  ==========================  ==============

The skew limit is 100 ps between any two registers of the block. The top
was balanced against the partition's tree-stage insertion (427 ps at SS),
while its final views record 396 ps; which registers set the 220.7 ps has
not been read yet.

6. Not run or not finished
==========================

After the run, the top's configuration was given an allow entry for its
eight unread inputs and reset-crossing entries for shift mode, and their
pending rows were removed. No sign-off run has judged those entries yet.

``make signoff`` was not run end to end, and no clean checkout was built.
The ECO stage that would repair the partition's last setup, hold and slew
misses on the routed database was tried on an earlier database and stopped
in its incremental global route after more than 20 minutes; it is not part
of the flow.
