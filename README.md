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

![Partition, final layout](runs/clean-1aacbcd/xae_slice_final.png)

The block is **not signed off**. The latest `make signoff` from a clean
checkout is run `clean-1aacbcd` (`runs/clean-1aacbcd.rst`), which carries
the fixes read from run `clean-a594483`: memory clocks and scan chains
along the tree, strip taps on the top's trunk, the reset pipeline in the
central channel, leaf cuts and a design repair after the hold repair.

The partition's sign-off left four items on one to eight pins each: an
output 9.8 ps short of setup, one scan hop 14.5 ps short of hold at FF,
one pin 0.6 ps over the slew limit, and clock-pin slew and port skew on
the east edge's row registers. The last three come from a fault of the
leaf cut, which commit e3813b2 fixes after the run. Register setup, IR
drop, DRC, LVS, equivalence, gate simulation, coverage and mutants passed.

At the top, setup, clocks, IR drop, DRC, LVS, gate simulation, mutants
and the scan shift simulation passed. One scan input's first flop misses
hold by 21.1 ps at FF, and one encoder net is 97 ps over the slew limit.
Flat timing met setup at both corners and every hop between the levels.
Skew across the levels is 196.2 ps against 100 ps, made of the
partitions' own spread, the columns' offset and the partition memories'
early clocks. The clock trunk still leaves its layers in short jogs
(`runs/trunk-layers.rst`). Every open item stands in `signoff/pending`
with its figure.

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
| Core clock, partition | 800 MHz (1.25 ns) | sign-off setup at SS met on registers, -9.8 ps on 1 of 546 outputs; hold -14.5 ps at FF on 1 endpoint | `clean-1aacbcd` |
| Core clock, top | 800 MHz (1.25 ns) | sign-off setup at SS met; hold -21.1 ps at FF on 4 endpoints (scan_in[18] into its chain's first flop) | `clean-1aacbcd` |
| Tile rate | 8,192 cycles a tile (eight lanes) | 8,192, every steady-state interval | sign-off bench, `clean-1aacbcd` |
| Row latency | 14 cycles | 11 at worst | `tests/row_latency/run.sh`, `clean-1aacbcd` |
| Partition size | 27,000 cells planned, 54,000 ceiling | 39,689 after synthesis, 42,384 placed, 46,168 final | `clean-1aacbcd` |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 31,524 after synthesis, 34,151 placed, 37,018 final | `clean-1aacbcd` |
| Outline | about 2.4:1 | 708.48 x 302.08 um, 2.35:1, 214,018 um2 | `clean-1aacbcd` |
| Partition utilization | 54% | 55.4%, within the script's band of 52 to 56% | `clean-1aacbcd` |
| Channels | at most 12 um | 10.21 to 10.37 um | `clean-1aacbcd` |
| SLVT share | at most 32% of cells | 2.7% of 406,362 cells, every copy counted | `clean-1aacbcd` |
| Skew across levels | 100 ps | 196.2 ps at SS, 153.0 ps at FF (flat timing; flip-flops alone 120.6 ps at SS) | `clean-1aacbcd` |
| Flat timing | no violation | setup met at SS and FF; hold -14.5 ps at FF on 9 scan inputs; every hop between the levels met | `clean-1aacbcd` |
| Manufacturability counts | 0, 0, 0 | reserved tracks 0 and padding 0 at both levels; trunk off its layers 117.0 um (partition) and 220.3 um (top) | `clean-1aacbcd` |
| Reserved-track DRC | no marker | passes at both levels (447 and 3,158 dummy wires) | `clean-1aacbcd` |
| Scan shift | every chain | passes, 8 chains of 617 (partition) and 21 chains (top) | `clean-1aacbcd` |
| DRC, LVS | no error | pass at both levels | `clean-1aacbcd` |
| IR drop | 1% partition, 2% top | passes at both levels | `clean-1aacbcd` |
| Power | | 42.9 mW for one partition (workload, TT) | `clean-1aacbcd` |
| Gate simulation | every run | passes at both levels (24 runs each) | `clean-1aacbcd` |
| Mutants | the limits' bars | pass at both levels; survivors listed in `runs/mutants.rst` | `clean-a594483`, `make test` |
| Coverage | 90% lines and branches | partition 99.76% and 99.41%, top 99.89% and 99.75% | `make test` at 79c4e32 |

## Known weaknesses

These are open and listed so that nobody takes them as covered.

- The RTL's assertions run in the sign-off command's bench, which Verilator
  builds with assertions on: all 18 were found in the models of both levels
  of one run, and none failed in the 12 runs of either. The mutant runs
  read the RTL without assertions, so none catches a mutant there, and the
  four-state reset test still drops the concurrent ones under Icarus
  (`runs/mutants.rst`).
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
- In run `clean-1aacbcd` the partitions' pins are in the GDS on the pin
  datatype only, so in drawn metal the top's and the partition's wires into
  every pin end 0.080 to 0.144 um apart (`runs/south-pins.rst`). Sign-off's
  DRC reads drawn metal and its LVS traces to the abstract's pins, so
  neither sees the gap. The platform copy now maps block pins to drawn
  metal too (read back from that run's partition DEF, the `clk` pin joins
  its wire), but no full run has been made with it.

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

The partition's chain output registers are placed at its east edge before
global placement (`flow/xae_slice/east_registers.tcl`), and the top's core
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

After detailed routing, an `eco` stage (`flow/common/eco.tcl`) repairs
setup on the routed database's own extraction by threshold-voltage swaps
alone, and gives the drivers of nets near the slew limit their SLVT
flavour, so that no cell moves and no wire changes. It fails if any cell
changed more than its flavour or any routed net lost its wires. Repair with
buffers and rerouting was tried and stopped (`runs/eco-trials.rst`).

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
