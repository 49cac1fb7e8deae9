#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_parasitics.py  Sign-off's SPEF of a final database, by corner
# ----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import shutil
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Sign-off records the hash of every input it read, so a run folder whose
# report names the database's own hash holds that database's extraction
def refusal(run, key, wanted):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        return "no report.json"
    with open(report) as data:
        result = json.load(data)
    if result.get("inputs", {}).get(key) != wanted:
        return f"extraction of another {key}"
    status = result.get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        return f"parasitics check {status or 'not run'}"
    for name in CORNERS.values():
        spef = os.path.join(run, "parasitics", f"{name}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            return f"{name}.spef missing or empty"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--key", required=True, help="the database's path in the sign-off configuration")
    parser.add_argument("--prefix", required=True, help="written as PREFIX_CORNER.spef")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, in order of preference")
    args = parser.parse_args()

    if not os.path.isfile(args.odb) or os.path.getsize(args.odb) == 0:
        sys.exit(f"Parasitics: {args.odb} missing or empty")
    wanted = digest(args.odb)

    for run in args.runs:
        problem = refusal(run, args.key, wanted)
        if problem:
            print(f"Parasitics: {run} not taken, {problem}")
            continue
        for corner, name in CORNERS.items():
            shutil.copyfile(os.path.join(run, "parasitics", f"{name}.spef"), f"{args.prefix}_{corner}.spef")
        print(f"Parasitics: {run}/parasitics, SS, FF and TT")
        return 0

    sys.exit(f"Parasitics: no sign-off extraction of {args.odb} (sha256 {wanted[:12]}). "
             f"Run make signoff, or signoff run with --only parasitics.")


if __name__ == "__main__":
    sys.exit(main())
