#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_platform.sh  Run-time ASAP7 platform with the product rules
# ----------------------------------------------------------------------------
set -euo pipefail

kit="$1"
target="$2"
here="$(cd "$(dirname "$0")" && pwd)"

# Fresh copy of the kit
rm -rf "$target.tmp"
mkdir -p "$(dirname "$target")"
cp -r "$kit" "$target.tmp"
chmod -R u+w "$target.tmp"

# One track in five on M6 and M7 is left to the SoC
python3 "$here/reserve_tracks.py" \
  --tech-lef "$kit/lef/asap7_tech_1x_201209.lef" \
  --layers M6 M7 \
  --period 5 \
  "$kit/openRoad/make_tracks.tcl" > "$target.tmp/openRoad/make_tracks.tcl"

rm -rf "$target"
mv "$target.tmp" "$target"
