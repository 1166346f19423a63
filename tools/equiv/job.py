#!/usr/bin/env python3
# Writes the checker's job file for the inputs in ./in, run from the job folder.
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL")
parser.add_argument("--reset-cycles", type=int, default=4)
parser.add_argument("--const", action="append", default=[], help="NAME=LEVEL")
parser.add_argument("--ignore-cell", action="append", default=[])
parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
parser.add_argument("--golden-netlist", help="a netlist in in/ as the golden, in place of in/ref.v")
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def levels(pairs):
    return "{" + ", ".join(f"{name}: {level}" for name, level in (pair.split("=") for pair in pairs)) + "}"


# INPUTS
# A netlist golden holds library cells and boxes from the Liberty files, so it needs no boxes file
# and no hints from synthesis.
if args.golden_netlist:
    inputs = [args.golden_netlist, "in/net.v"] + args.lib
else:
    inputs = ["in/ref.v", "in/ref.v.boxes", "in/net.v", "in/stages"] + args.lib
missing = [path for path in inputs if not os.path.exists(path)]
if missing:
    sys.exit("job.py: missing input " + " ".join(missing))

# JOB
if args.golden_netlist:
    lines = [f"input_paths: ['{args.golden_netlist}', 'in/net.v']"]
else:
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
    ]
lines += [
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
    f"golden_x: {args.golden_x}",
    f"coarse_cells: {'false' if args.golden_netlist else 'true'}",
    f"clock: {quoted(args.clock)}",
]
# Several clocks need the control rule off, so glitches and crossings between them go unchecked.
if len(args.clock) > 1:
    lines.append("control_rule: off")
if args.reset:
    lines.append(f"reset: {levels(args.reset)}")
    lines.append(f"reset_cycles: {args.reset_cycles}")
if args.const:
    lines.append(f"constants: {levels(args.const)}")
if args.ignore_cell:
    lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
if not args.golden_netlist:
    lines.append("hints: ['in/stages']")
lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
print("\n".join(lines))
