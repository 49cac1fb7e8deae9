.. ----------------------------------------------------------------------------
.. supply-trials.rst  Trials of the supply vias and of the small memory's straps
.. ----------------------------------------------------------------------------

==================================================
Runs supply-trials: strap vias and memory straps
==================================================

1. Runs
=======

Both trials ran the flow's grid step alone (``do-2_4_floorplan_pdn``) on the
floorplans of run ``first-pass``, in folders of their own, with the grid
scripts of the commit that followed them. Neither has been through detailed
routing or sign-off yet.

2. The top's bends and reserved-track markers
=============================================

Sign-off's DRC of the top in run ``first-pass`` found 140 "may not bend"
markers (M5.AUX.3 52, M6.AUX.3 52, M7.AUX.3 36, in 512 of 2,560 windows),
and the project's reserved-track DRC 264 M6.S.1 markers. Read in the GDS,
every one sits at a supply via of ``narrow_vias``:

- at the central channel's north edge (y = 163.9 um), a core M5 strap ends
  at 163.913 um, 9 nm into the M6 VDD strap (163.904 to 163.936 um); the
  via, centred on the 9 nm overlap, puts its M5 enclosure 22 nm past the
  strap's end and its M6 enclosure 12 nm below the M6 strap. The first
  bends M5 and M6; the second comes within a reserved M6 track's spacing
  (the M6.S.1 pairs at y = 163.872 and 163.892 um, every 5.12 um);
- at a partition's west edge (x = 230.47 um), the partition's M6 pin
  begins 8 nm inside the top's M7 VDD strap, and the VIA67 on the 24 nm
  overlap puts its M7 enclosure 4 nm past the strap.

``narrow_vias`` now places a via only where its metal on both layers stays
inside the two shapes. On the top's grid:

.. table:: Supply vias of the top's grid step

   ==========  =============  =============
   Vias        first-pass     trial
   ==========  =============  =============
   VDD M5-M6   3,248          3,116
   VDD M6-M7   37,680         37,564
   VSS M5-M6   3,248          3,248
   VSS M6-M7   37,672         37,672
   ==========  =============  =============

The 132 VIA56 that went match the 264 M6.S.1 markers two to a via, and the
sampled bends (about a fifth of the die) match 132 and 116 vias. Every
supply pin stays connected (the grid step's own check). VSS, on 0.208 um
straps, loses none.

3. The small memory's drop
==========================

Sign-off's static drop in the partition (run ``first-pass``) was 11.1 mV on
VDD (1.59%, limit 1%) and 11.5 mV on VSS, both at the 64 x 28 memory
``u_maxsum_mem`` (14.63 x 6.00 um, 3.3 mW at the workload). The six
64 x 256 memories (5.3 mW each on 1,556 um2) read 2.2 to 2.4 mV.

Over the small memory the core grid gave three VDD M5 straps, crossing its
eight M4 supply pins with 24 VIA45 and the three M6 VDD straps with 9
single-cut VIA56. With sign-off's resistances (11.8 ohm a V4 or V5 cut),
4.7 mA through 9 VIA56 alone is about 6 mV, and through the VIA45 about
2.3 mV: the cuts make most of the drop.

The memory now has a grid of its own with M5 straps at 1.28 um, a quarter
of the core's pitch. On the partition's grid step:

.. table:: Straps and vias over ``u_maxsum_mem``

   ====================  =============  =============
   VDD                   first-pass     trial
   ====================  =============  =============
   M5 straps             3              11
   VIA45 to the M4 pins  24             88
   VIA56 to M6           9              22
   ====================  =============  =============

The core straps now stop at the memory's halo, and the memory's own straps
reach the M6 straps that cross it. By the same arithmetic the drop falls
to about 4 mV (0.6%); sign-off has not yet read it.
