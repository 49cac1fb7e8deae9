#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_abstract.py  Hand-off abstract with the reserved tracks open
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys

PERIOD_TRACKS = 5


def microns(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def strips(track, die):
    """Obstructed spans across the tracks, each reaching the edges of its four block tracks."""
    horizontal = track["direction"] == "HORIZONTAL"
    low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
    period = track["period"]
    pitch = period // PERIOD_TRACKS
    edge = pitch - track["width"] // 2
    first = track["reserved"] + ((low - track["reserved"]) // period - 1) * period
    spans = []
    for centre in range(first, high + period, period):
        start, end = max(centre + edge, low), min(centre + period - edge, high)
        if start < end:
            spans.append((start, end))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--tracks", required=True, help="reserved tracks, from manufacturability.py --tracks-json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.tracks) as source:
        tracks = json.load(source)
    dbu = tracks["dbu"]
    die = tracks["die"]
    whole = [microns(v, dbu) for v in die]
    layers = {track["name"]: track for track in tracks["layers"]}
    if not layers:
        sys.exit(f"Abstract: no reserved layer in {args.tracks}")

    lines = open(args.lef).read().split("\n")
    out = []
    done = set()
    in_obs = False
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words == ["END"]:
            in_obs = False
        heading = re.match(r"^(\s*)LAYER\s+(\S+)\s*;\s*$", line)
        if not (in_obs and heading and heading.group(2) in layers):
            out.append(line)
            index += 1
            continue

        # The bloated abstract has one rectangle over the whole die on
        # every layer it uses, which is replaced by the strips between the
        # reserved tracks. Their rule width is the layer's wire width, so a
        # router keeps the minimum spacing to them and a minimum-width wire
        # fits on the reserved track.
        name = heading.group(2)
        rect = lines[index + 1].split() if index + 1 < len(lines) else []
        if rect[:1] != ["RECT"] or rect[1:5] != whole or (index + 2 < len(lines) and
                                                          lines[index + 2].split()[:1] == ["RECT"]):
            sys.exit(f"Abstract: {name} obstruction of {args.lef} is not one rectangle over the die "
                     f"({' '.join(whole)})")
        track = layers[name]
        indent = re.match(r"^(\s*)", lines[index + 1]).group(1)
        out.append(f"{heading.group(1)}LAYER {name} DESIGNRULEWIDTH {microns(track['width'], dbu)} ;")
        for start, end in strips(track, die):
            if track["direction"] == "HORIZONTAL":
                box = (die[0], start, die[2], end)
            else:
                box = (start, die[1], end, die[3])
            out.append(f"{indent}RECT  {' '.join(microns(v, dbu) for v in box)} ;")
        done.add(name)
        index += 2

    missing = set(layers) - done
    if missing:
        sys.exit(f"Abstract: no obstruction on {' '.join(sorted(missing))} in {args.lef}")
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"Abstract: {args.out}, reserved tracks open on {' '.join(sorted(done))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
