<!-- ------------------------------------------------------------------------
     README.md  Arnprior-XAE implementation repository
     ------------------------------------------------------------------------ -->

# Arnprior-XAE

Arnprior-XAE is the position-embedded cross-attention engine of a camera
bird's-eye-view detection SoC. It attends 512 object queries of one 32-wide
head over a frame of image tokens, after adding to each token key a position
embedding computed from its camera and pixel coordinate. Eight identical
hardened partitions (`xae_slice`, 64 queries each) sit under a top level
(`xae_top`) that holds the position encoder, the APB registers and the stream
ports. The block is built on ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Partition, final layout with its clock nets](runs/clean-d2ad4ae/xae_slice_clock.png)

Run `clean-6cee086` (`runs/clean-6cee086.rst`), `make signoff` from a
clean clone at 8 threads, passed sign-off at both levels with the release
bars: `signoff run signoff/xae_slice.toml --release` gave SIGNOFF PASS (29
checks) and `signoff run signoff/xae_top.toml --release` SIGNOFF PASS
(30 checks), each on the make's build from a checkout beside the
locked limits. The top's record in `runs/signoff.csv` was written from
that build (`--record`), since its layout changed. The make's own top
sign-off was stopped at its start in favour of these runs, so its verdict
file reads FAIL. Flat timing (setup +15.2 ps at SS, hold +3.8 ps at FF,
skew 67.8 ps), check_final, scan shift, reserved-track DRC, reset
X-propagation and row latency pass.

The block is still **not closed** on one requirement: the clock trunk
leaves its layers in short jogs (111.9 um in the partition and 100.6 um at
the top in `clean-6cee086`, 88.5 um in the partition at best), so the
manufacturability count is not zero after three approaches. It stands in
`signoff/pending` with its figures, and no release has been declared. The
hand-off views of this build were written and checked with `make handoff
HANDOFF_FROM=<its build> HANDOFF_RUN=clean-6cee086`.

The APB change that stops the `clk` side of the register handshake from
acting on a request, or loading its answer, in either reset (189e7e7) was
taken by laying the top out again, not by an ECO, so no ECO script or
patch belongs to it. The partition has no APB logic and repeated its
earlier layout figure for figure.

The top's flow constraints, once the tree is built, raise the max input
delays on `clk` by 30 ps, so that repair closes the inputs against the
flat view's later port reference, and lower the stream inputs' min delays
by 30 ps, so that global routing's hold repair covers the routed clock's
shift at the broadcast registers (`runs/trial-a9cf13d.rst`). The hold swaps
on the routed database (`flow/common/hold_swap.tcl`) stay in the flow and
found nothing to do in `clean-6cee086`.

The routed ECO (`flow/common/routed_eco.tcl`) stays off at both levels: on
the top of `clean-b366d74` its detailed route stopped with `DRT-1231`, a pin
without access point, at its third pass in three tries, each time on
another net that it had not changed (`runs/eco-trials.rst`, section 11).

RTL freeze: commit `379e5af`, the eight-lane design. Each partition has
eight INT8 lanes, one score every four cycles and 8,192 cycles a tile, and
the encoder works on batches of two keys with 16 multipliers. This is an RTL
change after the first freeze (`89c001a`), and its reason is the cell-count
report of the first synthesis: 52,526 cells a partition and 34,271 in the
top's own logic, against 27,000 and 16,000 planned (specification, section
9). The requirements accept eight lanes when trial synthesis runs over.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 800 MHz (1.25 ns) | sign-off setup at SS +14.8 ps, hold at FF +3.8 ps; SIGNOFF PASS with `--release` | `clean-6cee086` (as `clean-b366d74`, `clean-4f2ab87`) |
| Core clock, top | 800 MHz (1.25 ns) | sign-off setup at SS +45.2 ps, hold at FF +8.8 ps; SIGNOFF PASS with `--release` | `clean-6cee086` |
| Tile rate | 8,192 cycles a tile (eight lanes) | 8,192, every steady-state interval | sign-off bench, `clean-6cee086` |
| Row latency | 14 cycles | 11 at worst | `tests/row_latency/run.sh`, `clean-6cee086` |
| Partition size | 27,000 cells planned, 54,000 ceiling | 39,689 after synthesis, 42,798 placed, 48,136 final | `clean-6cee086` (as `clean-b366d74`) |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 31,559 after synthesis, 38,144 final | `clean-6cee086` |
| Outline | about 2.4:1; at most 21,830 um2 (partition) and 219,000 um2 (top) | 717.12 x 302.08 um, 2.37:1, 216,628 um2; partition 151.20 x 142.752 um, 21,584 um2 | `clean-6cee086` |
| Partition utilization | 54% | 55.4%, within the script's band of 52 to 56% | `clean-6cee086` |
| Channels | at most 12 um | 10.21 to 10.37 um | `clean-6cee086` |
| SLVT share | at most 32% of cells | 2.3% of 423,232 cells, every copy counted | `clean-6cee086` |
| Skew across levels | 100 ps | 67.8 ps at SS, 75.7 ps at FF (flat timing); partition alone 81.4 ps at SS on the global routes against its 70 ps part (`clean-b366d74`) | `clean-6cee086` |
| Clock-pin slew at TT | 60 ps | partition 39.6 ps, top 46.3 ps | `clean-6cee086` |
| Flat timing | no violation | `func` setup +15.2 ps at SS (inside a partition), hold +3.8 ps at FF; `shift` met | `clean-6cee086` |
| Manufacturability counts | 0, 0, 0 | reserved tracks 0 and padding 0 at both levels; trunk off its layers 111.9 um (partition) and 100.6 um (top); best figures 88.5 um (partition, `clean-8a1558f`) and 87.7 um (top, `clean-b366d74`) | `clean-6cee086` |
| Reserved-track DRC | no marker | passes at both levels (447 and 3,185 dummy wires) | `clean-6cee086` |
| Scan shift | every chain | passes, 8 chains (partition) and 21 chains (top) | `clean-6cee086` |
| DRC, LVS | no error | pass at both levels | `clean-6cee086` |
| Electrical (slew, capacitance, fanout) | Liberty and the limits | partition passes (worst slew 283.2 ps against 320 ps) | `clean-6cee086` |
| Electrical, top | Liberty and the limits | passes (worst slew 283.9 ps against 320 ps) | `clean-6cee086` |
| IR drop | 1% partition, 2% top | partition 0.86% (VDD) and 0.85% (VSS), `clean-b366d74`; top 1.43% (VDD) and 1.48% (VSS), `clean-6cee086`; both pass | both |
| Power | | 43.3 mW for one partition, 355.0 mW for the block (workload, TT) | `clean-6cee086` |
| Gate simulation | every run | passes at both levels (24 runs each) | `clean-6cee086` |
| Mutants | the limits' bars | pass at both levels (partition 30 of 30, 16 of 20 of control; top 28 of 30, 19 of 20 of control); survivors listed in `runs/mutants.rst` | `clean-6cee086` |
| Coverage | 90% lines and branches | partition 99.76% and 99.41%, top 99.89% and 99.75% | `clean-6cee086` |

## Known weaknesses

These are open and listed so that nobody takes them as covered.

- The RTL's assertions run in the sign-off command's bench, which Verilator
  builds with assertions on: all 18 were found in the models of both levels
  of one run, and none failed in the 12 runs of either. The mutant runs
  read the RTL without assertions, so none catches a mutant there, and the
  four-state reset test still drops the concurrent ones under Icarus
  (`runs/mutants.rst`).
- The bench's sweep of `rst_n` across a pending APB read (run
  `core_reset`, also `+test=apb_core_reset` alone) covers reads of one
  PARAM low half and of CTRL at the 8:1 clock ratio, with `rst_n` falling
  just after a `clk` edge. Writes pending at `rst_n`, reads of STATUS,
  FRAME_COUNT and PARAM high halves, other clock phases and ratios are not
  swept, and a refused read's data and wait states are not checked.
- After `presetn` is released, the first APB access takes two wait states.
  The interface specification (section 3) now states it by the edge of the
  setup phase, and the bench's `apb` and `poweron` runs check it at both
  levels' sign-off.
- OpenROAD's global router counts no M6 or M7 capacity over the hand-off
  abstracts, whose reserved tracks are open; only its detailed router finds
  them (`make handoff-route`). An SoC flow that derives capacity the same
  way will see the block as full.
- Mutant survivors: a bench of the partition alone (`tb/xae_slice_tb.sv`,
  an extra bench of the partition's sign-off) catches 92, 98 and 105, but
  counts only outside a release. Mutant 100 is proved to change no output
  under stated reset conditions (`tests/prefetch_reset_proof`), and still
  counts as a survivor. The top's survivors 1, 27 and 102 change nothing
  at the top's ports and stay (`runs/mutants.rst`, section 1).
- The partition's south pins keep the M5 beside them clear only through
  how both levels were routed (nothing within 1.125 um in run
  `clean-1aacbcd`, `runs/south-pins.rst`), and the kit deck's M5.S.3 and
  M5.S.4, grown along the tracks, cannot flag such a pair.
- The platform copy maps block pins to drawn metal, and in run
  `clean-d2ad4ae` every wire into a partition's south pin joins it in
  drawn M5 (in run `clean-1aacbcd` all 56 stopped 0.080 to 0.144 um short).
  The pin script then finds 16 markers of M5.S.5 (two M5 on adjacent
  tracks that run side by side for 22 nm), one pair at the same pin of
  each copy. Sign-off counts M5.S.5 among the rules that stock blocks break
  too and does not judge it; the pair's shapes were not read
  (`runs/south-pins.rst`).

- The top's global route stage does not repeat exactly at a fixed thread
  count: in runs `clean-b366d74` and `clean-4f2ab87` its repair read a
  total negative slack 0.017 ps apart from its first step, and the worst
  setup path ended 27 ps apart (`runs/clean-4f2ab87.rst`). The partition
  repeats figure for figure. Each new top build therefore takes its own
  record (`--record`), as in run `clean-6cee086`.
- The top's clock tree hangs the clock pins of both broadcast gates and two
  encoder gates on one leaf of the west strip, spread over about 30 x 200
  um, whose routed load came out four times its global-route estimate in
  run `trial-a9cf13d` (`runs/trial-a9cf13d.rst`). The flow covers the
  resulting hold shift on the stream inputs with a fixed 30 ps margin on
  their min input delays, and the flat view's later port reference with
  30 ps on the max input delays (run `clean-4f2ab87`), both taken from
  earlier runs rather than measured in the run itself. A leaf of its own
  for each far gate has not been tried.
- The hold swaps give RVT only to LVT and SLVT cells of the data path, so
  an endpoint whose path has no more such cells stays under the 8 ps margin
  (three endpoints, all above zero, in run `resume-b366d74`).
- The routed ECO's detailed route finds about 170 to 185 markers on the
  partition's own unchanged wires and cells (M1 and M2 spacing, most with
  VSS), which it cannot clear and which sign-off's DRC does not flag; as
  many appear with nothing changed. Run e10 left 320 such markers, most on
  the tree's balancing nets, and its database was not signed off. The stage counts only the markers that
  touch a net or cell that it changed. It resizes cells but cannot buffer,
  because buffering needs global route trees that a routed database read
  afresh lacks (`runs/eco-trials.rst`, section 8).

## Use

The tools are those of the machine image: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `SIGNOFF PASS` from it is a sign-off.

```
make test            # the checks that CI runs
make slice-final     # partition to GDS
make top-final       # top level to GDS, after the partition's views
make signoff         # both levels to GDS, signoff at both levels, own checks
make handoff         # hand-off views of both levels into build/handoff, with a manifest
make handoff-route   # router trial across the hand-off abstracts (30 to 40 min)
make pictures        # routed levels with their clock nets, and global route congestion
```

`make handoff` takes both levels' final databases and sign-off's
extraction of them (`HANDOFF_FROM=<build folder> HANDOFF_RUN=<run>` for
another build). For each level it writes GDS, the netlist with and without
physical cells, a LEF abstract whose M6 and M7 obstructions leave every
reserved track open, Liberty and SPEF at SS, FF and TT, SDC by mode, the
clock insertion and the manufacturability report.
`flow/signoff/check_abstract.py` checks the abstract, and must first fail
on the blocked case in `tests/cases/abstract`. `build/handoff/MANIFEST`
names the run, the commit and every file's checksum. The abstract that the
top's flow reads is unchanged.

`build/` holds every result and is not committed.

Besides `signoff`, `make signoff` runs the project's own checks of what the
requirements list beside it: the scan shift simulation (`tests/scan_shift`),
the four-state reset simulation, flat timing and skew across the levels,
utilization, channels, outline and Vt mix, the three manufacturability
counts, the DRC with dummy wires on the reserved tracks, and the row latency
test (`flow/signoff`, `tests`). The reserved-track DRC runs only the kit
deck's V5, M6, V6, M7 and V7 rules, because the full deck had not finished
one latch-up rule after 53 minutes on the partition.

The partition's output registers are placed at the edge of their ports before
global placement (`flow/xae_slice/edge_registers.tcl`), and the top's core
reset pipeline in the middle of the central channel
(`flow/xae_top/reset_registers.tcl`). Clock trunk guides that the global
router left below the clock layers are moved back onto them before
detailed routing (`flow/common/clock_guides.tcl`).

The partition's clock tree and the top's clock trunk are the project's own
hooks (`flow/common/post_cts.tcl`, `flow/common/balance_leaves.tcl`,
`flow/xae_top/clock_trunk.tcl`, `flow/xae_top/trunk_delay.tcl`). The top's
trunk runs from the north `clk` port down to the central channel and along
it to a tap for each column of partitions and a tap in each strip. The tree
builder builds only the strips' trees below their taps, and the strip runs
are delayed to the partitions' mean register arrival, as the partition's
views record it (`runs/top-clock.rst`). At both levels a leaf whose
registers span more than 40 um is cut in parts, and the scan chains are
stitched again along the tree once it is built, at the top with each chain
taking its share of both strips (`flow/common/scan_leaves.tcl`). The
partition's memories are clocked from taps higher in its tree
(`flow/common/memory_skew.tcl`).
After the global route stage's hold repair, design rules are repaired once
more at a wider slew margin (`flow/common/post_global_route.tcl`).

After detailed routing, an `eco` stage repairs the routed database in up
to three sessions. The first (`flow/common/eco.tcl`) repairs setup on the
routed database's own extraction by threshold-voltage swaps alone, and
gives the drivers of nets near the slew limit their SLVT flavour, so that no
cell moves and no wire changes. At the top, the second
(`flow/common/hold_swap.tcl`, set by `XAE_HOLD_SWAP_xae_top`) reads the
first one's SPEF and gives cells on paths short of the 8 ps hold margin
their RVT flavour, where the cell keeps the setup margin and no pin goes
over the slew limit. The third (`flow/common/routed_eco.tcl`, on with
`XAE_ROUTED_ECO=1`) resizes cells on paths still short of the setup margin,
puts delay buffers at endpoints short of the hold margin, places only those
cells, and routes again only the nets whose pins changed and those that
cross the changed cells. It fails on worse setup, hold or slew, on an
unrouted net, or on a routing marker that touches what it changed
(`runs/eco-trials.rst`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `sim/` | Simulation models of the memory macros |
| `model/` | Bit-exact reference model and the case generator |
| `tb/` | Self-checking testbenches of the top level and of the partition alone |
| `tests/` | Generated cases, row latency, four-state reset and scan shift tests, proof of a mutant |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks, platform rules, floorplan check, own sign-off scripts |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Run table and run records |
