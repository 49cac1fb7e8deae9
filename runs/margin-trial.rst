.. ----------------------------------------------------------------------------
.. margin-trial.rst  Trial of the partition's repair margins and clusters
.. ----------------------------------------------------------------------------

=================================================
Run margin-trial: repair margins and clock clusters
=================================================

1. Run
======

``make slice-final NUM_CORES=4`` in a clone of its own, with the changes
that followed run ``first-pass``: the small memory's straps, the free and
held scan-output buffers of 932d274, ``CTS_CLUSTER_SIZE`` 20 and
``CTS_CLUSTER_DIAMETER`` 30, ``HOLD_SLACK_MARGIN`` 25 ps, ``SLEW_MARGIN``
20%, and setup-only repair after the tree. It shared the machine with run
``clean-7951471`` and was stopped in global routing's hold repair. No
figure of it has been through sign-off.

A first start of the same trial, still with hold repair after the tree
(then at a 10 ps margin), inserted 10,457 hold buffers for 4,938 endpoints
there, on placement parasitics; its global routing then stopped on the held
scan-output buffer (``RSZ-3006``). That led to setup-only repair after the
tree and to the free buffer at the flop.

2. Figures
==========

.. table:: Flow figures at global routing, partition

   ===============================  ==============  ==============  ==============
   Figure                           first-pass      clean-7951471   margin-trial
   ===============================  ==============  ==============  ==============
   Hold buffers after the tree      39              2,074           none (setup only)
   Slew repair                      62 nets         -               47 nets, 81 buffers
   Setup after repair               -30.2 ps        -91.6 ps        -19.6 ps, 7 endpoints
   Hold endpoints under margin      1,640 (10 ps)   1,315 (10 ps)   7,842 (25 ps)
   Hold repair                      744 buffers     16, stopped     8,630 iterations,
                                                    at -36.6 ps     +6.1% area, stopped
                                                                    after 80 min
   ===============================  ==============  ==============  ==============

Clusters of 20 over 30 um gave 60 leaves for the 1,011 sinks of the main
register tree, against 78 of up to 30 over 50 um at first-pass's own choice
(``CTS-0204``).

3. Decision
===========

Setup at global routing came out best with setup-only repair after the
tree. The 25 ps hold margin made global routing's hold repair too long for
a run of the whole block, so the margin is 15 ps, between this trial and
first-pass's 10 ps; that value has not been run.
