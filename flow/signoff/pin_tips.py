# ----------------------------------------------------------------------------
# pin_tips.py  Kit M5 rules at the partition's south pins
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("klayout.db not found: run with $PYTHON_EXE (the Python that has the klayout module)")

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
M5, M5_PIN = (50, 0), (50, 251)
WINDOW_UM = (1.0, 2.0)
MARGIN_UM = 0.5
PITCH_UM = 0.048


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def microns(box, dbu):
    return "({:.3f} {:.3f})-({:.3f} {:.3f})".format(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# ============================================================================
# Pins and their neighbourhood
# ============================================================================

def south_pins(layout, top):
    """Every partition copy's M5 pin boxes in top coordinates, with the edge they sit on."""
    partition = layout.cell("xae_slice")
    if partition is None:
        fail("no xae_slice cell in the top's GDS")
    pin_layer = layout.find_layer(*M5_PIN)
    if pin_layer is None:
        fail("no M5 pin shapes (50/251) in the top's GDS")
    outline = partition.bbox()
    pins = []
    for inst in top.each_inst():
        if inst.cell.cell_index() != partition.cell_index():
            continue
        trans = inst.cplx_trans
        edge = outline.transformed(trans)
        for shape in partition.shapes(pin_layer).each():
            box = shape.bbox().transformed(trans)
            inward = 1 if box.bottom == edge.bottom else -1 if box.top == edge.top else 0
            if inward == 0:
                fail(f"M5 pin {microns(box, layout.dbu)} of a copy is on no north or south edge")
            pins.append((inst, box, inward))
    if not pins:
        fail("no M5 pin on any partition copy")
    return pins


def neighbours(layout, top, pins, layer):
    """Nearest M5 on the tracks beside each pin, by vertical distance from the pin."""
    dbu = layout.dbu
    pitch = round(PITCH_UM / dbu)
    reach = round(WINDOW_UM[1] / dbu)
    nearest = []
    for inst, box, _ in pins:
        best = None
        for side in (-1, 1):
            strip = kdb.Box(box.left + side * pitch, box.bottom - reach, box.right + side * pitch, box.top + reach)
            shapes = top.begin_shapes_rec_touching(layer, strip)
            while not shapes.at_end():
                found = shapes.shape().bbox().transformed(shapes.trans())
                gap = max(found.bottom - box.top, box.bottom - found.top, 0)
                best = gap if best is None else min(best, gap)
                shapes.next()
        nearest.append(best)
    return nearest


def window_layout(layout, top, pins, with_pins, bad_wire):
    """M5 around every pin, flattened and clipped, as a layout of its own."""
    dbu = layout.dbu
    window = kdb.Vector(round(WINDOW_UM[0] / dbu), round(WINDOW_UM[1] / dbu))
    boxes = kdb.Region([box.enlarged(window) for _, box, _ in pins]).merged()
    metal = kdb.Region()
    sources = [layout.find_layer(*M5)] + ([layout.find_layer(*M5_PIN)] if with_pins else [])
    for layer in sources:
        for box in boxes.each():
            metal += kdb.Region(top.begin_shapes_rec_touching(layer, box.bbox()))
    metal = metal.merged() & boxes

    # Bad input: a stub on the track beside the first pin, 20 nm past the
    # tip of the top's wire in it
    stub = None
    if bad_wire:
        _, box, inward = pins[0]
        wire = kdb.Region(top.shapes(layout.find_layer(*M5))).interacting(kdb.Region(box))
        if wire.is_empty():
            fail("bad wire: no top wire in the first pin")
        tip = wire.bbox().top if inward > 0 else wire.bbox().bottom
        start = tip + inward * round(0.020 / dbu)
        end = start + inward * round(0.5 / dbu)
        pitch = round(PITCH_UM / dbu)
        stub = kdb.Box(box.left + pitch, min(start, end), box.right + pitch, max(start, end))
        metal.insert(stub)

    out = kdb.Layout()
    out.dbu = dbu
    cell = out.create_cell("pin_windows")
    cell.shapes(out.layer(*M5)).insert(metal)
    inner = kdb.Region([box.enlarged(window - kdb.Vector(round(MARGIN_UM / dbu), round(MARGIN_UM / dbu)))
                        for _, box, _ in pins]).merged()
    return out, inner, stub


# ============================================================================
# Deck
# ============================================================================

# The kit codes M5.S.3 and M5.S.4 with the M4 and M6 lines, which grow the
# shapes along y. On vertical M5 that is along the tracks, so no pair on
# adjacent tracks is ever compared. The same rules grown across the tracks
# are added under names of their own.
ACROSS = """
m5.sized(48.nm, 0).space(40.nm, projection).edges.with_angle(0).not(m5s2).and(m5).output("M5.S.3.across", "M5.S.3 grown across the tracks : 40nm")
m5.sized(48.nm, 0).notch(40.nm, projection).edges.with_angle(0).not(m5s2).and(m5).output("M5.S.4.across", "M5.S.4 grown across the tracks : 40nm")
"""


def write_deck(kit_deck, path, threads):
    """Run-time copy of the kit deck with its header and M5 section only."""
    text = ElementTree.parse(kit_deck).getroot().findtext("text")
    if not text or "threads(" not in text or "###   M5" not in text or "m5s2 = " not in text:
        fail(f"{kit_deck} has no DRC text with a threads() setting and an M5 section with m5s2")
    kept = []
    section = "header"
    for line in text.splitlines():
        heading = re.match(r"^###\s+(\S+)", line)
        if heading:
            section = heading.group(1)
        elif line.startswith("#   ONGRID"):
            section = "ONGRID"
        if section in ("header", "M5"):
            kept.append(line)
    text = re.sub(r"^threads\(\d+\)", f"threads({threads})", "\n".join(kept) + "\n", flags=re.M)
    with open(path, "w") as out:
        out.write(text + ACROSS)


def run_deck(deck, gds, report, log):
    with open(log, "w") as out:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                             stdout=out, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(report):
        fail(f"DRC on {gds} stopped with code {run.returncode}, see {log}")


def markers(report, inner, dbu):
    """Markers by rule, inside the inner windows and at their clipped borders."""
    inside, border = Counter(), Counter()
    numbers = re.compile(r"-?\d+(?:\.\d+)?")
    for _, element in ElementTree.iterparse(report):
        if element.tag != "item":
            continue
        rule = (element.findtext("category") or "").strip("'")
        for value in element.iter("value"):
            xs, ys = [], []
            for k, number in enumerate(numbers.findall(value.text or "")):
                (xs if k % 2 == 0 else ys).append(float(number) / dbu)
            if not xs:
                fail(f"unparsed marker value {value.text!r} in {report}")
            centre = kdb.Point(round((min(xs) + max(xs)) / 2), round((min(ys) + max(ys)) / 2))
            hit = not inner.interacting(kdb.Region(kdb.Box(centre, centre).enlarged(1, 1))).is_empty()
            (inside if hit else border)[rule] += 1
        element.clear()
    return inside, border


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=os.path.join(ROOT, "build", "xae_top", "results", "asap7", "xae_top",
                                                      "base", "6_final.gds"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "pin_tips"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--bad-wire", action="store_true")
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        fail(f"{args.gds} not found")
    os.makedirs(args.work, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    pins = south_pins(layout, top)
    print(f"Pins: {len(pins)} M5 pins on {len({p[0].cplx_trans.to_s() for p in pins})} partition copies")

    # Same-track joins and the nearest metal beside each pin
    drawn = layout.find_layer(*M5)
    joins = Counter()
    for _, box, _ in pins:
        top_wire = kdb.Region(top.shapes(drawn)).interacting(kdb.Region(box))
        inside = kdb.Region(top.begin_shapes_rec_touching(drawn, box)) - top_wire
        if top_wire.is_empty():
            joins["no top wire"] += 1
        elif ((top_wire + inside).merged().interacting(top_wire).interacting(inside)).is_empty():
            gap = max(inside.bbox().bottom - top_wire.bbox().top, top_wire.bbox().bottom - inside.bbox().top)
            joins[f"apart in drawn M5, {gap * dbu:.3f} um"] += 1
        else:
            joins["joined in drawn M5"] += 1
    for text, count in sorted(joins.items()):
        print(f"  {text:<48}{count}")
    for name, layer in (("drawn M5", drawn), ("M5 pin shapes", layout.find_layer(*M5_PIN))):
        nearest = neighbours(layout, top, pins, layer)
        found = [gap for gap in nearest if gap is not None]
        text = f"{min(found) * dbu:.3f} um" if found else f"none within {WINDOW_UM[1]:.1f} um"
        print(f"  {'Nearest ' + name + ' on a track beside a pin':<48}{text}")

    # Kit rules on the drawn layout and on the layout with the pins drawn
    deck = os.path.join(args.work, "asap7_m5.drc")
    write_deck(os.path.join(args.platform, "drc", "asap7.lydrc"), deck, args.threads)
    total = 0
    raised = 0
    for name, with_pins in (("drawn", False), ("pins", True)):
        copy, inner, stub = window_layout(layout, top, pins, with_pins, args.bad_wire)
        gds = os.path.join(args.work, f"windows_{name}.gds")
        report = os.path.join(args.work, f"windows_{name}.lyrdb")
        copy.write(gds)
        run_deck(deck, gds, report, os.path.join(args.work, f"windows_{name}.log"))
        inside, border = markers(report, inner, dbu)
        total += sum(inside.values())
        if not with_pins:
            raised = sum(count for rule, count in inside.items() if rule.endswith(".across"))
        print(f"M5 rules, {name}: {sum(inside.values())} markers near the pins, "
              f"{sum(border.values())} at clipped window borders")
        for rule, count in sorted(inside.items()):
            print(f"  {rule:<16}{count}")
        if stub is not None:
            print(f"  bad wire {microns(stub, dbu)}")

    # With the pins drawn the pin's track has no tip near the edge, so the
    # bad wire runs beside it and only the drawn layout must flag it
    if args.bad_wire:
        if raised == 0:
            fail("the bad wire raised no tip-to-tip marker on the drawn layout")
        print(f"PASS: the bad wire raised {raised} tip-to-tip markers on the drawn layout")
        return 0
    if total:
        fail(f"{total} M5 markers at the south pins")
    print("PASS: no M5 marker at the south pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
