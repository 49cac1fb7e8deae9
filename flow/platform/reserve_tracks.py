#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reserve_tracks.py  Track script keeping four tracks in five
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def layer_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--period", type=int, required=True)
    parser.add_argument("tracks")
    args = parser.parse_args()

    directions = layer_directions(args.tech_lef)
    pattern = re.compile(
        r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
        r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)\s*$")
    done = set()

    for line in open(args.tracks):
        match = pattern.match(line.strip())
        if not match or match.group(1) not in args.layers:
            sys.stdout.write(line)
            continue

        layer = match.group(1)
        x_offset, x_pitch, y_offset, y_pitch = (float(v) for v in match.groups()[1:])
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            sys.exit(f"no routing direction for {layer} in {args.tech_lef}")

        # Track 0 of every period stays empty, so the pattern starts at the die origin
        for index in range(1, args.period):
            if directions[layer] == "HORIZONTAL":
                offset = y_offset + index * y_pitch
                print(f"make_tracks {layer} -x_offset {x_offset:.3f} -x_pitch {x_pitch:.3f}"
                      f" -y_offset {offset:.3f} -y_pitch {args.period * y_pitch:.3f}")
            else:
                offset = x_offset + index * x_pitch
                print(f"make_tracks {layer} -x_offset {offset:.3f} -x_pitch {args.period * x_pitch:.3f}"
                      f" -y_offset {y_offset:.3f} -y_pitch {y_pitch:.3f}")
        done.add(layer)

    missing = set(args.layers) - done
    if missing:
        sys.exit(f"no make_tracks line for {' '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
