#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py  Reserved tracks open in a LEF abstract
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from decimal import Decimal

PERIOD_TRACKS = 5


class Unjudged(Exception):
    pass


def nm(text):
    """Microns as written in a LEF file, to integer nanometres."""
    value = Decimal(text) * 1000
    if value != value.to_integral_value():
        raise Unjudged(f"{text} um is off the 1 nm grid")
    return int(value)


# ============================================================================
# Technology rules
# ============================================================================

def layer_rules(tech_lef, names):
    """Direction, pitch, width and spacing table of each named layer."""
    rules = {}
    layer = None
    in_table = False
    for line in open(tech_lef):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        heading = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if heading and layer is None:
            layer = heading.group(1)
            rules[layer] = {"table": []}
            continue
        if layer is None:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
            in_table = False
            continue
        if layer not in names:
            continue
        entry = rules[layer]
        if words[0] == "DIRECTION":
            entry["direction"] = words[1]
        elif words[0] == "PITCH":
            entry["pitch"] = nm(words[1])
        elif words[0] == "WIDTH" and not in_table:
            entry["width"] = nm(words[1])
        elif words[0] == "SPACING" and len(words) >= 3 and words[2] == ";":
            entry["spacing"] = nm(words[1])
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            entry["table"].append((nm(words[1]), nm(words[2])))
            in_table = words[-1] != ";"

    for name in names:
        entry = rules.get(name)
        if entry is None:
            raise Unjudged(f"{name} is not in {tech_lef}")
        missing = [key for key in ("direction", "pitch", "width", "spacing") if key not in entry]
        if missing:
            raise Unjudged(f"{name} has no {' '.join(missing)} in {tech_lef}")
    return {name: rules[name] for name in names}


def spacing_for(rule, width):
    """Spacing that the layer asks next to a shape of this width."""
    spacing = rule["spacing"]
    for above, value in rule["table"]:
        if width >= above:
            spacing = value
    return spacing


# ============================================================================
# Reserved tracks from the platform's track script
# ============================================================================

def reserved_residues(tracks_tcl, rules):
    """Reserved offset and period of each layer: the residue missing from its patterns."""
    pattern = re.compile(r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)\s*$")
    patterns = {name: [] for name in rules}
    for line in open(tracks_tcl):
        match = pattern.match(line.strip())
        if match and match.group(1) in rules:
            x_offset, x_pitch, y_offset, y_pitch = (nm(v) for v in match.groups()[1:])
            if rules[match.group(1)]["direction"] == "HORIZONTAL":
                patterns[match.group(1)].append((y_offset, y_pitch))
            else:
                patterns[match.group(1)].append((x_offset, x_pitch))

    reserved = {}
    for name, found in patterns.items():
        pitch = rules[name]["pitch"]
        period = PERIOD_TRACKS * pitch
        if len(found) != PERIOD_TRACKS - 1 or any(step != period for _, step in found):
            raise Unjudged(f"{name} has {len(found)} track patterns in {tracks_tcl}, "
                           f"expected {PERIOD_TRACKS - 1} of period {period} nm")
        residues = {offset % period for offset, _ in found}
        first = min(residues)
        missing = [(first + k * pitch) % period for k in range(PERIOD_TRACKS)]
        missing = [r for r in missing if r not in residues]
        if len(residues) != PERIOD_TRACKS - 1 or len(missing) != 1:
            raise Unjudged(f"{name} track residues {sorted(residues)} leave no single gap")
        reserved[name] = (missing[0], period)
    return reserved


# ============================================================================
# Abstract
# ============================================================================

def read_abstract(path, names):
    """Size, obstructions and pin shapes on the named layers, with each OBS layer's rule width."""
    macro = None
    size = None
    obstructions = {name: [] for name in names}
    rule_widths = {}
    pins = {name: [] for name in names}
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise Unjudged(f"{path}:{number}: a second MACRO")
            macro = words[1]
        elif keyword == "SIZE" and section is None:
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "PORT":
            section = "PORT"
        elif keyword == "END" and section in ("OBS", "PORT") and len(words) == 1:
            section = None
            layer = None
        elif section is not None and keyword == "LAYER":
            layer = words[1]
            if section == "OBS" and layer in names:
                extra = words[2:words.index(";")]
                if extra[:1] == ["DESIGNRULEWIDTH"]:
                    rule_widths.setdefault(layer, set()).add(nm(extra[1]))
                elif extra:
                    raise Unjudged(f"{path}:{number}: unparsed line: {line.strip()}")
                else:
                    rule_widths.setdefault(layer, set()).add(None)
        elif section is not None and keyword == "RECT":
            if layer in names:
                numbers = [nm(v) for v in words[1:5]]
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                (obstructions if section == "OBS" else pins)[layer].append(box)
        elif section is not None and layer in names:
            raise Unjudged(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro is None or size is None:
        raise Unjudged(f"{path} has no MACRO with a SIZE")
    return macro, size, obstructions, rule_widths, pins


# ============================================================================
# Checks
# ============================================================================

def across(box, horizontal):
    return (box[1], box[3]) if horizontal else (box[0], box[2])


def along(box, horizontal):
    return (box[0], box[2]) if horizontal else (box[1], box[3])


def covered(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def check_layer(name, rule, reserved, period, size, boxes, rule_widths, pins):
    horizontal = rule["direction"] == "HORIZONTAL"
    extent = size[1] if horizontal else size[0]
    length = size[0] if horizontal else size[1]
    pitch = rule["pitch"]
    half = rule["width"] // 2

    if not boxes:
        raise Unjudged(f"{name}: no obstruction in the abstract")
    widths = rule_widths.get(name, {None})
    if len(widths) != 1:
        raise Unjudged(f"{name}: obstructions with and without a rule width")
    width = next(iter(widths))

    # Without DESIGNRULEWIDTH a router takes each obstruction at its drawn
    # width, and a wide one asks the wide-metal spacing
    if width is None:
        spacing = max(spacing_for(rule, min(b[2] - b[0], b[3] - b[1])) for b in boxes)
    else:
        spacing = spacing_for(rule, width)

    counts = {"reserved": 0, "open": 0, "other": 0, "obstructed": 0}
    faults = []
    for centre in range(reserved % pitch, extent - half + 1, pitch):
        if centre - half < 0:
            continue
        if (centre - reserved) % period == 0:
            counts["reserved"] += 1
            before = len(faults)
            for kind, shapes, clearance in (("obstruction", boxes, spacing), ("pin", pins, rule["spacing"])):
                low, high = centre - half - clearance, centre + half + clearance
                for box in shapes:
                    start, end = across(box, horizontal)
                    if start < high and end > low:
                        faults.append(f"{name} reserved track {centre / 1000:.3f} um: {kind} "
                                      f"{box_text(box)} within {clearance / 1000:.3f} um")
            counts["open"] += len(faults) == before
        else:
            counts["other"] += 1
            spans = [along(box, horizontal) for box in boxes
                     if across(box, horizontal)[0] <= centre - half and across(box, horizontal)[1] >= centre + half]
            if covered(spans, 0, length):
                counts["obstructed"] += 1
            else:
                faults.append(f"{name} track {centre / 1000:.3f} um: not obstructed over the whole block")
    return counts, faults, width, spacing


def box_text(box):
    return "({:.3f} {:.3f})-({:.3f} {:.3f})".format(*(v / 1000 for v in box))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks.tcl")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=20)
    args = parser.parse_args()

    try:
        rules = layer_rules(args.tech_lef, args.layers)
        reserved = reserved_residues(args.tracks, rules)
        macro, size, obstructions, rule_widths, pins = read_abstract(args.lef, args.layers)
        print(f"Abstract {macro}, {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um ({args.lef})")
        faults = []
        for name in args.layers:
            offset, period = reserved[name]
            counts, found, width, spacing = check_layer(
                name, rules[name], offset, period, size, obstructions[name], rule_widths, pins[name])
            faults += found
            rule_width = "none" if width is None else f"{width / 1000:.3f} um"
            print(f"  {name:<4}reserved {offset / 1000:.3f} + {period / 1000:.3f} k um; "
                  f"{len(obstructions[name])} obstructions, rule width {rule_width}, "
                  f"{spacing / 1000:.3f} um spacing")
            print(f"      reserved tracks {counts['reserved']}, open {counts['open']}; "
                  f"other tracks {counts['other']}, obstructed {counts['obstructed']}")
    except (Unjudged, OSError, ValueError, IndexError) as problem:
        print(f"FAIL: cannot judge: {problem}")
        return 1

    for fault in faults[:args.limit]:
        print(f"    {fault}")
    if len(faults) > args.limit:
        print(f"    and {len(faults) - args.limit} more")
    if faults:
        print(f"FAIL: {len(faults)} faults on {' '.join(args.layers)}")
        return 1
    print(f"PASS: every reserved track on {' '.join(args.layers)} is open and every other track obstructed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
