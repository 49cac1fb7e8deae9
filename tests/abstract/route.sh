#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# route.sh  Router across an abstract, open and obstructed
# ----------------------------------------------------------------------------
#
# Usage: tests/abstract/route.sh MACRO LAYER OPEN_LEF OBSTRUCTED_LEF WORK [PLATFORM]
# Two nets must cross the open abstract on the layer's reserved tracks with
# no violation, and must not cross the obstructed one cleanly.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
macro=$1 layer=$2 open_lef=$3 obstructed_lef=$4 work=$5
platform=${6:-$root/build/platform/asap7}
kit_tracks=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/openRoad/make_tracks.tcl

for file in "$platform/lef/asap7_tech_1x_201209.lef" "$kit_tracks" "$open_lef" "$obstructed_lef"; do
  [ -s "$file" ] || { echo "FAIL: $file missing or empty"; exit 1; }
done

# The SoC's own track grid is the kit's, with every track
route() {
  mkdir -p "$work/$1"
  TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef ABSTRACT=$2 MACRO=$macro LAYER=$layer \
  TRACKS=$kit_tracks WORK=$work/$1 ITERATIONS=3 \
    timeout 3600 openroad -no_init -no_splash -threads 2 -exit "$root/tests/abstract/route.tcl" \
    > "$work/$1/route.log" 2>&1 || { echo "FAIL: route over $2 stopped, see $work/$1/route.log"; exit 1; }
  result=$(grep '^Route: ' "$work/$1/route.log") || { echo "FAIL: no result in $work/$1/route.log"; exit 1; }
  echo "$1: $result"
}

route open "$open_lef"
grep -q ', 2 of 2 nets across the macro, 0 violations$' <<<"$result" \
  || { echo "FAIL: the open abstract does not take both nets cleanly"; exit 1; }

route obstructed "$obstructed_lef"
grep -q ', 2 of 2 nets across the macro, 0 violations$' <<<"$result" \
  && { echo "FAIL: the obstructed abstract took both nets cleanly"; exit 1; }

echo "PASS: $macro on $layer, open abstract routed clean, obstructed one not"
