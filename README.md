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

![Partition, final layout](runs/first-pass/xae_slice_final.png)

The block is **not signed off**. Both levels have been taken to GDS and
through the sign-off command once (run `first-pass`, `runs/first-pass.rst`).
Both end `SIGNOFF FAIL`: the partition on its last 50 ps of setup, 18 ps of
hold, slew, port skew and IR drop, and the top on its timing against the
partition's final views, slew on the clock gates' test enable and an
assertion that stops gate simulation. Every open item stands in
`signoff/pending` with its figure.

RTL freeze: commit `89c001a`. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | Sign-off setup at SS: partition -49.6 ps, top -132 ps. Hold at FF: partition -17.7 ps, top -40.9 ps | `first-pass` |
| Tile rate | 4,096 cycles a tile | 4,096 | testbench `workload`, `signoff run --only bench` |
| Row latency | 14 cycles | 11 at worst | `tests/row_latency/run.sh`, `first-pass` |
| Partition size | 27,000 cells planned, 54,000 ceiling | 52,526 after synthesis | `place-0534a8b`, sign-off `size` passes |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 34,271 after synthesis | `place-0534a8b`, sign-off `size` passes |
| Outline | about 2.4:1 | 794.88 x 319.36 um, 2.49:1, 253,853 um2 | `first-pass` |
| Partition utilization | 54% | 55.7% | `first-pass` |
| Channels | at most 12 um | 10.21 to 10.37 um | `first-pass` |
| SLVT share | at most 32% of cells | 1.3% of 610,912 cells, every copy counted | `first-pass` |
| Skew across levels | 100 ps | 220.7 ps at SS, 152.6 ps at FF (flat timing) | `first-pass` |
| Manufacturability counts | 0, 0, 0 | reserved tracks 0, trunk off its layers 233 um (partition) and 763 um (top), padding 0 | `first-pass` |
| Reserved-track DRC | no marker | partition passes; top 264 markers (M6.S.1) | `first-pass` |
| Scan shift | every chain | passes, 8 chains (partition), 21 chains (top) | `first-pass` |
| DRC, LVS | no error | partition passes both; top LVS passes, top DRC 140 markers on M5 to M7 (bends) | `first-pass` |
| IR drop | 1% partition, 2% top | partition 1.59% VDD, 1.64% VSS; top passes | `first-pass` |
| Power | | 47.1 mW for one partition (workload, TT) | `first-pass` |
| Mutants | the limits' bars | pass at both levels; survivors listed in `runs/mutants.rst` | `make test` at e2f755f |
| Coverage | 90% lines and branches | partition 99.7% and 99.4%, top 99.9% and 99.7% | `make test` at 89c001a |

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
```

`build/` holds every result and is not committed.

Besides `signoff`, `make signoff` runs the project's own checks of what the
requirements list beside it: the scan shift simulation (`tests/scan_shift`),
the four-state reset simulation, flat timing and skew across the levels,
utilization, channels, outline and Vt mix, the three manufacturability
counts, the DRC with dummy wires on the reserved tracks, and the row latency
test (`flow/signoff`, `tests`). The reserved-track DRC runs only the kit
deck's V5, M6, V6, M7 and V7 rules, because the full deck had not finished
one latch-up rule after 53 minutes on the partition.

The partition's clock tree and the top's clock trunk are the project's own
hooks (`flow/common/post_cts.tcl`, `flow/common/balance_leaves.tcl`,
`flow/xae_top/clock_trunk.tcl`). The top's trunk runs from the north `clk`
port down to the central channel and along it to a tap for each column of
partitions, and the top's registers are delayed to the partitions' mean
register arrival, as the partition's views record it.

After detailed routing, an `eco` stage (`flow/common/eco.tcl`) repairs
setup on the routed database's own extraction by threshold-voltage swaps
alone, so that no cell moves and no wire changes, and it fails if any cell
changed more than its flavour or any routed net lost its wires. Repair with
buffers and rerouting was tried and stopped (`runs/eco-trials.rst`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `sim/` | Simulation models of the memory macros |
| `model/` | Bit-exact reference model and the case generator |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated cases, row latency, four-state reset and scan shift tests |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks, platform rules, floorplan check, own sign-off scripts |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Run table and run records |
