# ----------------------------------------------------------------------------
# manufacturability.py  Reserved tracks, clock trunk layers and cell padding
# ----------------------------------------------------------------------------

import argparse
import bisect
import json
import os
import sys
from collections import defaultdict

import odb

LEVELS = {
    "xae_slice": {"reserved": ["M6"], "trunk": ["M5", "M6"]},
    "xae_top":   {"reserved": ["M6", "M7"], "trunk": ["M6", "M7"]},
}
HARDENED = {"xae_slice"}
PERIOD_TRACKS = 5
FILLER_PREFIXES = ("FILLER", "DECAP")
SUPPLY = ("POWER", "GROUND")

# Stubs on M1-M4 within this distance of one of the net's own pins are pin
# access. Two rows (0.54 um) cover the via stack and the jog to the nearest
# free trunk track from a pin anywhere in a 0.27 um row.
PIN_REACH_UM = 0.54

# Raw wire opcodes, as stored by odb (the Python decoder cannot return rects)
WOP_MASK = 0x1F
WOP_RECT = 14


class Unjudged(Exception):
    pass


def um(value, dbu):
    return value / dbu


def box_text(box, dbu):
    return (f"({um(box[0], dbu):.3f} {um(box[1], dbu):.3f})"
            f"-({um(box[2], dbu):.3f} {um(box[3], dbu):.3f})")


# ============================================================================
# Wire shapes
# ============================================================================

def wire_shapes(wire):
    """Segments and via boxes with their layer, plus centre-line lengths."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(piece):
            shape = piece.shape
            point = piece.point
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = point.x(), point.y()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        shapes.append(("via " + via.getName(), layer.getName(),
                                       (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), 0))
            elif shape.isSegment():
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                shapes.append(("segment", shape.getTechLayer().getName(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), length))
            previous = point
    return shapes + wire_patches(wire)


def wire_patches(wire):
    """Rect patches, relative to the last point of their path."""
    rects = [index for index in range(wire.length())
             if wire.getOpcode(index) & WOP_MASK == WOP_RECT]
    if not rects:
        return []

    # The decoder gives the layer and point of each rect in order, the raw
    # data its offsets (one rect opcode followed by three operands)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = []
    layer = None
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer == top else top
        elif opcode == odb.dbWireDecoder.RECT:
            index = rects[len(patches)]
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            patches.append(("patch", layer.getName(),
                            (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)), 0))
    if len(patches) != len(rects):
        raise Unjudged(f"{wire.getNet().getName()}: {len(rects)} rect patches stored, {len(patches)} decoded")
    return patches


# ============================================================================
# Reserved tracks
# ============================================================================

def reserved_tracks(block, names):
    """Reserved residue of each layer, from the track grid as in the flow."""
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    tracks = {}
    for name in names:
        layer = tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            raise Unjudged(f"unknown routing layer {name}")
        grid = block.findTrackGrid(layer)
        if grid is None:
            raise Unjudged(f"no track grid on {name}")

        horizontal = layer.getDirection() == "HORIZONTAL"
        positions = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
        pitch = layer.getPitchY() if horizontal else layer.getPitchX()
        period = PERIOD_TRACKS * pitch
        residues = sorted({p % period for p in positions})
        if len(residues) != PERIOD_TRACKS - 1:
            raise Unjudged(f"{name} keeps {len(residues)} tracks in {PERIOD_TRACKS}, "
                           f"expected {PERIOD_TRACKS - 1}")
        missing = [(residues[0] + k * pitch) % period for k in range(PERIOD_TRACKS)]
        missing = [c for c in missing if c not in residues]
        if len(missing) != 1:
            raise Unjudged(f"{name} track residues {residues} leave no single gap")

        half = layer.getWidth() // 2
        low, high = (die.yMin(), die.yMax()) if horizontal else (die.xMin(), die.xMax())
        first = missing[0] + ((low + half - missing[0] + period - 1) // period) * period
        tracks[name] = {
            "name": name,
            "direction": "HORIZONTAL" if horizontal else "VERTICAL",
            "reserved": missing[0],
            "period": period,
            "width": layer.getWidth(),
            "positions": list(range(first, high - half + 1, period)),
        }
    return tracks


def on_reserved_track(box, track):
    """Reserved centre line whose minimum-width strip overlaps the box, if any."""
    half = track["width"] // 2
    low, high = (box[1], box[3]) if track["direction"] == "HORIZONTAL" else (box[0], box[2])
    start = low - half + 1
    centre = track["reserved"] + -(-(start - track["reserved"]) // track["period"]) * track["period"]
    return centre if centre < high + half else None


def check_tracks(block, tracks):
    offenders = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        for kind, layer, box, _ in wire_shapes(wire):
            if layer in tracks:
                centre = on_reserved_track(box, tracks[layer])
                if centre is not None:
                    offenders.append((net.getName(), kind, layer, box, centre))
    if routed == 0:
        raise Unjudged("no routed net on the database")
    return offenders, routed


# ============================================================================
# Clock trees
# ============================================================================

def is_buffer(master):
    inputs = [m for m in master.getMTerms() if m.getSigType() not in SUPPLY and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() not in SUPPLY and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = iterm.getNet()
            if any(sink.isInputSignal() for sink in net.getITerms()) or net.getBTerms():
                return net
    return None


def classify_sink(iterm):
    """Kind of a clock sink and the net it passes the clock on to."""
    inst = iterm.getInst()
    master = inst.getMaster()
    if master.isBlock():
        if master.getName() in HARDENED:
            return "partition", None
        return "leaf", None
    if master.isSequential():
        if iterm.getMTerm().getSigType() != "CLOCK":
            return "other", None
        if master.getName().startswith("ICG"):
            return "leaf", output_net(inst)
        return "leaf", None
    if is_buffer(master):
        onward = output_net(inst)
        return ("buffer", onward) if onward is not None else ("dummy", None)
    onward = output_net(inst)
    if onward is not None and onward.getSigType() == "CLOCK":
        return "buffer", onward
    return "other", None


def clock_nets(block):
    """Every clock net with its sinks by kind, traced from the clock ports."""
    roots = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getIoType() == "INPUT" and bterm.getNet() is not None
             and bterm.getNet().getSigType() == "CLOCK"]
    if not roots:
        raise Unjudged("no clock port found (no input port on a CLOCK net)")

    pending = roots + [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    nets = {}
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        kinds = defaultdict(int)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            kind, onward = classify_sink(iterm)
            kinds[kind] += 1
            if onward is not None:
                pending.append(onward)
        nets[net.getName()] = (net, kinds)
    return [bterm.getName() for bterm in block.getBTerms() if bterm.getNet() in roots], nets


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def near_pin(box, pins, reach):
    return any(box[0] >= p[0] - reach and box[1] >= p[1] - reach and
               box[2] <= p[2] + reach and box[3] <= p[3] + reach for p in pins)


def check_trunk(block, allowed, reach):
    tech = block.getDataBase().getTech()
    for name in allowed:
        layer = tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            raise Unjudged(f"unknown routing layer {name}")
    ports, nets = clock_nets(block)
    trunk, leaves, mixed = [], [], []
    for name, (net, kinds) in sorted(nets.items()):
        if kinds["leaf"] > 0:
            leaves.append(net)
            if kinds["buffer"] + kinds["partition"] > 0:
                mixed.append(net)
        elif kinds["buffer"] + kinds["partition"] + kinds["dummy"] + kinds["other"] > 0:
            trunk.append(net)
    if not trunk and not leaves:
        raise Unjudged("no clock net found")

    counted, excluded, unrouted = [], [], []
    for net in trunk:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        pins = pin_boxes(net)
        for kind, layer, box, length in wire_shapes(wire):
            if kind != "segment" or layer in allowed:
                continue
            record = (net.getName(), layer, box, length)
            (excluded if near_pin(box, pins, reach) else counted).append(record)

    mixed_off = 0
    for net in mixed:
        if net.getWire() is not None:
            mixed_off += sum(s[3] for s in wire_shapes(net.getWire())
                             if s[0] == "segment" and s[1] not in allowed)
    return {
        "ports": ports, "trunk": trunk, "leaves": leaves, "mixed": mixed, "mixed_off": mixed_off,
        "counted": counted, "excluded": excluded, "unrouted": unrouted,
        "other": sum(kinds["other"] for _, kinds in nets.values()),
        "partition_pins": sum(kinds["partition"] for _, kinds in nets.values()),
    }


# ============================================================================
# Padding
# ============================================================================

def listed_master(master):
    if master.isBlock() or not master.getType().startswith("CORE"):
        return False
    if master.isSequential() or master.getName().startswith("ICG"):
        return True
    signal_pins = sum(1 for m in master.getMTerms() if m.getSigType() not in SUPPLY)
    return signal_pins >= 5


def check_padding(block):
    rows = block.getRows()
    if not rows:
        raise Unjudged("no rows on the database")
    site = rows[0].getSite().getWidth()
    row_ys = sorted({row.getBBox().yMin() for row in rows})

    lines = defaultdict(list)
    listed = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILLER_PREFIXES):
            continue
        flag = listed_master(master)
        if not inst.isPlaced():
            unplaced += flag
            continue
        box = inst.getBBox()
        listed += flag
        first = bisect.bisect_left(row_ys, box.yMin())
        last = bisect.bisect_left(row_ys, box.yMax())
        for y in row_ys[first:last]:
            lines[y].append((box.xMin(), box.xMax(), flag, inst))

    if unplaced or not listed:
        raise Unjudged(f"{listed} listed instances placed, {unplaced} not placed")

    offenders = []
    for y, cells in lines.items():
        cells.sort(key=lambda cell: cell[0])
        right_min = [None] * len(cells)
        nearest = None
        for k in range(len(cells) - 1, -1, -1):
            right_min[k] = nearest
            if nearest is None or cells[k][0] < nearest[0]:
                nearest = cells[k]
        left_max = None
        for k, (x_min, x_max, flag, inst) in enumerate(cells):
            if flag:
                left_gap = x_min - left_max[1] if left_max else None
                right_gap = right_min[k][0] - x_max if right_min[k] else None
                if left_gap is not None and left_gap < site:
                    offenders.append((inst, "left", left_max[3], left_gap, y))
                if right_gap is not None and right_gap < site:
                    offenders.append((inst, "right", right_min[k][3], right_gap, y))
            if left_max is None or x_max > left_max[1]:
                left_max = (x_min, x_max, flag, inst)
    names = {offender[0].getName() for offender in offenders}
    return offenders, len(names), listed, site


# ============================================================================
# Report
# ============================================================================

def partition_note(block):
    partitions = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in HARDENED)
    return (f"  The {partitions} partitions are abstracts here, so their interiors are not counted.\n"
            "  The partition report covers them.")


def run_checks(block, level, reach, checks, limit):
    dbu = block.getDbUnitsPerMicron()
    settings = LEVELS[level]
    lines = []
    counts = {}
    reach_dbu = int(round(reach * dbu))

    lines.append(f"Manufacturability of {block.getName()} ({level})")
    lines.append("")

    if "tracks" in checks:
        lines.append("Reserved tracks")
        try:
            tracks = reserved_tracks(block, settings["reserved"])
            for track in tracks.values():
                lines.append(f"  {track['name']:<4} {track['direction'].lower():<10} "
                             f"{um(track['reserved'], dbu):.3f} + {um(track['period'], dbu):.3f} k um, "
                             f"{len(track['positions'])} tracks")
            offenders, routed = check_tracks(block, tracks)
            counts["tracks"] = len(offenders)
            lines.append(f"  {'Routed nets checked':<48}{routed}")
            lines.append(f"  {'Signal wire shapes on reserved tracks':<48}{len(offenders)}")
            for net, kind, layer, box, centre in offenders[:limit]:
                lines.append(f"    {net}  {kind} {layer} {box_text(box, dbu)} on track {um(centre, dbu):.3f}")
            if level == "xae_top":
                lines.append(partition_note(block))
        except Unjudged as problem:
            counts["tracks"] = None
            lines.append(f"  Cannot judge: {problem}")
        lines.append("")

    if "trunk" in checks:
        allowed = settings["trunk"]
        lines.append(f"Clock trunk ({allowed[0]}-{allowed[-1]})")
        try:
            trunk = check_trunk(block, allowed, reach_dbu)
            counted = sum(record[3] for record in trunk["counted"])
            excluded = sum(record[3] for record in trunk["excluded"])
            counts["trunk"] = um(counted, dbu) if not trunk["unrouted"] else None
            lines.append(f"  {'Clock ports':<48}{' '.join(trunk['ports'])}")
            lines.append(f"  {'Trunk nets':<48}{len(trunk['trunk'])}")
            lines.append(f"  {'Leaf nets':<48}{len(trunk['leaves'])}")
            lines.append(f"  {'Leaf nets that also drive buffers':<48}{len(trunk['mixed'])} "
                         f"({um(trunk['mixed_off'], dbu):.3f} um off the trunk layers, not counted)")
            if trunk["partition_pins"]:
                lines.append(f"  {'Partition clock pins on trunk nets':<48}{trunk['partition_pins']}")
            if trunk["other"]:
                lines.append(f"  {'Clock loads outside the tree':<48}{trunk['other']}")
            lines.append("  Leaf nets reach a register, clock-gate or memory clock pin, and stay leaves when they")
            lines.append("  also drive buffers. Nets after a clock gate and nets into a partition clock pin are trunk.")
            lines.append(f"  {'Pin access within %.2f um of own pins' % reach:<48}"
                         f"{um(excluded, dbu):.3f} um in {len(trunk['excluded'])} segments (excluded)")
            lines.append(f"  {'Trunk wire off its layers':<48}{um(counted, dbu):.3f} um "
                         f"in {len(trunk['counted'])} segments")
            for net, layer, box, length in sorted(trunk["counted"], key=lambda r: -r[3])[:limit]:
                lines.append(f"    {net}  {layer} {um(length, dbu):.3f} um {box_text(box, dbu)}")
            if trunk["unrouted"]:
                lines.append(f"  Cannot judge: {len(trunk['unrouted'])} trunk nets have no routing "
                             f"({', '.join(trunk['unrouted'][:5])})")
        except Unjudged as problem:
            counts["trunk"] = None
            lines.append(f"  Cannot judge: {problem}")
        lines.append("")

    if "padding" in checks:
        lines.append("Padding")
        try:
            offenders, without, listed, site = check_padding(block)
            counts["padding"] = without
            lines.append("  Fillers, decaps, row ends and macro halos are empty space. Taps, macros and every")
            lines.append("  other cell are occupied.")
            if level == "xae_top":
                lines.append(partition_note(block))
            lines.append(f"  {'Listed instances':<48}{listed}")
            lines.append(f"  {'Listed instances without one site (%.3f um)' % um(site, dbu):<48}{without}")
            for inst, side, other, gap, y in offenders[:limit]:
                x = inst.getBBox().xMin()
                lines.append(f"    {inst.getName()} ({inst.getMaster().getName()}) at "
                             f"({um(x, dbu):.3f} {um(y, dbu):.3f})  {um(gap, dbu):.3f} um to "
                             f"{other.getName()} on the {side}")
        except Unjudged as problem:
            counts["padding"] = None
            lines.append(f"  Cannot judge: {problem}")
        lines.append("")

    return lines, counts


def verdict(counts):
    labels = {"tracks": "signal wires on reserved tracks", "trunk": "clock trunk off its layers (um)",
              "padding": "listed instances without padding"}
    parts = []
    passed = True
    for key, label in labels.items():
        if key not in counts:
            continue
        value = counts[key]
        if value is None:
            parts.append(f"{label} not judged")
            passed = False
        else:
            parts.append(f"{label} {value:.3f}" if key == "trunk" else f"{label} {value}")
            passed = passed and value == 0
    return passed, ("PASS" if passed else "FAIL") + ": " + ", ".join(parts)


# ============================================================================
# Self-test
# ============================================================================

def self_test(block, level, reach, limit):
    """Three faults in memory, each of which must raise its own count."""
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    checks = ["tracks", "trunk", "padding"]
    _, before = run_checks(block, level, reach, checks, limit)
    if any(value is None for value in before.values()):
        return False, [f"Self-test needs a routed database with a clock tree: {before}"]
    lines = [f"Before: {before}"]

    # Signal wire along a reserved track
    track = reserved_tracks(block, LEVELS[level]["reserved"][:1])[LEVELS[level]["reserved"][0]]
    die = block.getDieArea()
    centre = track["positions"][len(track["positions"]) // 2]
    net = odb.dbNet_create(block, "self_test_reserved")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(track["name"]), "ROUTED")
    if track["direction"] == "HORIZONTAL":
        middle = (die.xMin() + die.xMax()) // 2
        encoder.addPoint(middle, centre)
        encoder.addPoint(middle + 2 * dbu, centre)
    else:
        middle = (die.yMin() + die.yMax()) // 2
        encoder.addPoint(centre, middle)
        encoder.addPoint(centre, middle + 2 * dbu)
    encoder.end()
    lines.append(f"Added {track['name']} wire on reserved track {um(centre, dbu):.3f} um")

    # M2 segment on a trunk net, far from its pins
    trunk = check_trunk(block, LEVELS[level]["trunk"], int(round(reach * dbu)))["trunk"]
    victim = next(net for net in trunk if net.getWire() is not None)
    pins = pin_boxes(victim)
    x = min(p[0] for p in pins) - 4 * dbu
    y = min(p[1] for p in pins) - 4 * dbu
    x, y = max(x, die.xMin() + dbu), max(y, die.yMin() + dbu)
    stray = odb.dbNet_create(block, "self_test_trunk")
    stray_wire = odb.dbWire_create(stray)
    encoder = odb.dbWireEncoder()
    encoder.begin(stray_wire)
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 3 * dbu, y)
    encoder.end()
    victim.getWire().append(stray_wire)
    odb.dbNet_destroy(stray)
    lines.append(f"Added 3 um of M2 to trunk net {victim.getName()} at "
                 f"({um(x, dbu):.3f} {um(y, dbu):.3f})")

    # Listed cell moved against its left neighbour
    offenders_before = {o[0].getName() for o in check_padding(block)[0]}
    moved = None
    rows = defaultdict(list)
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().getName().startswith(FILLER_PREFIXES) \
                and not inst.getMaster().isBlock():
            rows[inst.getBBox().yMin()].append(inst)
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for left, inst in zip(cells, cells[1:]):
            if listed_master(inst.getMaster()) and inst.getName() not in offenders_before \
                    and not inst.isFixed():
                shift = inst.getBBox().xMin() - left.getBBox().xMax()
                location = inst.getLocation()
                inst.setLocation(location[0] - shift, location[1])
                moved = (inst, left, shift)
                break
        if moved:
            break
    if moved is None:
        return False, lines + ["No listed cell could be moved"]
    lines.append(f"Moved {moved[0].getName()} {um(moved[2], dbu):.3f} um left against {moved[1].getName()}")

    _, after = run_checks(block, level, reach, checks, limit)
    lines.append(f"After:  {after}")
    passed = all(after[key] is not None and after[key] > before[key] for key in checks)
    for key in checks:
        raised = after[key] is not None and after[key] > before[key]
        lines.append(f"  {key:<8} {before[key]} -> {after[key]}  {'raised' if raised else 'NOT RAISED'}")
    return passed, lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report")
    parser.add_argument("--checks", default="tracks,trunk,padding")
    parser.add_argument("--pin-reach", type=float, default=PIN_REACH_UM)
    parser.add_argument("--limit", type=int, default=20)
    parser.add_argument("--tracks-json")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"FAIL: {args.odb} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"no block in {args.odb}")
    block = chip.getBlock()

    if args.tracks_json:
        try:
            tracks = reserved_tracks(block, LEVELS[args.level]["reserved"])
        except Unjudged as problem:
            sys.exit(f"Cannot list reserved tracks: {problem}")
        die = block.getDieArea()
        with open(args.tracks_json, "w") as out:
            json.dump({"design": block.getName(), "dbu": block.getDbUnitsPerMicron(),
                       "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
                       "layers": list(tracks.values())}, out, indent=1)
        print(f"Reserved tracks written to {args.tracks_json}")
        return 0

    if args.self_test:
        passed, lines = self_test(block, args.level, args.pin_reach, args.limit)
        lines.append("Self-test " + ("PASS: every count rises on its fault" if passed else "FAIL"))
    else:
        checks = [c for c in args.checks.split(",") if c]
        unknown = set(checks) - {"tracks", "trunk", "padding"}
        if unknown:
            sys.exit(f"unknown check {' '.join(sorted(unknown))}")
        lines, counts = run_checks(block, args.level, args.pin_reach, checks, args.limit)
        passed, line = verdict(counts)
        lines.append(line)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
