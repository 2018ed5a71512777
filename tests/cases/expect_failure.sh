#!/bin/sh
# Run a check on a bad input and require it to fail on the named item
# Usage: expect_failure.sh LOG ITEM COMMAND...
log=$1
item=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "Running on the bad input: $*"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)|passed, .* failed' "$log"
if [ "$status" -ne 0 ] && grep -q "^FAIL $item" "$log"; then
  echo "PASS bad input: the check exits $status with FAIL $item"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL bad input: exit $status, no FAIL $item in $log"
echo "0 passed, 1 failed"
exit 1
