#!/bin/bash
# Floorplan check on a flipped SRAM
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
placed=${PLACED_DEF:-$root/build/placed/masbaton_seq.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Turn the first receive buffer from MX (FS in DEF) to R0 (N)
echo "Flipping u_rx0 in a copy of $placed"
sed -E '/^ *- u_rx0\.u_buffer\.u_macro /s/ FS ;/ N ;/' "$placed" > "$work/flipped.def"
if cmp -s "$placed" "$work/flipped.def"; then
  echo "FAIL flipped input: u_rx0 was not found as an MX instance in $placed"
  exit 1
fi

# Expect the check to fail on the orientation item alone
echo "Running the floorplan check on the flipped copy"
PLACED_DEF="$work/flipped.def" openroad -exit -no_init "$root/checks/floorplan_check.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/check.log"
failures=$(grep -c '^FAIL' "$work/check.log")
if [ $status -ne 0 ] && [ "$failures" -eq 1 ] && grep -q '^FAIL macro orientation: u_rx0' "$work/check.log"; then
  echo "PASS flipped input: the check exits $status on the flipped receive buffer alone"
  exit 0
fi
echo "FAIL flipped input: exit $status with $failures failing items"
exit 1
