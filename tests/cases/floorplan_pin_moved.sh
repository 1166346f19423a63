#!/usr/bin/env bash
# Moves op_valid from the south edge to the north edge of the placed slice. The floorplan check
# must fail on the pin side and pass everything else.
set -euo pipefail
placed=${1:-build/pacer_slice/placed.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

height=$(awk '/^DIEAREA/ {print $9}' "$placed")
awk -v height="$height" '
  /^ *- op_valid \+ NET/ { moving = 1 }
  moving && /\+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \) N/, "( " $4 " " height - 42 " ) S"); moving = 0 }
  { print }
' "$placed" > "$work/pin_moved.def"

if python3 scripts/check_floorplan.py --def "$work/pin_moved.def" --config flow/pacer_slice/config.mk \
    --lef-dir "$FLOW_HOME/platforms/asap7/lef" > "$work/report.txt"; then
  cat "$work/report.txt"
  echo "floorplan_pin_moved: the check passed a pin on the north edge"
  exit 1
fi
cat "$work/report.txt"
grep -q "^FAIL  pin side: off the south edge: op_valid$" "$work/report.txt"
test "$(grep -c '^FAIL' "$work/report.txt")" -eq 1
echo "floorplan_pin_moved: failed as expected"
