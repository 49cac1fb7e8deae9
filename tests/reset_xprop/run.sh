#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RESET_XPROP_BUILD:-$root/build/reset_xprop}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

fail() {
  echo "RESET XPROP FAIL"
  exit 1
}

# The kit's ICGx1 model is read in place. Icarus makes the delayed nets of
# its timing checks plain copies of the pins, so the latch works as drawn.
[ -r "$kit_cells" ] || { echo "missing $kit_cells"; fail; }

# Concurrent assertions in the RTL are dropped, since Icarus has no support
# for them. The immediate ones still run.
iverilog -g2012 -gsupported-assertions -s xae_reset_xprop_tb -o "$work/sim.vvp" \
  "$root/tests/reset_xprop/xae_reset_xprop_tb.sv" \
  "$root"/rtl/*.sv "$root"/sim/*.sv "$kit_cells" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail; }

vvp -n "$work/sim.vvp" "$@" > "$work/run.log" 2>&1
status=$?
grep -m 10 "^ERROR: " "$work/run.log"
grep -v -e "^RESET XPROP " -e "^ERROR: " -e "^ *Time: " "$work/run.log"

# An assertion in the RTL that fires on the idle ports fails the run too
if grep -q "^ERROR: " "$work/run.log"; then
  fail
fi

if [ "$status" -eq 0 ] && grep -qx "RESET XPROP PASS" "$work/run.log"; then
  echo "RESET XPROP PASS"
  exit 0
fi
fail
