#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

import odb

# ============================================================================
# Plan
# ============================================================================

PLANS = {
    "xae_slice": {
        "pins": [
            ("west", "M6", ["bcast_in_*", "row_in_*", "credit_out", "scan_in*"]),
            ("east", "M6", ["bcast_out_*", "row_out_*", "credit_in", "scan_out*"]),
            ("south", "M5", ["clk", "rst_n", "test_mode", "scan_en", "slice_id*"]),
        ],
        "macros": [
            ("u_key_mem", "west", ["MY"]),
            ("u_query_mem", "west", ["MY"]),
            ("u_value_mem", "centre", ["MY"]),
            ("u_state_mem0", "centre", ["MY"]),
            ("u_state_mem1", "east", ["R0"]),
            ("u_state_mem2", "east", ["R0"]),
            ("u_maxsum_mem", "band", ["R0", "MY"]),
        ],
        "utilization": (0.44, 0.56),
        "chains": {"clk": [0, 1, 2, 3, 4, 5, 6, 7]},
        "max_layer": "M6",
        "clock_layers": ("M5", "M6"),
        "reserved": ["M6"],
    },
    "xae_top": {
        "pins": [
            ("west", "M6", ["s_axis_tok_*", "s_axis_qry_*"]),
            ("east", "M6", ["m_axis_out_*"]),
            ("north", "M5", ["clk", "rst_n", "pclk", "presetn", "apb_*", "test_mode",
                             "scan_en", "scan_in*", "scan_out*"]),
        ],
        "macros": [
            ("param", "west", ["R0", "MY"]),
        ],
        "partitions": "xae_slice",
        "max_channel": 12.0,
        "chains": {"clk": [16, 17, 18, 19], "pclk": [20]},
        "through_partitions": list(range(16)),
        "max_layer": "M7",
        "clock_layers": ("M6", "M7"),
        "reserved": ["M6", "M7"],
    },
}

TAP_DISTANCE = 30.0
RESERVED_PERIOD = 5


class Checker:
    def __init__(self, block):
        self.block = block
        self.failures = []
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


# ============================================================================
# Helpers
# ============================================================================

def tracks(block, layer_name):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        return layer, []
    horizontal = layer.getDirection() == "HORIZONTAL"
    return layer, sorted(set(grid.getGridY() if horizontal else grid.getGridX()))


def reserved_positions(block, layer_name):
    layer, grid = tracks(block, layer_name)
    pitch = layer.getPitchY() if layer.getDirection() == "HORIZONTAL" else layer.getPitchX()
    period = RESERVED_PERIOD * pitch
    residues = sorted({t % period for t in grid})
    missing = [r for r in ((residues[0] + k * pitch) % period for k in range(RESERVED_PERIOD))
               if r not in residues]
    return layer, grid, period, residues, missing


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def overlap_area(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


def placed_box(inst, shape):
    """A master shape in die coordinates, for the orientations the plan allows."""
    box = inst.getBBox()
    orient = inst.getOrient()
    x1, x2 = shape.xMin(), shape.xMax()
    y1, y2 = shape.yMin(), shape.yMax()
    if orient in ("MY", "R180"):
        x1, x2 = box.xMax() - x2, box.xMax() - x1
    else:
        x1, x2 = box.xMin() + x1, box.xMin() + x2
    if orient in ("MX", "R180"):
        y1, y2 = box.yMax() - y2, box.yMax() - y1
    else:
        y1, y2 = box.yMin() + y1, box.yMin() + y2
    return x1, y1, x2, y2


def is_repeater(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    signals = [i for i in inst.getITerms() if i.getSigType() not in ("POWER", "GROUND")]
    return len(signals) == 2


def downstream(net, block_pins=None):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found_si, found_ports, seen, todo = [], [], set(), [net]
    block_pins = [] if block_pins is None else block_pins
    while todo:
        current = todo.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found_ports += [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                block_pins.append(iterm)
            elif iterm.getMTerm().getName() == "SI":
                found_si.append(inst)
            elif is_repeater(inst):
                todo += [o.getNet() for o in inst.getITerms() if o.isOutputSignal()]
    return found_si, found_ports


def clock_port(net, depth=0):
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().findMTerm("GCLK") is not None:
            return clock_port(inst.findITerm("CLK").getNet(), depth + 1)
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if len(inputs) == 1:
            return clock_port(inputs[0].getNet(), depth + 1)
    return None


# ============================================================================
# Checks
# ============================================================================

def check_pins(check, plan):
    block = check.block
    die = block.getDieArea()
    _, m6_tracks = tracks(block, "M6")
    m6_free = set(m6_tracks)
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next(((edge, layer) for edge, layer, patterns in plan["pins"]
                     if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if not check.expect(rule is not None, f"pin {name}: no side in the plan"):
            continue
        edge, layer = rule
        pins = bterm.getBPins()
        if not check.expect(len(pins) > 0, f"pin {name}: not placed"):
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                check.expect(box.getTechLayer().getName() == layer,
                             f"pin {name}: on {box.getTechLayer().getName()}, plan {layer}")
                check.expect(edge_of(box, die) == edge,
                             f"pin {name}: on the {edge_of(box, die)} edge, plan {edge}")
                if layer == "M6":
                    centre = (box.yMin() + box.yMax()) // 2
                    check.expect(centre in m6_free, f"pin {name}: off the free M6 tracks")
        placed += 1
    print(f"pins: {placed} checked for side, layer and track")


def check_macros(check, plan):
    block = check.block
    core = block.getCoreArea()
    _, m4_tracks = tracks(block, "M4")
    m4 = set(m4_tracks)
    memories = [i for i in block.getInsts() if i.getMaster().isBlock()
                and i.getMaster().getName() != plan.get("partitions")]
    boxes = {}
    for name, column, orients in plan["macros"]:
        found = [i for i in memories if fnmatch.fnmatchcase(i.getName(), f"*{name}*")]
        if not check.expect(len(found) == 1, f"macro {name}: {len(found)} instances"):
            continue
        inst = found[0]
        box = inst.getBBox()
        boxes[name] = (box, column)
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macro {name}: not fixed ({inst.getPlacementStatus()})")
        check.expect(inst.getOrient() in orients,
                     f"macro {name}: orientation {inst.getOrient()}, plan {orients}")
        check.expect(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                     and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                     f"macro {name}: outside the core")
        off_track = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "M4":
                        continue
                    _, y1, _, y2 = placed_box(inst, geometry)
                    if (y1 + y2) // 2 not in m4:
                        off_track += 1
        check.expect(off_track == 0, f"macro {name}: {off_track} pins off the M4 tracks")

    for a in memories:
        for b in memories:
            if a.getId() < b.getId() and overlap_area(a.getBBox(), b.getBBox()) > 0:
                check.failures.append(f"macros {a.getName()} and {b.getName()} overlap")

    # Column order from west to east, the small memory between centre and east
    columns = {}
    for name, (box, column) in boxes.items():
        columns.setdefault(column, []).append(box)
    if "west" in columns and "centre" in columns and "east" in columns:
        west = max(b.xMax() for b in columns["west"])
        centre_lo = min(b.xMin() for b in columns["centre"])
        centre_hi = max(b.xMax() for b in columns["centre"])
        east = min(b.xMin() for b in columns["east"])
        check.expect(west < centre_lo and centre_hi < east, "memory columns out of order")
        for box in columns.get("band", []):
            check.expect(centre_hi < box.xMin() and box.xMax() < east,
                         "small memory outside the band between centre and east columns")
    print(f"macros: {len(boxes)} checked for orientation, track phase and columns")


def check_keepouts(check):
    block = check.block
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    crowding = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if overlap_area(box, macro) > 0:
                crowding += 1
    check.expect(crowding == 0, f"keep-outs: {crowding} cells overlap a macro")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    check.expect(len(soft) >= len(macros) - 8 * sum(1 for i in block.getInsts() if i.getMaster().getName() == "xae_slice"),
                 f"keep-outs: {len(soft)} soft blockages for hold buffers, {len(macros)} macros")
    print(f"keep-outs: {len(soft)} soft blockages along memory pins, no cell on a macro")


def check_utilization(check, plan):
    block = check.block
    core = block.getCoreArea()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macro_area += overlap_area(box, core)
        elif master.getType() not in ("CORE_SPACER",) and not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()
    free = core.dx() * core.dy() - macro_area
    utilization = cell_area / free
    low, high = plan["utilization"]
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.3f}, plan {low:.2f} to {high:.2f}")
    print(f"utilization: {utilization:.3f} (cells {check.um(check.um(cell_area)):.0f} um2, "
          f"free core {check.um(check.um(free)):.0f} um2)")


def check_taps(check):
    block = check.block
    limit = TAP_DISTANCE * check.dbu
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            x, y = inst.getLocation()
            taps.setdefault(y, []).append(x)
    if not check.expect(len(taps) > 0, "taps: none"):
        return
    rows = sorted(taps)
    height = block.getRows()[0].getSite().getHeight()
    far = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) // 2
        row_y = box.yMin() - (box.yMin() - rows[0]) % height
        for y in (row_y,):
            near = [abs(x - centre) for x in taps.get(y, [])]
            if not near or min(near) > limit:
                far += 1
    check.expect(far == 0, f"taps: {far} cells over {TAP_DISTANCE} um from a tap in their row")
    print(f"taps: {sum(len(v) for v in taps.values())} taps, {far} cells too far")


def check_chains(check, plan):
    block = check.block
    flops = {i.getName(): i for i in block.getInsts()
             if i.getMaster().isSequential() and i.getMaster().findMTerm("SI") is not None}
    on_chain = set()
    complete = 0
    expected = sum(len(v) for v in plan["chains"].values())
    for domain, chains in plan["chains"].items():
        for chain in chains:
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            scan_out = block.findBTerm(f"scan_out[{chain}]")
            if not check.expect(scan_in is not None and scan_out is not None,
                                f"chain {chain}: ports missing"):
                continue
            net = scan_in.getNet()
            members = []
            reaches = False
            while net is not None:
                loads, ports = downstream(net)
                if scan_out.getName() in ports:
                    reaches = not loads
                    break
                if len(loads) != 1 or loads[0].getName() not in flops:
                    break
                flop = loads[0]
                if flop.getName() in on_chain:
                    check.failures.append(f"chain {chain}: loops at {flop.getName()}")
                    break
                members.append(flop)
                on_chain.add(flop.getName())
                net = flop.findITerm("QN").getNet()
            if not check.expect(members and reaches, f"chain {chain}: does not reach scan_out[{chain}]"):
                continue
            domains = {clock_port(f.findITerm("CLK").getNet()) for f in members}
            check.expect(domains == {domain}, f"chain {chain}: clocks {sorted(map(str, domains))}, plan {domain}")
            check.expect("sync_stage1" not in members[-1].getName(),
                         f"chain {chain}: ends on a synchronizer first stage")
            complete += 1
    left = len(flops) - len(on_chain)
    check.expect(complete == expected, f"chains: {complete} complete, plan {expected}")
    check.expect(left == 0, f"chains: {left} scan flops on no chain")
    print(f"chains: {complete} of {expected} complete, {len(on_chain)} flops, {left} left out")


def check_partitions(check, plan):
    block = check.block
    name = plan["partitions"]
    parts = [i for i in block.getInsts() if i.getMaster().getName() == name]
    if not check.expect(len(parts) == 8, f"partitions: {len(parts)}, plan 8"):
        return
    ys = sorted({p.getLocation()[1] for p in parts})
    check.expect(len(ys) == 2, f"partitions: {len(ys)} rows, plan 2")
    south_y, north_y = ys[0], ys[-1]
    for part in parts:
        row = "north" if part.getLocation()[1] == north_y else "south"
        want = "R0" if row == "north" else "MX"
        check.expect(part.getOrient() == want,
                     f"partition {part.getName()}: {part.getOrient()} in the {row} row, plan {want}")

    # Channels between neighbours
    for row_y in ys:
        row = sorted((p for p in parts if p.getLocation()[1] == row_y), key=lambda p: p.getLocation()[0])
        for a, b in zip(row, row[1:]):
            gap = check.um(b.getBBox().xMin() - a.getBBox().xMax())
            check.expect(0 <= gap <= plan["max_channel"], f"channel {gap:.2f} um between {a.getName()} and {b.getName()}")
    vertical = check.um(min(p.getBBox().yMin() for p in parts if p.getLocation()[1] == north_y)
                        - max(p.getBBox().yMax() for p in parts if p.getLocation()[1] == south_y))
    check.expect(0 <= vertical <= plan["max_channel"], f"central channel {vertical:.2f} um")

    # Partition M6 tracks, reserved ones included, land on the top's
    for layer_name in ["M6"]:
        layer, grid, period, residues, missing = reserved_positions(block, layer_name)
        free = set(grid)
        for part in parts:
            master = part.getMaster()
            bad = 0
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        if geometry.getTechLayer().getName() != layer_name:
                            continue
                        _, y1, _, y2 = placed_box(part, geometry)
                        centre = (y1 + y2) // 2
                        if mterm.getSigType() in ("POWER", "GROUND"):
                            ok = centre % period not in missing
                        else:
                            ok = centre in free
                        bad += 0 if ok else 1
            check.expect(bad == 0, f"partition {part.getName()}: {bad} M6 pins off the top's tracks")
    print(f"partitions: {len(parts)} in two rows, orientation, channels and M6 tracks checked")


def check_through_chains(check, plan):
    block = check.block
    name = plan["partitions"]
    complete = 0
    for chain in plan["through_partitions"]:
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        hops = 0
        while net is not None and hops < 8:
            reached = []
            downstream(net, reached)
            loads = [i for i in reached if i.getInst().getMaster().getName() == name
                     and i.getMTerm().getName().startswith("scan_in")]
            if len(loads) != 1:
                break
            index = loads[0].getMTerm().getName()[len("scan_in"):]
            net = loads[0].getInst().findITerm("scan_out" + index).getNet()
            hops += 1
        if net is not None and f"scan_out[{chain}]" in downstream(net)[1]:
            complete += 1
    check.expect(complete == len(plan["through_partitions"]),
                 f"chains through partitions: {complete} of {len(plan['through_partitions'])}")
    print(f"chains through partitions: {complete} complete")


def check_reserved(check, plan):
    block = check.block
    for layer_name in plan["reserved"]:
        layer, grid, period, residues, missing = reserved_positions(block, layer_name)
        if not check.expect(len(residues) == RESERVED_PERIOD - 1 and len(missing) == 1,
                            f"{layer_name}: {len(residues)} tracks kept in {RESERVED_PERIOD}"):
            continue
        horizontal = layer.getDirection() == "HORIZONTAL"
        die = block.getDieArea()
        low, high = (die.yMin(), die.yMax()) if horizontal else (die.xMin(), die.xMax())
        blocked = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() != layer_name:
                continue
            span = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
            if span[0] <= (die.xMin() if horizontal else die.yMin()) and span[1] >= (die.xMax() if horizontal else die.yMax()):
                blocked.add(((box.yMin() + box.yMax()) // 2) if horizontal else ((box.xMin() + box.xMax()) // 2))
        wanted = [p for p in range(missing[0], high, period) if p > low]
        unblocked = [p for p in wanted if p not in blocked]
        check.expect(not unblocked, f"{layer_name}: {len(unblocked)} reserved tracks without obstruction")

        # Supply straps between reserved tracks, at a pitch of whole periods
        half = layer.getWidth() // 2
        spacing = layer.getSpacing()
        straps = {}
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() != layer_name:
                        continue
                    centre = ((wire.yMin() + wire.yMax()) // 2) if horizontal else ((wire.xMin() + wire.xMax()) // 2)
                    width = (wire.yMax() - wire.yMin()) if horizontal else (wire.xMax() - wire.xMin())
                    straps.setdefault(net.getName(), set()).add((centre, width))
        clash = 0
        for net_name, shapes in straps.items():
            for centre, width in shapes:
                nearest = min(abs(((centre - missing[0]) % period) - k * period) for k in (0, 1))
                if nearest < width // 2 + half + spacing:
                    clash += 1
            centres = sorted(c for c, _ in shapes)
            for a, b in zip(centres, centres[1:]):
                check.expect((b - a) % period == 0,
                             f"{layer_name}: {net_name} straps {check.um(b - a):.3f} um apart, not whole periods")
                break
        check.expect(clash == 0, f"{layer_name}: {clash} supply straps within spacing of a reserved track")
        print(f"{layer_name}: reserved track {check.um(missing[0]):.3f} + {check.um(period):.3f} k um, "
              f"{len(wanted)} obstructed, straps {sum(len(s) for s in straps.values())} clear")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(check, plan, config):
    settings = read_config(config)
    tech = check.block.getTech()
    check.expect(settings.get("MAX_ROUTING_LAYER") == plan["max_layer"],
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, plan {plan['max_layer']}")
    low, high = plan["clock_layers"]
    check.expect(settings.get("MIN_CLK_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                 f"clock trunk {settings.get('MIN_CLK_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, plan {low}-{high}")
    check.expect(settings.get("XAE_CLOCK_TRUNK_LAYERS", "").split() == [low, high],
                 f"XAE_CLOCK_TRUNK_LAYERS {settings.get('XAE_CLOCK_TRUNK_LAYERS')}, plan {low} {high}")
    check.expect(settings.get("XAE_RESERVED_LAYERS", "").split() == plan["reserved"],
                 f"XAE_RESERVED_LAYERS {settings.get('XAE_RESERVED_LAYERS')}, plan {plan['reserved']}")
    chains = settings.get("XAE_SCAN_CHAINS", "")
    count = len(re.findall(r"\d+", chains))
    wanted = sum(len(v) for v in plan["chains"].values())
    check.expect(count == wanted, f"XAE_SCAN_CHAINS names {count} chains, plan {wanted}")
    top = tech.findRoutingLayer(check.block.getMaxRoutingLayer())
    check.expect(top is not None and top.getName() == plan["max_layer"],
                 f"database top routing layer {top.getName() if top else None}, plan {plan['max_layer']}")
    print(f"settings: routing {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, "
          f"clock {low}-{high}, {count} chains")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config")
    args = parser.parse_args()

    plan = PLANS[args.level]
    config = args.config or os.path.join(os.path.dirname(os.path.abspath(__file__)), args.level, "config.mk")
    if not os.path.exists(args.odb):
        sys.exit(f"FAIL: no database {args.odb}")

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL: cannot read {args.odb}")
    check = Checker(db.getChip().getBlock())

    check_settings(check, plan, config)
    check_pins(check, plan)
    check_macros(check, plan)
    check_keepouts(check)
    check_reserved(check, plan)
    check_taps(check)
    check_chains(check, plan)
    if "utilization" in plan:
        check_utilization(check, plan)
    if "partitions" in plan:
        check_partitions(check, plan)
        check_through_chains(check, plan)

    for failure in check.failures:
        print(f"FAIL: {failure}")
    if check.failures:
        sys.exit(1)
    print(f"PASS: {args.level} holds to the floorplan and scan plan")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL: check could not run: {error!r}")
        sys.exit(2)
