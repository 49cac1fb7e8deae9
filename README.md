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

![Partition, final layout](runs/clean-1175498/xae_slice_final.png)

The block is **not signed off**. The latest `make signoff` from a clean
checkout is run `clean-1175498` (`runs/clean-1175498.rst`), which took both
levels to GDS and through every check. The partition's sign-off meets setup
inside the partition and fails only on a pending row for IR drop, which now
passes (0.88%); it stays open on four outputs 2.9 ps short, hold at FF on
memory write data, slew and clock-pin slew. The top's sign-off fails on IR
drop (4.25% against 2%) and stays open on setup (-31.4 ps), hold
(-99.5 ps at FF), port-register skew and slew; its registers are clocked
up to 295 ps apart after routing. The changes made after 1175498 (lane
copies of the select registers, the chain output registers at the east
edge, clock trunk guides on their layers, leaf buffers for registers on
branch nets, a memory hold margin in the flow and delay cells kept out of
the ECO swaps) have been judged at global routing and, for the last, on
one routed partition (`runs/slice-trials.rst`). Every open item stands in
`signoff/pending` with its figure.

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
| Core clock | 800 MHz (1.25 ns) | Sign-off setup at SS: partition met inside, -2.9 ps on 4 of 546 outputs; top -31.4 ps. Hold at FF: partition -11.9 ps, top -99.5 ps | `clean-1175498` |
| Setup after the ECO stage | | partition -163.9 to -17.7 ps on the flow's extraction by 1,056 threshold-voltage swaps | `clean-1175498` |
| Tile rate | 8,192 cycles a tile (eight lanes) | 8,192, every steady-state interval | testbench `workload` and `tokrate`, commit 79c4e32 |
| Row latency | 14 cycles | 11 at worst | `tests/row_latency/run.sh`, `clean-1175498` and at c1d6d2a |
| Partition size | 27,000 cells planned, 54,000 ceiling | 39,689 after synthesis, 42,512 placed (sixteen lanes: 51,822 and 69,839 final) | `synth-2f7cdd8`, `grt-bands` |
| Top size (own logic) | 16,000 planned, 32,000 ceiling | 31,524 after synthesis (batch of four: 41,837 in the same flow) | `synth-cadba4a` |
| Outline | about 2.4:1 | 794.88 x 319.36 um, 2.49:1, 253,853 um2 | `clean-1175498` |
| Partition utilization | 54% | 56.0%, over the script's band of 52 to 56% after the hold repair's area | `clean-1175498` |
| Channels | at most 12 um | 10.21 to 10.37 um | `clean-1175498` |
| SLVT share | at most 32% of cells | 2.4% of 616,205 cells, every copy counted | `clean-1175498` |
| Skew across levels | 100 ps | 295.1 ps at SS, 216.3 ps at FF (flat timing) | `clean-1175498` |
| Flat timing | no violation | setup -33.5 ps at SS; hold -70.1 ps at SS, -99.5 ps at FF; hops between levels: hold -2.4 ps at FF (row, u_slice7 to top) | `clean-1175498` |
| Manufacturability counts | 0, 0, 0 | reserved tracks 0, padding 0; trunk off its layers 198.7 um (partition) and 1,343.6 um (top) | `clean-1175498` |
| Reserved-track DRC | no marker | partition passes; top 36 markers, M6.S.4 | `clean-1175498` |
| Scan shift | every chain | passes, 8 chains (partition), 21 chains (top, run again alone after a simulator build failure) | `clean-1175498` |
| DRC, LVS | no error | pass at both levels | `clean-1175498` |
| IR drop | 1% partition, 2% top | partition 0.88% VDD, 0.85% VSS; top 4.25% VDD, 4.26% VSS (it passed in `clean-7951471`) | `clean-1175498` |
| Power | | 46.6 mW for one partition (workload, TT) | `clean-1175498` |
| Gate simulation | every run | passes at both levels (24 runs each) | `clean-1175498` |
| Mutants | the limits' bars | pass at both levels; survivors listed in `runs/mutants.rst` | `make test-function` at c1d6d2a, `clean-1175498` (partition) |
| Coverage | 90% lines and branches | partition 99.7% and 99.4%, top 99.9% and 99.7% | `make test` at 89c001a |

## Known weaknesses

These are open and listed so that nobody takes them as covered.

- The RTL's assertions may run in no simulation. The four-state reset test
  drops the concurrent ones under Icarus, and whether the sign-off
  command's bench compiles them in was not confirmed.
- After `presetn` is released, the first APB access takes two wait states,
  which the interface specification does not state.
- The top's LEF abstract blocks M6 and M7 whole, so the reserved tracks are
  not open to the SoC in that view, although the layout keeps them free.
- Mutants 98 and 105 change only what is seen at the partition's own ports,
  and no bench drives a partition alone (`runs/mutants.rst`).
- The tip-to-tip rule on M5 at the partition's south pins has not been
  judged by a run of its own.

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
make handoff         # hand-off views of both levels into build/handoff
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

The partition's chain output registers are placed at its east edge before
global placement (`flow/xae_slice/east_registers.tcl`), and clock trunk
guides that the global router left below the clock layers are moved back
onto them before detailed routing (`flow/common/clock_guides.tcl`).

The partition's clock tree and the top's clock trunk are the project's own
hooks (`flow/common/post_cts.tcl`, `flow/common/balance_leaves.tcl`,
`flow/xae_top/clock_trunk.tcl`, `flow/xae_top/trunk_delay.tcl`). The top's
trunk runs from the north `clk` port down to the central channel and along
it to a tap for each column of partitions and a tap in each strip. The tree
builder builds only the strips' trees below their taps, and the strip runs
are delayed to the partitions' mean register arrival, as the partition's
views record it (`runs/top-clock.rst`).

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
