.. ----------------------------------------------------------------------------
.. slice-place.rst  First placements of the partition
.. ----------------------------------------------------------------------------

==================================
Run slice-place: first placements
==================================

1. Runs
=======

The partition was synthesized and placed three ways from the same RTL, with
the manufacturability rules in force, scan flops swapped in and eight chains
stitched. Timing is setup in ``func`` at SS with 5% OCV, 10% on the memories
and 38 ps of uncertainty, read by the project's placement report from the
sign-off SDC. The excerpts are in ``runs/slice-place/``.

.. table:: Partition placements

   ==========  =====================================  ============  ============  ========  ==========  ==========
   Run         Synthesis and placement                Synth cells   Placed cells  WNS, ps   TNS, ps     Failing
   ==========  =====================================  ============  ============  ========  ==========  ==========
   noabc       SYNTH_ARGS -noabc, no adder map        52,526        53,416        -92.9     -3,962.7    218
   abc         ABC with the kit's adder map           44,891        49,962        -566.6    -170,548.5  810
   repair      noabc, then repair_timing after        52,526        53,507        -2.3      -5.9        6
               detailed placement
   ==========  =====================================  ============  ============  ========  ==========  ==========

2. Diagnosis
============

ABC with the adder map gave 15% fewer cells but built the final adders of
the carry-save trees as ripple chains. Its worst path runs 44 cells from the
normalizer's multiply select into the accumulator's stage-two register, and
misses by 567 ps.

Without ABC, the worst paths of the noabc run start at two select registers
that drive all sixteen lanes (``u_norm/norm_multiply`` and
``u_accum/scale_upper_prefetch``) and end at the lane multipliers' result
registers, 23 to 27 cells deep. The stock placement stage repairs design
rules only, so these high-fanout selects were not yet buffered for timing.

.. code-block:: text

   [INFO RSZ-0094] Found 218 endpoints with setup violations.
   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -92.901 | -1146.6 | -3962.7 | 218
   final | 1 | 162 | 11 | 1 | 3 | +0.0% | 0.109 | 0.0 | 0.0 | 0
   [INFO RSZ-0051] Resized 162 instances: 23 up, 0 up match, 0 down, 139 VT
   [INFO RSZ-0032] Inserted 80 hold buffers.

3. Fix
======

Synthesis stays without ABC. The flow runs ``repair_timing`` after detailed
placement (the ORFS step ``3_6_place_repair_timing``), which swapped 139
cells to a faster threshold and sized 23 up. SLVT is 0.2% of the cells. The
remaining misses of up to 2.3 ps are on ``bcast_out_data`` ports, whose
budget leaves 212 ps for the edge register and its pin, and are left to the
repair after the clock tree.

4. Not checked
==============

Hold was repaired by the flow's estimate only, and no clock tree was built,
so the figures use ideal clocks. The placed partition is 197.4 um x
124.2 um at 50.1% utilization, wider than the planned 140 um because the
cell count is about twice the planned 27,000.
