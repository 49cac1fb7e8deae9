#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_assertions.py  The RTL's assertions are compiled into a bench and hold
# ----------------------------------------------------------------------------
#
# Usage: check_assertions.py RTL_DIR BENCH_DIR...
#
# BENCH_DIR is the folder in which the sign-off command built and ran a
# bench: its Verilator model in obj/ and the log of each run in run.*.log.
# Every assertion of the RTL, concurrent or immediate, must be compiled
# into the model of each bench for at least one instance, and no run may
# report a failed assertion. Verilator removes an assertion whose
# condition is constant in an instance, so instance counts may differ by
# level. Exits non-zero when an assertion is missing, a run reports one
# failed, or a folder holds no model or no run.

import collections
import pathlib
import re
import sys


def assertion_sites(rtl):
    """{(file name, line): label} of each assertion in the RTL. The line is
    the one that Verilator names: that of the assertion, or of the $error
    of an immediate assertion's else branch."""
    sites = {}
    for path in sorted(rtl.glob("*.sv")):
        lines = path.read_text().split("\n")
        for number, line in enumerate(lines, 1):
            code = line.split("//")[0]
            if not re.search(r"\bassert\b", code):
                continue
            named = re.search(r"(\w+)\s*:\s*assert\s+property", code)
            target = number
            if not named:
                for ahead in range(number - 1, min(number + 2, len(lines))):
                    if "$error" in lines[ahead].split("//")[0]:
                        target = ahead + 1
                        break
            sites[(path.name, target)] = named[1] if named else code.strip()
    return sites


def compiled_sites(obj):
    """{(file name, line): set of instance paths} found in the model's C++."""
    found = collections.defaultdict(set)
    pattern = re.compile(r"Error: ([\w.]+\.sv):(\d+): Assertion failed in %N([\w.$]+)")
    for path in sorted(obj.glob("*.cpp")):
        for name, line, scope in pattern.findall(path.read_text(errors="replace")):
            found[(name, int(line))].add(scope)
    return found


def main(argv):
    if len(argv) < 3:
        print("usage: check_assertions.py RTL_DIR BENCH_DIR...")
        return 2
    rtl = pathlib.Path(argv[1])
    sites = assertion_sites(rtl)
    if not sites:
        print(f"FAIL: no assertion found in {rtl}")
        return 1
    failed = False
    for folder in map(pathlib.Path, argv[2:]):
        obj = folder / "obj"
        runs = sorted(folder.glob("run.*.log"))
        if not list(obj.glob("*.cpp")) or not runs:
            print(f"FAIL: {folder} holds no Verilator model or no run log")
            failed = True
            continue
        compiled = compiled_sites(obj)
        print(f"{folder}: {len(sites)} assertions in the RTL, {len(runs)} runs")
        for (name, line), label in sorted(sites.items()):
            count = len(compiled.get((name, line), ()))
            print(f"  {'ok  ' if count else 'MISS'} {f'{name}:{line}':<26} {count:2d} instances  {label[:60]}")
            failed |= count == 0
        for run in runs:
            fired = re.findall(r"^.*Assertion failed.*$", run.read_text(errors="replace"), re.M)
            for message in fired[:5]:
                print(f"  FAILED in {run.name}: {message.strip()[:200]}")
            failed |= bool(fired)
    print("ASSERTIONS FAIL" if failed else "ASSERTIONS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
