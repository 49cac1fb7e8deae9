.. ----------------------------------------------------------------------------
.. clean-7951471.rst  make signoff from a clean checkout of 7951471
.. ----------------------------------------------------------------------------

================================================
Run clean-7951471: ``make signoff`` from a clean checkout
================================================

1. Run
======

``make -j 6 signoff NUM_CORES=12 SIGNOFF_JOBS=6`` on a fresh clone of
commit 7951471, with an empty ``build/``, on 15 cores shared with trials.

- The partition went from synthesis to GDS and its views in 1 h 31 min
  (detailed routing 36 min on 12 threads), and all its checks ran.
- The top stopped in placement (``3_4_place_resized``, 1 h 45 min into the
  run): slew repair could not buffer a net whose load was the scan-output
  buffer held from repair (``RSZ-3006``, ``scan_out_buffer_16/A``).
- In the same folder, commits 4f95a7b and f94f23a (the supply-via fix and a
  second buffer at the flop) were picked onto 7951471 and make was run again
  with the partition's stages held (``make -o`` on each of its ``.done``
  files), so the partition was not rebuilt. The top stopped at the same
  step, now on the net into the held buffer (``scan_out_inner_16``).
- Commit 8aa5ebc (no held buffer) was picked as well, and the top was built
  from placement with ``make -o ... build/xae_top/final.done``, then
  ``make -o ... signoff``.

So the partition's figures below come from a clean checkout of 7951471,
and the top's from that checkout with three later commits picked, in the
same folder.

.. figure:: clean-7951471/xae_slice_final.png

   Partition, final layout

2. Partition
============

``signoff run signoff/xae_slice.toml``: **SIGNOFF OPEN**, every failure
under a pending row. 22 checks pass (placement, size, grid, structure,
design, crossings, LVS, parasitics, corners, RTL, equivalence, bench,
exceptions, constrained, SDC, coverage, routing, macros, power, DRC, gate
simulation, mutants); open are slack, electrical, clocks, IR drop and the
record.

.. table:: Partition, sign-off figures

   ==================================  =============================================
   Figure                              clean-7951471
   ==================================  =============================================
   Setup at SS, ``func``               -105.0 ps, 315 of 12,025 endpoints, -10.64 ns
   Output setup at SS                  -30.3 ps, 50 of 546 ports
   Hold at SS, TT, FF                  -10.7, -22.5, -33.2 ps, one scan hop
   Slew at SS                          55 pins over 320 ps, worst 414 ps
   Clock-pin slew at TT                66.9 ps on 5 of 5,196 pins (limit 60)
   Port-register skew at SS            45.1 ps (limit 62.5), passes
   Scan-output buffers                 pass (were 8 unbuffered ports)
   IR drop                             1.48% VDD, 1.51% VSS (limit 1%)
   Power at the workload, TT           47.0 mW (macros 35.1 mW)
   Cells placed                        68,234; utilisation 72.6% of the core
   DRC, LVS                            pass, pass
   Coverage                            99.7% lines, 99.4% branches
   ==================================  =============================================

The flow's own global-route figures were worse than run first-pass's:
-91.6 ps of setup (TNS -10.1 ns) and a hold repair that stopped on a scan
hop between two gated branches (``RSZ-0064``, 16 buffers), where the first
pass had -30.2 ps and 744 hold buffers. The tree stage had inserted 2,074
hold buffers this time, against 39.

Own checks of the partition:

.. table:: Partition, project checks

   ==============================  =======  ==========================================
   Check                           Verdict  Figure
   ==============================  =======  ==========================================
   Scan shift                      pass     8 chains
   Manufacturability               fail     reserved-track wires 0, padding 0, trunk off its layers 241.3 um
   Reserved-track DRC              pass     no new marker
   Four-state reset                pass
   Row latency                     pass     11 cycles at worst
   ==============================  =======  ==========================================
