#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_cells.py  Cell counts, area and threshold mix of a netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def read_yosys_stat(path):
    cells = {}
    in_total = False
    in_cells = False
    for line in open(path):
        if "=== design hierarchy ===" in line:
            in_total = True
            continue
        if not in_total:
            continue
        if "Chip area for top module" in line:
            break
        match = re.match(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)\s*$", line)
        if match and match.group(3) == "cells":
            in_cells = True
            continue
        if match and in_cells and "$" not in match.group(3) and match.group(3) != "submodules":
            name = match.group(3)
            cells[name] = cells.get(name, 0) + int(match.group(1))
    if not cells:
        sys.exit(f"no design hierarchy totals in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("stat")
    args = parser.parse_args()

    cells = read_yosys_stat(args.stat)
    by_vt = {}
    macros = 0
    for name, count in cells.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            by_vt[match.group(1)] = by_vt.get(match.group(1), 0) + count
        else:
            macros += count
    total = sum(by_vt.values())
    print(f"{args.stage}: {total} cells, {macros} macros")
    for vt in sorted(by_vt):
        print(f"  {vt:5s} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / total:5.1f}%")


if __name__ == "__main__":
    main()
