#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_final.py  Utilization, channels, outline and Vt mix of the layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import odb

UTILIZATION = (0.52, 0.56)
MAX_CHANNEL_UM = 12.0
ASPECT = (2.3, 2.5)
MAX_SLVT = 0.32
PARTITION = "xae_slice"
COPIES = 8
VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap_area(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


# Standard-cell area with taps over the core not covered by macros
def utilization(block):
    core = block.getCoreArea()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += overlap_area(inst.getBBox(), core)
        elif not master.isFiller() and master.getType() != "CORE_SPACER":
            cell_area += master.getWidth() * master.getHeight()
    return cell_area / (core.dx() * core.dy() - macro_area)


# Cells by threshold voltage, fill and physical-only cells left out
def vt_counts(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        match = VT_PATTERN.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        counts[match.group(1)] += 1
    return counts, sorted(set(unknown))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    args = parser.parse_args()

    failures = []
    slice_block = read_block(args.slice_odb)
    top_block = read_block(args.top_odb)

    # Partition utilization
    value = utilization(slice_block)
    ok = UTILIZATION[0] <= value <= UTILIZATION[1]
    print(f"utilization {PARTITION}: {value:.3f}, target 0.54 ({UTILIZATION[0]:.2f} to {UTILIZATION[1]:.2f}) "
          f"{'PASS' if ok else 'FAIL'}")
    if not ok:
        failures.append("utilization")

    # Channels between partitions
    parts = [i for i in top_block.getInsts() if i.getMaster().getName() == PARTITION]
    if len(parts) != COPIES:
        failures.append("channels")
        print(f"channels: {len(parts)} partitions found, expected {COPIES} FAIL")
    else:
        rows = {}
        for part in parts:
            rows.setdefault(part.getLocation()[1], []).append(part)
        gaps = []
        for row in rows.values():
            row.sort(key=lambda p: p.getLocation()[0])
            gaps += [um(top_block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(row, row[1:])]
        south, north = sorted(rows)[0], sorted(rows)[-1]
        gaps.append(um(top_block, min(p.getBBox().yMin() for p in rows[north])
                       - max(p.getBBox().yMax() for p in rows[south])))
        ok = len(rows) == 2 and all(0 <= gap <= MAX_CHANNEL_UM for gap in gaps)
        print(f"channels: {len(gaps)} measured, {min(gaps):.2f} to {max(gaps):.2f} um, "
              f"limit {MAX_CHANNEL_UM} um {'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append("channels")

    # Outline
    die = top_block.getDieArea()
    width = um(top_block, die.dx())
    height = um(top_block, die.dy())
    aspect = width / height
    ok = ASPECT[0] <= aspect <= ASPECT[1]
    print(f"outline: {width:.3f} x {height:.3f} um, {width * height:.0f} um2, aspect {aspect:.2f}, "
          f"target about 2.4 ({ASPECT[0]} to {ASPECT[1]}) {'PASS' if ok else 'FAIL'}")
    if not ok:
        failures.append("outline")

    # Vt mix of every cell of the block, each partition copy counted
    slice_counts, slice_unknown = vt_counts(slice_block)
    top_counts, top_unknown = vt_counts(top_block)
    if slice_unknown or top_unknown:
        failures.append("vt_mix")
        print(f"vt_mix: cells of no known flavour: {', '.join(slice_unknown + top_unknown)} FAIL")
    totals = {vt: top_counts[vt] + COPIES * slice_counts[vt] for vt in slice_counts}
    cells = sum(totals.values())
    share = totals["SL"] / cells if cells else 1.0
    ok = cells > 0 and share <= MAX_SLVT
    print(f"vt_mix: {cells} cells, LVT {totals['L']}, RVT {totals['R']}, SLVT {totals['SL']} "
          f"({100 * share:.1f}%), limit {100 * MAX_SLVT:.0f}% {'PASS' if ok else 'FAIL'}")
    if not ok:
        failures.append("vt_mix")

    if failures:
        print(f"FAIL: {' '.join(failures)}")
        sys.exit(1)
    print("PASS: utilization, channels, outline and Vt mix")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL: check could not run: {error!r}")
        sys.exit(2)
