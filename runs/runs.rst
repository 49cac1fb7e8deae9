.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

================================
Arnprior-XAE implementation runs
================================

Each run is listed with the last stage that it reached. Setup slack is at SS
in ``func`` with 5% OCV and 38 ps uncertainty. Hold is the worst hold slack
at FF, overflow the global-route overflow, and DRC the detailed router's
count. A dash marks a figure that the stage does not give.

.. table:: Runs

   ===============  =========  ==========  =======  ==========  ========  ========  ===  ===================================
   Run              Level      Stage       WNS, ps  TNS, ps     Hold, ps  Overflow  DRC  Area
   ===============  =========  ==========  =======  ==========  ========  ========  ===  ===================================
   noabc            xae_slice  Placement   -92.9    -3,962.7    -         -         -    53,416 cells, 197.4 x 124.2 um
   abc              xae_slice  Placement   -566.6   -170,548.5  -         -         -    49,962 cells, 178.4 x 124.2 um
   repair           xae_slice  Placement   -2.3     -5.9        -         -         -    53,507 cells, 197.4 x 124.2 um
   open             xae_top    Placement   -628.5   -61,033.9   -         -         -    42,742 cells, 864.0 x 265.0 um
   strips           xae_top    Placement   +64.4    0.0         -         -         -    38,780 cells, 889.9 x 265.0 um
   place-0534a8b    xae_slice  Placement   0.0      0.0         -         -         -    53,505 cells, 197.4 x 124.2 um
   place-0534a8b    xae_top    Placement   +54.1    0.0         -         -         -    38,809 cells, 889.9 x 265.0 um
   cts-162          xae_slice  Clock tree  -        -           -         -         -    utilization 0.594, 162.4 x 147.9 um
   grt-gap2         xae_slice  Global rt.  -13.5    -61.0       met       2,888     -    168.9 x 151.4 um
   grt-gap13        xae_slice  Global rt.  -        -           -         580       -    168.9 x 151.4 um
   grt-north        xae_slice  Global rt.  -        -           -         313       -    168.9 x 151.4 um
   grt-block        xae_slice  Global rt.  +0.007   0.0         met       242       -    66,926 cells, 168.9 x 151.4 um
   cts-top          xae_top    Clock tree  -496.9   -1.14e6     met       -         -    768.96 x 319.36 um
   grt-m6           xae_slice  Global rt.  -        -           -         0         -    M6 adjustment 0, 168.9 x 151.4 um
   top-trunk        xae_top    Global rt.  -89.7    -           met       35,452    -    own trunk, east strip 12 um
   first-pass       xae_slice  Sign-off    -49.6    -1,274      -17.7     0         0    55.7% utilization, 168.9 x 151.4 um
   first-pass       xae_top    Sign-off    -132.0   -9,134      -40.9     0         0    794.88 x 319.36 um
   eco-trials       xae_slice  ECO         -16.5    -           -16.3     -         -    328 Vt swaps on first-pass
   clean-7951471    xae_slice  Sign-off    -105.0   -10,640     -33.2     0         0    68,234 cells, 167.6 x 151.4 um
   clean-7951471    xae_top    Sign-off    -55.9    -288        -30.8     0         0    794.88 x 319.36 um
   margin-trial     xae_slice  Global rt.  -19.6    -33.9       -48.3     -         -    stopped in hold repair, +6.1% area
   clean-1175498    xae_slice  Sign-off    -2.9     -6.1        -11.9     0         0    69,839 cells, IR 0.88%
   trial-lanes      xae_slice  Global rt.  -0.1     -0.1        -         0         -    select copies, east registers
   trial-east       xae_slice  Global rt.  -22.3    -22.3       -         0         -    east registers alone
   trial-corners    xae_slice  Global rt.  -135.9   -1,300.2    -         0         -    registers off the channel
   trial-channel    xae_slice  Global rt.  +0.1     0.0         -         0         -    commit 044eb55
   trial-leaves     xae_slice  Global rt.  +0.0     0.0         -         0         -    commit 3194766
   trial-bb3d7a4    xae_slice  Sign-off    -9.0     -42.9       -30.4     0         0    commit bb3d7a4 with 8de6ede
   clean-1175498    xae_top    Global rt.  -235.0   -207,871.9  -         0         -    setup repair's end
   grt-band045      xae_slice  Global rt.  -        -           -         175       -    eight lanes, score band 0.45
   grt-bands        xae_slice  Global rt.  +0.13    0.0         -         0         -    42,512 cells placed, bands by area
   slice-hold       xae_slice  Global rt.  -15.3    -223.2      -         0         -    memory taps, chains in tree order
   trunk-base       xae_slice  Global rt.  -        -           -         0         -    trunk guides off layers 130.5 um
   trunk-windows    xae_slice  Global rt.  -        -           -         0         -    trunk first, 67.7 um off layers
   topclock-0       xae_top    Global rt.  -561.2   -724,419.5  -211.8    0         -    tree of clean-a594483, 157.2 ps, 277.0 ps
   topclock-1       xae_top    Global rt.  -        -           -         0         -    strip taps, spread 36.3 and 60.4 ps
   topclock-2       xae_top    Global rt.  -432.2   -638,299.5  -61.8     0         -    spread 31.6 ps tree, 38.8 ps grt
   topclock-grt     xae_top    Global rt.  +0.9     0.0         -33.0     0         -    stopped in hold repair, +0.1% area
   clean-a594483    xae_slice  Sign-off    -16.7    -67.4       -54.7     0         0    52,960 cells, utilization 0.573
   clean-a594483    xae_top    Global rt.  -387.6   -431,347.0  -         0         -    hold repair stopped at -175.1 ps
   grt-cebcff9      xae_slice  Global rt.  -4.2     -9.8        -         0         -    44,620 cells, 924 hold endpoints
   trial-cebcff9    xae_slice  Sign-off    -22.8    -155.8      +2.0      0         0    utilization 0.519, 149 fewer hold ep.
   grt-leaves       xae_slice  Global rt.  -18.7    -44.9       -         0         -    10 leaves cut, 932 hold buffers
   top-scan-grt     xae_top    Global rt.  -180.7   -3,688.9    -         0         -    chains along the tree, 2,137 hold buf.
   top-regions-grt  xae_top    Global rt.  -36.7    -9,307.6    -         0         -    chains across both strips
   top-reset-grt    xae_top    Global rt.  -5.6     -           -         0         -    reset pipeline in the channel
   clean-1aacbcd    xae_slice  Sign-off    -9.8     -9.8        -14.5     0         0    46,168 cells, utilization 0.554
   clean-1aacbcd    xae_top    Sign-off    +31.4    0.0         -21.1     0         0    37,018 cells, 708.48 x 302.08 um
   s1               xae_slice  Global rt.  -103.9   -           -2.0      0         -    skew 93.0 ps, 637 hold buffers
   s2               xae_slice  Clock tree  -        -           -         -         -    buffer distance 60 um, skew 85.6 ps
   s3               xae_slice  Global rt.  -        -           -         -         -    balanced on the routes, skew 98.5 ps
   t1               xae_top    Detailed    +1.9     -           0.0       0         0    trunk off layers 157.1 um
   resume-9644a44   xae_slice  Sign-off    -22.2    -           +7.7      0         0    46,378 cells, skew 92.9 ps
   resume-9644a44   xae_top    Sign-off    met      0.0         -9.2      0         0    37,082 cells, flat skew 99.9 ps
   clean-d2ad4ae    xae_slice  Sign-off    -2.4     -           +5.0      0         0    46,075 cells, skew 105.0 ps
   clean-d2ad4ae    xae_top    Sign-off    +34.3    0.0         -3.7      0         0    37,058 cells, flat skew 118.4 ps
   s4               xae_slice  Global rt.  -321.9   -           -2.2      0         -    fanout bound; skew 126.4 ps
   s5               xae_slice  Detailed    +6.2     -           0.0       0         0    branch cut; skew 81.2 ps (GR), 75.0 ps
   t2               xae_top    Global rt.  +4.5     -           +2.7      0         -    scan enable groups, 150 buffers
   t3               xae_top    Clock tree  -        -           -         -         -    leaf cut with its driver
   h1               xae_top    ECO         -        -           -3.7      -         -    hold ECO stopped in detailed route
   clean-1aa452e    xae_slice  Sign-off    -18.9    -           +8.0      0         0    46,861 cells, VSS drop 1.45%
   e2               xae_slice  ECO         +6.1     -           +8.4      -         7    routed ECO, 16 resized, 10 buffers
   clean-a666eee    xae_slice  ECO         +1.1     -           +8.3      0         0    routed ECO in the flow; stopped there
   clean-8a1558f    xae_slice  ECO         +4.0     -           +1.2      0         0    routed ECO stopped, DRT-1231
   clean-8a1558f    xae_slice  Sign-off    +4.0     -           +3.0      0         0    36,558 cells (no buffers); 2 slew misses
   clean-8a1558f    xae_top    Sign-off    +20.8    -           -9.9      0         0    29,135 cells (no buffers); reset hop
   clean-b366d74    xae_slice  Sign-off    +14.8    -           +3.8      0         0    SIGNOFF PASS with --record; 48,136 cells
   h4               xae_top    ECO         -        -           -7.7      -         -    routed ECO on clean-1aa452e's top; DRT-1231
   reset-tap        xae_top    Clock tree  -4.1     -           +27.0     -         -    reset pipeline on one tap (hop only)
   port-buffers     xae_slice  Placement   -        -           -         -         -    444 port buffers moved midway
   clean-b366d74    xae_top    Sign-off    -        -           -3.6      0         0    1 query input; drc not ended
   h5               xae_top    ECO         -        -           -3.7      -         -    routed ECO, stopped in first pass
   r3               xae_top    ECO         +47.0    -           -3.7      -         -    routed ECO; DRT-1231 in 3 tries
   s0               xae_slice  ECO         +14.8    -           +2.6      -         -    25 RVT swaps for hold (trial)
   s1               xae_top    ECO         +47.0    -           +5.1      -         -    34 RVT swaps for hold
   resume-b366d74   xae_top    Sign-off    +46.9    -           +5.3      0         0    SIGNOFF PASS with --record; 37,111 cells
   clean-4f2ab87    xae_slice  Sign-off    +14.8    -           +3.8      0         0    SIGNOFF PASS with --release
   clean-4f2ab87    xae_top    Sign-off    +19.9    -           +6.2      0         0    release run fails on record only
   trial-a9cf13d    xae_top    ECO         -121.0   -           -33.4     0         0    tree-stage partition views; stopped
   clean-6cee086    xae_slice  Sign-off    +14.8    -           +3.8      0         0    SIGNOFF PASS with --release
   clean-6cee086    xae_top    Sign-off    +45.2    -           +8.8      0         0    SIGNOFF PASS with --release
   ===============  =========  ==========  =======  ==========  ========  ========  ===  ===================================

Run ``place-0534a8b`` is ``make top-place`` from commit 0534a8b, with the
placement-stage timing repair at both levels. Its report excerpts, floorplan
check results and layout pictures are in ``runs/place-0534a8b/``.

The records of the runs that decided something are ``slice-place.rst``,
``top-place.rst``, ``slice-cts.rst``, ``slice-grt.rst``, ``top-cts.rst``,
``top-trunk.rst``, ``mutants.rst``, ``first-pass.rst``, ``supply-trials.rst``,
``eco-trials.rst``, ``margin-trial.rst``, ``clean-7951471.rst``,
``slice-trials.rst``, ``clean-1175498.rst``, ``top-reads.rst``,
``grt-bands.rst``, ``slice-hold.rst``, ``trunk-layers.rst``,
``top-clock.rst``, ``clean-a594483.rst``, ``trial-cebcff9.rst``,
``top-scan.rst``, ``clean-1aacbcd.rst``, ``skew-trials.rst`` (runs ``s1`` to
``s3``, ``t1``, ``s4``, ``s5``, ``t2`` and ``t3``), ``trunk-sinks.rst``,
``resume-9644a44.rst``, ``clean-d2ad4ae.rst``, ``reset-tap.rst``, ``port-buffers.rst``, ``clean-8a1558f.rst``, ``clean-b366d74.rst``, ``resume-b366d74.rst``, ``clean-4f2ab87.rst``, ``trial-a9cf13d.rst``, ``clean-6cee086.rst``, ``eco-trials.rst`` (runs
``h1``, ``e1``, ``e2``, ``e4``, ``clean-a666eee``'s ECO, ``h5``, ``r3``,
``s0`` and ``s1``) and
``clean-1aa452e.rst`` (with run ``h4``). Figures
of the ``first-pass``, ``eco-trials``, ``clean-*``, ``resume-*`` and
``trial-cebcff9`` sign-off rows are sign-off's (SS setup,
FF hold, extracted); the other ``trial-*`` rows give the flow's own
setup after the global route's repair, and the
``top-trunk`` overflow is after 15 iterations. Rows ``h5``, ``r3``, ``s0``
and ``s1`` give the flow's own figures on the routed database's extraction.
For global routing runs the overflow column gives congested cells in the
router's report after 20 iterations, except ``grt-block`` and
``grt-band045``, which give the final total in tracks. Setup and hold of the
``grt`` runs are those after the tree's repair, with placement parasitics,
except ``grt-bands``, ``slice-hold``, ``grt-cebcff9``, ``grt-leaves``,
``top-scan-grt``, ``top-regions-grt`` and ``top-reset-grt``, whose setup is at the end of the
global route stage, and ``topclock-0`` to ``topclock-2``, whose
figures are after a global route with the stage's settings but before its
repairs, timed again with the flow SDC. Runs ``s1`` and ``t1`` give
setup and hold at the end of the global route stage on its own parasitics
(``t1``'s detailed route was not timed), and ``s2`` and ``s3`` were judged
by the skew report alone. Runs ``s4`` and ``t2`` give setup and hold at
the end of the global route stage, and ``s5`` after its ECO on the flow's
own extraction, with the skew on the global routes and on its final
database.
Run ``topclock-grt`` is the global route stage on the tree of
``topclock-2``, with setup at the end of its setup repair and hold where its
hold repair was stopped, as its log gives them.
