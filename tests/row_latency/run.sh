#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the row latency test
# ----------------------------------------------------------------------------
#
# Usage: tests/row_latency/run.sh [+case=NAME] [+bound=CYCLES]
# Exits non-zero when a measured row takes longer than the bound.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ROW_LATENCY_BUILD:-$root/build/row_latency}
mkdir -p "$work"

# The kit's model of the clock gate reads its inputs through the delayed
# nets of its timing checks, which Verilator leaves undriven, so a
# functional model of the cell is written here.
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

verilator --binary --timing -Wno-fatal -j 4 \
  --top-module xae_row_latency_tb -Mdir "$work/obj" -o sim \
  "$root/tests/row_latency/xae_row_latency_tb.sv" \
  "$root"/rtl/*.sv "$root"/sim/*.sv "$work/icg_model.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

cd "$root"
"$work/obj/sim" "$@" | tee "$work/run.log"
grep -q "^ROW LATENCY PASS" "$work/run.log"
