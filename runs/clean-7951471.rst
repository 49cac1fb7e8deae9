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

3. Top
======

Built from placement with the fixes of section 1 picked and the partition's
stages held: tree 9 min, global routing 23 min, detailed routing 41 min on
12 threads with 0 violations; the flow's own final setup -57.2 ps (TNS
-316.9 ps). The partition's views were those of its final database in this
run.

.. figure:: clean-7951471/xae_top_final.png

   Top, final layout

.. table:: Top, sign-off figures

   ==================================  =============================================
   Figure                              clean-7951471 (first-pass)
   ==================================  =============================================
   Setup at SS, ``func``               -55.9 ps, 21 of 16,243 endpoints (-132.0)
   Hold at SS, TT, FF                  -12.0, -17.6, -30.8 ps, 439 at FF (-40.9)
   Slew at SS                          6 pins over 320 ps, worst 345 ps (32, 3.58 ns)
   Port-register skew at SS            97.3 ps, 5 of 2,699 registers (136)
   Clock-pin slew at TT                88.5 ps on 24 of 6,211 pins (90.4)
   Gate simulation                     24 of 24 runs pass (all stopped at 1 ns)
   DRC, 512 of 2,560 windows           no marker (140 bends)
   IR drop, LVS, structure, crossings  pass
   ==================================  =============================================

Own checks of the top:

.. table:: Top, project checks

   ==============================  =======  ==========================================
   Check                           Verdict  Figure
   ==============================  =======  ==========================================
   Scan shift                      pass     21 chains
   Utilization, channels, outline  pass     55.6%, 10.21 to 10.37 um, 2.49:1
   Vt mix                          pass     SLVT 2.0% of 603,836 cells
   Manufacturability               fail     trunk off its layers 1,490.4 um, the rest 0
   Reserved-track DRC              fail     10 new M6.S.4 markers near (573.6, 310.0 um)
   Flat timing                     fail     setup -105.0 ps at SS, hold -33.3 ps at FF
   Skew across levels              fail     164.8 ps at SS, 110.4 ps at FF
   ==============================  =======  ==========================================

The clock trunk nets that the manufacturability count finds off M6 and M7
lie there already in the global router's guides, although the database
holds M6 to M7 as the clock layers; the cause is not yet found.

Sign-off of the top: **SIGNOFF FAIL**, 23 checks passing. The only failure
outside the pending rows was the row for the first pass's DRC markers:
the deck found none in this run (``nothing fails under the pending row``),
so the row is removed. Open are slack, clocks, electrical, levels (the
partition's own run is OPEN, not PASS) and the record. ``make signoff``
ended with its verdict list and failed, as it must while any check fails:

.. code-block:: text

   signoff_xae_slice FAIL    scan_shift_xae_slice PASS   scan_shift_xae_top PASS
   signoff_xae_top FAIL      reset_xprop PASS            flat_timing FAIL
   check_final PASS          manufacturability_xae_slice FAIL
   manufacturability_xae_top FAIL                        track_drc_xae_slice PASS
   track_drc_xae_top FAIL    row_latency PASS
