#!/bin/sh
# usage: scripts/own_check.sh KEY LOG COMMAND...
# Runs one of the project's own checks. A failure whose key stands in signoff/pending is open and does not
# stop the build; a pending key whose check passes is stale and does.
key=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  status=pass
else
  status=fail
fi
pending=no
if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
  pending=yes
fi
grep -E '^(FAIL|PASS)' "$log" | head -5
case $status/$pending in
  pass/no) echo "$key: pass" ;;
  pass/yes) echo "$key: passes, so its row in signoff/pending must go"; exit 1 ;;
  fail/yes) echo "$key: open, as signoff/pending says" ;;
  fail/no) echo "$key: FAILED (see $log)"; exit 1 ;;
esac
