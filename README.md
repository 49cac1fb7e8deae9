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

![Placed partition, memories in three columns](runs/place-0534a8b/xae_slice_place.png)

The block is **not signed off**. The RTL, the testbench and both levels'
placements and clock trees exist. The partition is being routed; the top's
clock tree leaves its registers hundreds of picoseconds ahead of the
partitions' registers, and its timing is open. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | Partition after tree and repair, SS with OCV, placement parasitics: setup +0.007 ps, hold met. Top after tree: setup -969 ps | `runs/slice-cts.rst`, `runs/runs.rst` |
| Tile rate | 4,096 cycles a tile | 4,096 | testbench `workload`, `signoff run --only bench` |
| Row latency | 14 cycles | 11 (west-most partitions), 8 (east-most) | `tests/row_latency/run.sh` |
| Partition size | 27,000 cells planned, 54,000 ceiling | 52,526 after synthesis | `place-0534a8b` |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 34,271 after synthesis | `place-0534a8b` |
| Outline | about 2.4:1 | 768.96 x 319.36 um, 2.41:1 | top floorplan at b394dce |
| Partition utilization | 54% | 54.4% after tree and hold repair | `runs/slice-cts.rst` |
| Channels | at most 12 um | 10.2 to 10.4 um | `flow/signoff/check_final.py` on the placed databases |
| SLVT share | at most 32% of cells | 0.4% of 489,417 placed cells, every copy counted | same |
| Skew across levels | 100 ps | partition alone 30 ps at SS; across levels not met (top) | `runs/slice-cts.rst` |
| Mutants | 26 of 30, 14 of 20 | both bars pass at both levels | `make test` at 0534a8b |
| Coverage | 90% lines and branches | passes at both levels | `make test` at 0534a8b |
| IR drop, DRC, LVS, three counts | see the specification | not measured on routed databases yet | |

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
