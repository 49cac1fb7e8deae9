.. ----------------------------------------------------------------------------
.. port-buffers.rst  Input port buffers midway to far loads
.. ----------------------------------------------------------------------------

============================================
Run port-buffers: input port buffers midway
============================================

1. Cause
========

The partition of run clean-8a1558f failed sign-off's slew check on two
pins, the inputs of the buffers behind two broadcast ports:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst input156/A 0.3248 ns (at most 0.32),
        input114/A 0.3228 ns (at most 0.32)

``buffer_ports`` inserts the buffers ahead of global placement, which is
free to put each anywhere between its pin on the west edge and its register
at the east edge. These two stood beside the register at x = 147.9 um, so
the port's driving cell saw the whole crossing, 143 um of it on M4:

.. code-block:: text

   Net bcast_in_data[232]   wire capacitance 39.4 fF, resistance 3.07 kohm
   bcast_in_data[232] (in)  slew 174.6 ps    input156/A  slew 324.8 ps

With placement parasitics the flow read 198 ps at ``input156/A`` on the same
placement, and the global route stage's repair (35% slew margin, 208 ps)
did not touch the net. Five more broadcast inputs read 257 to 304 ps at
sign-off's corner on the flow's own extraction.

2. Fix and trial
================

After global placement, an input port's buffer that stands more than 60 um
from its pin, with loads as far away, is moved to the midpoint between the
pin and its loads, and detailed placement gives it a legal site. The
placement stages were run again on the floorplan of clean-8a1558f with this
change (4 threads) and timed at SS with placement parasitics:

.. table:: Input port nets at placement

   =====================================  ===============  ===============
   Figure                                 clean-8a1558f    port-buffers
   =====================================  ===============  ===============
   Port buffers moved                     -                444
   Worst slew on a port net               238.8 ps         113.0 ps
   Worst slew behind the port buffers     155.8 ps         155.8 ps
   Largest detailed placement move        -                26.2 um
   =====================================  ===============  ===============

The trial was not taken past detailed placement.
