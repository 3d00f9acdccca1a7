#!/bin/sh
# usage: scripts/expect_failure.sh LOG EXPECTED_FILE COMMAND...
# A check run on a broken input must fail, and print every line of the expected file.
log=$1
expected=$2
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "the check passed a broken input: $*"
  exit 1
fi
while read -r line; do
  grep -q "FAIL: .*$line" "$log" || { echo "no failure on '$line' in $log"; exit 1; }
done < "$expected"
echo "fails as expected: $*"
