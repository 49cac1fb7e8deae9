#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Abstract check on an open and a blocked case
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${1:-$root/build/platform/asap7}
cases=$root/tests/cases/abstract
check=(python3 "$root/flow/signoff/check_abstract.py" --layers M6 M7
       --tech-lef "$platform/lef/asap7_tech_1x_201209.lef" --tracks "$platform/openRoad/make_tracks.tcl")

for file in "$platform/lef/asap7_tech_1x_201209.lef" "$platform/openRoad/make_tracks.tcl"; do
  [ -s "$file" ] || { echo "FAIL: $file missing, run make platform"; exit 1; }
done

# Open case
"${check[@]}" --lef "$cases/open.lef"

# Blocked case: the check must fail on exactly the blocked track
set +e
output=$("${check[@]}" --lef "$cases/blocked.lef")
status=$?
set -e
echo "$output"
faults=$(grep -c '^    M6 reserved track 0.656 um: obstruction' <<<"$output" || true)
if [ $status -eq 0 ] || [ "$faults" -ne 1 ] || ! grep -q '^FAIL: 1 faults' <<<"$output"; then
  echo "FAIL: the blocked case was not reported as one blocked reserved track (exit $status)"
  exit 1
fi
echo "PASS: open case passes, blocked case fails on its one reserved track"
