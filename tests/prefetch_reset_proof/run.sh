#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Proof that partition mutant 100 changes no output of xae_state_io
# ----------------------------------------------------------------------------
#
# Usage: tests/prefetch_reset_proof/run.sh [--bad]
#
# Mutant 100 of the partition's draw sets prefetch_load in reset. The proof
# compares the RTL's xae_state_io with that change, by k-induction on
# SymbiYosys with smtbmc and z3, under the conditions that
# prefetch_reset_miter.sv states. --bad proves against a change that the
# outputs show, and must fail. Exits non-zero unless SymbiYosys reports
# PASS (or, with --bad, FAIL with a counterexample from the initial reset).

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/prefetch_reset_proof${1:+_bad}
rm -rf "$work"
mkdir -p "$work"
python3 "$here/make_copies.py" "$root/rtl/xae_state_io.sv" "$work" "$@"
cp "$here/prefetch_reset_miter.sv" "$here/prefetch_reset.sby" "$work/"
cd "$work"
status=0
timeout 1200 sby -f prefetch_reset.sby > sby.log 2>&1 || status=$?
tail -3 sby.log
if [ "${1:-}" = "--bad" ]; then
  grep -q "DONE (FAIL" sby.log && grep -q "returned FAIL for basecase" sby.log \
    && { echo "PROOF FAILS ON THE BAD INPUT, AS IT MUST"; exit 0; }
  echo "PROOF DID NOT FAIL ON THE BAD INPUT"; exit 1
fi
[ "$status" -eq 0 ] && grep -q "DONE (PASS" sby.log && { echo "PROOF PASS"; exit 0; }
echo "PROOF FAIL"; exit 1
