#!/bin/sh
# usage: probe_reset_read.sh OUT_DIR JOBS DESIGN_JSON CELL_MODELS MACRO_MODELS PROBE
# Runs the probe of runs/reset_read_wait_1.rst on one release's RTL (the files of DESIGN_JSON,
# relative to the project folder, which is the current one) at 25 phases of pclk against clk, 0 to 1.2 ns in steps of 50 ps, in each of its
# four modes, JOBS runs side by side. PROBE_SIM is the simulator's command line. Each log ends
# with the simulator's exit status. The script prints each mode's largest figures over the
# phases, and fails if a run did not end with exit 0 and its RESULT lines, or reported a problem.
set -u
if [ $# -ne 6 ] || [ -z "${PROBE_SIM:-}" ]; then
  echo "usage: PROBE_SIM=... probe_reset_read.sh OUT_DIR JOBS DESIGN_JSON CELL_MODELS MACRO_MODELS PROBE" >&2
  exit 2
fi
out=$1; jobs=$2; design=$3; cells=$4; macros=$5; probe=$6
rm -rf "$out" && mkdir -p "$out" || exit 2
files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' "$design") || exit 2
echo "$cells $macros $files $probe" > "$out/files.txt"
export out
for mode in 0 1 2 3; do for step in $(seq 0 24); do echo "$mode $step"; done; done | \
  xargs -P "$jobs" -n 2 sh -c '
    offset=$(awk "BEGIN { printf \"%.3f\", $2 * 0.05 }")
    log="$out/mode$1_$offset.log"
    $PROBE_SIM --top reset_read_wait_probe --timescale 1ns/1ps -nospecify $(cat "$out/files.txt") \
      +pclk_offset=$offset +mode=$1 > "$log" 2>&1
    echo "simulator exit $?" >> "$log"' sh
status=0
for log in "$out"/mode*.log; do
  if ! grep -q "^simulator exit 0$" "$log" || ! grep -q "^RESULT .* 0 with pslverr, 0 problems$" "$log"; then
    echo "probe_reset_read: $log did not end cleanly" >&2
    status=1
  fi
done
[ "$(ls "$out"/mode*.log | wc -l)" -eq 100 ] || { echo "probe_reset_read: not 100 logs" >&2; status=1; }
# the largest figure of each RESULT line over the phases
grep -h "^RESULT" "$out"/mode*.log | sed 's/^RESULT offset [0-9.]* //' | python3 -c '
import re, sys
best = {}
for line in sys.stdin:
    head, _, line = line.strip().partition(": ")
    key = head + ": " + re.sub(r"-?[0-9]+(\.[0-9]+)?", "#", line)
    values = [float(v) for v in re.findall(r"-?[0-9]+(?:\.[0-9]+)?", line)]
    best[key] = [max(a, b) for a, b in zip(best[key], values)] if key in best else values
for key, values in sorted(best.items()):
    text = key
    for v in values:
        text = text.replace("#", ("%g" % v), 1)
    print("largest over the phases: " + text)
' | tee "$out/summary.txt"
exit $status
