.. ----------------------------------------------------------------------------
.. south-pins.rst  M5 tip-to-tip at the partition's south pins
.. ----------------------------------------------------------------------------

=====================================================
Run south-pins: M5 at the partition's south pins
=====================================================

1. Run
======

The top's final GDS of run ``clean-1aacbcd`` was read as it stands, with
the eight partition copies in it. The partition has seven M5 pins on its
south edge (``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
``slice_id[2:0]``), 0.024 um wide, 0.192 um deep and 0.96 um apart. The
north row is placed R0 and the south row MX, so all 56 pins face the
central channel. The script ``flow/signoff/pin_tips.py`` measured, for
every pin, the top's wire into it and the nearest M5 on the two tracks
beside it. It then ran the kit deck's M5 section on the M5 within 1 um
across and 2 um along each pin, once on the drawn M5 (50/0) and once with
the pin shapes (50/251) added to it:

.. code-block:: text

   $PYTHON_EXE flow/signoff/pin_tips.py --gds <clean-1aacbcd>/xae_top/results/asap7/xae_top/base/6_final.gds

2. Rule
=======

The kit states the tip-to-tip spacing of two M5 wires on adjacent tracks
as 40 nm (M5.S.3, M5.S.4), and the router's LEF as an end-of-line spacing
of 0.024 um within 0.040 um, end to end 0.040 um. The deck codes M5.S.3
and M5.S.4 with the same lines as M4 and M6, which grow the shapes by
48 nm in y before the spacing check. M5 runs vertically, so that growth
is along the tracks and no pair on adjacent tracks is ever compared. The
deck as shipped therefore cannot flag an M5 tip-to-tip pair. The script
adds both rules grown by 48 nm in x (``M5.S.3.across``,
``M5.S.4.across``) to its run-time copy of the deck.

A stub placed on the track beside the first pin, its tip 20 nm past the
tip of the top's wire (``--bad-wire``), gives two ``M5.S.3.across``
markers on the drawn layout and none under the kit's own M5.S.3.

3. Result
=========

No M5 lies on a track beside any of the 56 pins within 1.125 um of the pin,
in either level's metal. No tip on an adjacent track can therefore face the
pin or the ends of the two wires inside it, and both layouts are free of
markers near the pins:

.. code-block:: text

   Pins: 56 M5 pins on 8 partition copies
     apart in drawn M5, 0.128 um                     56
     Nearest drawn M5 on a track beside a pin        1.125 um
     Nearest M5 pin shapes on a track beside a pin   none within 2.0 um
   M5 rules, drawn: 0 markers near the pins, 2 at clipped window borders
   M5 rules, pins: 0 markers near the pins, 2 at clipped window borders
   PASS: no M5 marker at the south pins

The two border markers are M5.W.5 on a wire piece cut short by the
window's lower edge, 2 um from the pin.

The clearance is not kept by any rule of the flow. The partition's side
pins have obstructions on the tracks beside them (the M6 tip-to-tip fix of
run ``top-reads``), and the south pins have none. It comes from the pins'
spacing of 20 tracks and from both routers leaving the M5 beside them
empty, so a later route of either level can change it. The script can be
run again on any top GDS.

4. Drawn metal across the pins
==============================

The same measurement shows that the top's wire and the partition's wire
into each south pin do not touch in drawn M5. The top's wire ends 0.016
um inside the partition and the partition's wire begins 0.144 um inside
it. The pin between them exists only as the pin shape (50/251), because
the kit's technology file writes DEF pins on the ``.PIN`` datatype only
and routing on datatype 0. The routers and the sign-off's LVS, which
traces the top's nets to the partition's LEF pins, take the pin as metal.
The DRC deck reads datatype 0 only, where the 0.128 um gap is a legal end
to end space on one track.

A one-off count of the same kind over the partition's M6 side pins in the
top's GDS gave the same picture at every one of the 8,194 connected side
pins, with gaps of 0.080 to 0.144 um. Whether the pin datatype is
manufactured as metal decides whether these are opens. If it is not, the
partition's GDS must carry its pin shapes on datatype 0 as well, and the
M5 and M6 rules must be run again with them.

5. Run clean-d2ad4ae
====================

Run clean-d2ad4ae is the first with block pins in drawn metal in the
platform copy. The same script on its top GDS:

.. code-block:: text

   $PYTHON_EXE flow/signoff/pin_tips.py --gds <clean-d2ad4ae>/xae_top/results/asap7/xae_top/base/6_final.gds

   Pins: 56 M5 pins on 8 partition copies
     joined in drawn M5                              56
     Nearest drawn M5 on a track beside a pin        1.135 um
     Nearest M5 pin shapes on a track beside a pin   none within 2.0 um
   M5 rules, drawn: 16 markers near the pins, 18 at clipped window borders
     M5.S.5          16
   FAIL: 32 M5 markers at the south pins

Every wire into a south pin now joins it in drawn metal (56 apart in run
clean-1aacbcd). The script fails on 16 markers of M5.S.5, the shortest
parallel run (44 nm) of two M5 on adjacent tracks: one pair in each
partition copy at the same pin, two shapes 24 nm apart that overlap by
22 nm, at x = 114.9, 276.5, 438.0 and 599.6 um and y = 144.8 and 157.9 um.
Sign-off's DRC of the same top lists 696 M5.S.5 markers in the windows
that it ran and counts M5.S.5 among the rules that stock blocks break too,
which it does not judge. Which two shapes form the pair was not read.

6. Not run
==========

The full kit deck was not run on the windows, only its M5 section and the
two added rules. The M6 side pins were counted with a one-off script,
which is not in the repository. No layout was changed.
