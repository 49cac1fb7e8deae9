#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  The RTL's assertions in the sign-off benches of both levels
# ----------------------------------------------------------------------------
#
# Usage: tests/assertions/run.sh [BENCH_DIR...]
#
# Reads the benches that the sign-off command built and ran in make
# test-function (build/signoff/ci_top and ci_slice by default). Verilator
# compiles assertions unless it is given --no-assert, which the sign-off
# bench does not give; this test shows that every assertion of the RTL is
# in each model and that no run reports one failed.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -eq 0 ]; then
  set -- build/signoff/ci_top/bench build/signoff/ci_slice/bench
fi
python3 tests/assertions/check_assertions.py rtl "$@"
