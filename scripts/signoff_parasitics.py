#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser(description="Exit 0 when a sign-off run holds SPEFs of this DEF.")
parser.add_argument("--run", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--corners", default="SS TT FF")
args = parser.parse_args()

report = os.path.join(args.run, "report.json")
spefs = [os.path.join(args.run, "parasitics", f"{corner}.spef") for corner in args.corners.split()]
if not os.path.isfile(report) or not all(os.path.isfile(spef) for spef in spefs):
    print(f"signoff_parasitics.py: {args.run} has no SPEF of every corner")
    sys.exit(1)
judged = json.load(open(report)).get("inputs", {}).get(os.path.relpath(args.def_file))
digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
if judged != digest:
    print(f"signoff_parasitics.py: {args.run} judged another {os.path.relpath(args.def_file)}")
    sys.exit(1)
