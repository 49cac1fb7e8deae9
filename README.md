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

![Placed partition, memories in three columns](runs/slice-place/xae_slice_place.png)

The block is **not signed off**. The RTL, the testbench and both levels'
placements exist. Clock trees, routing and the full sign-off run are open.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | Placed setup WNS at SS with OCV, ideal clocks: partition -2.3 ps, top +64.4 ps | `repair`, `strips` (runs/) |
| Tile rate | 4,096 cycles a tile | 4,096 | testbench `workload`, `signoff run --only bench` |
| Row latency | 14 cycles | 11 (west-most partitions), 8 (east-most) | `tests/row_latency/run.sh` |
| Partition size | 27,000 cells planned, 54,000 ceiling | 52,526 after synthesis, 53,507 placed | `repair` |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 34,271 after synthesis, 38,780 placed | `strips` |
| Outline | about 2.4:1 | 889.9 x 265.0 um, 3.36:1 | `strips` |
| Partition utilization | 54% | 50.1% at placement | `repair` |
| Channels | at most 12 um | 10 um | `strips` |
| SLVT share | at most 32% of cells | 0.2% of the partition at placement | `repair` |
| Mutants | 26 of 30, 14 of 20 | top 26 and 18, partition 29 and 15 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | passes at both levels | `signoff run --only coverage` |
| Skew, IR drop, DRC, LVS, hold | see the specification | not measured yet | |

## Use

The tools are those of the machine image: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `SIGNOFF PASS` from it is a sign-off.

```
make test            # the checks that CI runs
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
