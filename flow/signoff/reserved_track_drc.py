# ----------------------------------------------------------------------------
# reserved_track_drc.py  DRC with a dummy wire on every reserved track
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("klayout.db not found: run with $PYTHON_EXE (the Python that has the klayout module)")

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECKED = ("M6.", "M7.", "V5.", "V6.", "V7.")
SECTIONS = {"V5", "M6", "M7", "V6", "V7"}


def results(level, name):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base", name)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Reserved tracks and layers
# ============================================================================

def reserved_tracks(level, odb_path, work):
    path = os.path.join(work, "reserved_tracks.json")
    command = ["openroad", "-python", "-no_splash", "-exit",
               os.path.join(HERE, "manufacturability.py"),
               "--level", level, "--odb", odb_path, "--tracks-json", path]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(path):
        fail(f"no reserved tracks from {odb_path}:\n{run.stdout}{run.stderr}")
    with open(path) as source:
        return json.load(source)


def gds_layers(platform):
    """Layer and datatype of each drawing layer, from the kit's layer map."""
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.exists(technology):
        fail(f"no layer map at {technology}")
    text = open(technology).read()
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}
    if not layers:
        fail(f"no layer_map entries in {technology}")
    return layers


# ============================================================================
# Layout copy
# ============================================================================

def add_dummy_wires(gds, copy, tracks, layers, bad_wire):
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell for cell in layout.top_cells() if cell.name == tracks["design"]] or layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells and none named {tracks['design']}")
    top = tops[0]
    scale = 1.0 / tracks["dbu"] / layout.dbu
    x_low, y_low, x_high, y_high = (round(v * scale) for v in tracks["die"])

    shorts = []
    wires = 0
    for track in tracks["layers"]:
        if track["name"] not in layers:
            fail(f"{track['name']} is not in the layer map")
        index = layout.layer(*layers[track["name"]])
        half = round(track["width"] * scale) // 2
        dummy = kdb.Region()
        for position in track["positions"]:
            centre = round(position * scale)
            if track["direction"] == "HORIZONTAL":
                dummy.insert(kdb.Box(x_low, centre - half, x_high, centre + half))
            else:
                dummy.insert(kdb.Box(centre - half, y_low, centre + half, y_high))
        wires += len(track["positions"])

        # Bad input: one wire on a reserved track, one 48 nm off it
        if bad_wire and track is tracks["layers"][0]:
            centre = round(track["positions"][len(track["positions"]) // 2] * scale)
            offset = round(0.048 / layout.dbu)
            length = round(1.0 / layout.dbu)
            middle = (x_low + x_high) // 2 if track["direction"] == "HORIZONTAL" else (y_low + y_high) // 2
            for shift in (0, offset):
                if track["direction"] == "HORIZONTAL":
                    box = kdb.Box(middle, centre + shift - half, middle + length, centre + shift + half)
                else:
                    box = kdb.Box(centre + shift - half, middle, centre + shift + half, middle + length)
                top.shapes(index).insert(box)
                middle += 2 * length

        # Metal already on a reserved track is a short with the SoC wire,
        # which the deck cannot see once the two shapes merge
        existing = kdb.Region(top.begin_shapes_rec(index))
        for polygon in (existing & dummy).each():
            shorts.append((track["name"], polygon.bbox()))
        top.shapes(index).insert(dummy)

    layout.write(copy)
    return wires, shorts, layout.dbu


# ============================================================================
# Deck
# ============================================================================

def write_deck(kit_deck, path, threads, layers_only):
    """Run-time copy of the kit deck, its thread count set, maybe cut down."""
    root = ElementTree.parse(kit_deck).getroot()
    text = root.findtext("text")
    if not text or "threads(" not in text:
        fail(f"{kit_deck} has no DRC text with a threads() setting")
    text = re.sub(r"^threads\(\d+\)", f"threads({threads})", text, flags=re.M)

    if layers_only:
        kept = []
        seen = set()
        section = None
        for line in text.splitlines():
            heading = re.match(r"^###\s+(\S+)", line)
            if heading:
                section = heading.group(1)
                seen.add(section)
            elif line.startswith("#   ONGRID"):
                section = "ONGRID"
            if section is None or section in SECTIONS:
                kept.append(line)
        missing = SECTIONS - seen
        if missing:
            fail(f"{kit_deck} has no section for {' '.join(sorted(missing))}")
        text = "\n".join(kept) + "\n"

    with open(path, "w") as out:
        out.write(text)


def run_deck(deck, gds, report, log):
    start = time.time()
    with open(log, "w") as out:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                              "-rd", f"report_file={report}"], stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if run.returncode != 0 or not os.path.exists(report):
        fail(f"DRC on {gds} stopped with code {run.returncode}, see {log}")
    return seconds


def markers(report):
    """Marker values by rule name from a KLayout report database."""
    found = Counter()
    for _, element in ElementTree.iterparse(report):
        if element.tag == "item":
            category = (element.findtext("category") or "").strip("'")
            for value in element.iter("value"):
                found[(category, value.text)] += 1
            element.clear()
    return found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["xae_slice", "xae_top"])
    parser.add_argument("--gds")
    parser.add_argument("--odb")
    parser.add_argument("--work")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--rules", choices=["full", "layers"], default="layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad-wire", action="store_true")
    parser.add_argument("--limit", type=int, default=20)
    args = parser.parse_args()

    gds = os.path.abspath(args.gds or results(args.level, "6_final.gds"))
    odb_path = os.path.abspath(args.odb or results(args.level, "6_final.odb"))
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "manufacturability", args.level))
    for path in (gds, odb_path):
        if not os.path.exists(path):
            fail(f"{path} not found")
    os.makedirs(work, exist_ok=True)
    kit_deck = os.path.join(args.platform, "drc", "asap7.lydrc")
    if not os.path.exists(kit_deck):
        fail(f"no DRC deck at {kit_deck}")

    lines = [f"Reserved-track DRC of {args.level}", ""]

    # Copy with dummy wires
    tracks = reserved_tracks(args.level, odb_path, work)
    copy = os.path.join(work, "6_final_reserved.gds")
    wires, shorts, gds_dbu = add_dummy_wires(gds, copy, tracks, gds_layers(args.platform), args.bad_wire)
    for track in tracks["layers"]:
        lines.append(f"  {track['name']:<4} {len(track['positions']):>5} dummy wires, "
                     f"{track['width'] / tracks['dbu']:.3f} um wide, "
                     f"at {track['reserved'] / tracks['dbu']:.3f} + {track['period'] / tracks['dbu']:.3f} k um")
    if args.bad_wire:
        lines.append("  Bad input: a 1 um signal wire on a reserved track and one 48 nm off it")

    # Plain and modified layouts
    deck = os.path.join(work, f"asap7_{args.rules}.drc")
    write_deck(kit_deck, deck, args.threads, args.rules == "layers")
    scope = ("the full kit deck" if args.rules == "full" else
             "the kit rules of V5, M6, V6, M7 and V7 only (no other layer changes)")
    lines.append(f"  Deck: {scope}, {args.threads} threads")
    plain_report = os.path.join(work, "drc_plain.lyrdb")
    copy_report = os.path.join(work, "drc_reserved.lyrdb")
    plain_seconds = run_deck(deck, gds, plain_report, os.path.join(work, "drc_plain.log"))
    copy_seconds = run_deck(deck, copy, copy_report, os.path.join(work, "drc_reserved.log"))
    lines.append(f"  Run time: {plain_seconds:.0f} s plain, {copy_seconds:.0f} s with dummy wires")
    lines.append("")

    # New markers on the reserved layers and their vias
    plain = markers(plain_report)
    modified = markers(copy_report)
    new = modified - plain
    new_checked = Counter({key: count for key, count in new.items() if key[0].startswith(CHECKED)})
    rules = sorted({key[0] for key in list(plain) + list(modified) if key[0].startswith(CHECKED)})

    lines.append("Markers on M6, M7, V5, V6 and V7")
    lines.append(f"  {'Rule':<24}{'Plain':>8}{'Dummy':>8}{'New':>8}")
    for rule in rules:
        count = lambda markers_found: sum(n for key, n in markers_found.items() if key[0] == rule)
        lines.append(f"  {rule[:23]:<24}{count(plain):>8}{count(modified):>8}{count(new_checked):>8}")
    lines.append(f"  {'Shorts to dummy wires':<24}{'':>8}{'':>8}{len(shorts):>8}")
    other = lambda markers_found: sum(n for key, n in markers_found.items() if not key[0].startswith(CHECKED))
    lines.append(f"  Other rules: {other(plain)} markers plain, {other(modified)} with dummy wires")
    lines.append("")

    listed = 0
    for (rule, value), count in sorted(new_checked.items()):
        if listed < args.limit:
            lines.append(f"  new {rule}: {value}" + (f" (x{count})" if count > 1 else ""))
        listed += 1
    for layer, box in shorts[:args.limit]:
        lines.append(f"  short on {layer}: ({box.left * gds_dbu:.3f} {box.bottom * gds_dbu:.3f})"
                     f"-({box.right * gds_dbu:.3f} {box.top * gds_dbu:.3f})")

    failures = sum(new_checked.values()) + len(shorts)
    if failures:
        lines.append(f"FAIL: {sum(new_checked.values())} new markers and {len(shorts)} shorts "
                     f"with a wire on every reserved track")
    else:
        lines.append(f"PASS: {wires} reserved-track wires add no marker and no short")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(work, "reserved_track_drc.rpt"), "w") as out:
        out.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
