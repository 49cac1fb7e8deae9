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
placements exist. Clock trees, routing and the full sign-off run are open,
and every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | Placed setup WNS at SS with OCV, ideal clocks: partition 0.0 ps, top +54.1 ps | `place-0534a8b` |
| Tile rate | 4,096 cycles a tile | 4,096 | testbench `workload`, `signoff run --only bench` |
| Row latency | 14 cycles | 11 (west-most partitions), 8 (east-most) | `tests/row_latency/run.sh` |
| Partition size | 27,000 cells planned, 54,000 ceiling | 52,526 after synthesis, 53,505 placed | `place-0534a8b` |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 34,271 after synthesis, 38,809 placed | `place-0534a8b` |
| Outline | about 2.4:1 | 889.9 x 265.0 um, 3.36:1 | `place-0534a8b` |
| Partition utilization | 54% | 50.1% at placement | `place-0534a8b` |
| Channels | at most 12 um | 10 um | `place-0534a8b` |
| SLVT share | at most 32% of cells | 0.3% of the partition, 0.1% of the top, at placement | `place-0534a8b` |
| Mutants | 26 of 30, 14 of 20 | both bars pass at both levels | `make test` at 0534a8b |
| Coverage | 90% lines and branches | passes at both levels | `make test` at 0534a8b |
| Skew, IR drop, DRC, LVS, hold | see the specification | not measured yet | |

## Use

The tools are those of the machine image: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `SIGNOFF PASS` from it is a sign-off.

```
make test            # the checks that CI runs, about 50 minutes
make slice-place     # partition through placement
make top-place       # top level through placement
```

`build/` holds every result and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, design review |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `sim/` | Simulation models of the memory macros |
| `model/` | Bit-exact reference model and the case generator |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated cases, row latency test, four-state reset test |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks, platform rules, floorplan check |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Run table and run records |
