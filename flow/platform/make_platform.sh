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

# Block pins in drawn metal as well as on the pin datatype. The DEF reader
# wrote them on the pin datatype alone, so in drawn metal every wire into a
# partition pin stopped 0.08 to 0.14 um short of the partition's own wire
# (run clean-1aacbcd).
sed -i -E "s/'(M[1-9])\.PIN : ([0-9]+)\/251'/'\1.PIN : \2\/251';'+\1.PIN : \2\/0'/g" \
  "$target.tmp/KLayout/asap7.lyt"
grep -q "'+M5.PIN : 50/0'" "$target.tmp/KLayout/asap7.lyt"

rm -rf "$target"
mv "$target.tmp" "$target"
