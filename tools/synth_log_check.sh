#!/bin/sh
# usage: tools/synth_log_check.sh SYNTH_LOG
# Synthesis only warns about a constraint line that it cannot apply (SDC-nnn) and goes on, so any such message
# fails here, and so does a log without the result line that synthesis writes at its end (FLOW-040).
log=$1
if [ ! -s "$log" ]; then
  echo "FAIL: no synthesis log at $log"
  exit 1
fi
if ! grep -q '\[FLOW-040\]' "$log"; then
  echo "FAIL: $log has no result line, so synthesis did not finish"
  exit 1
fi
if grep '\[SDC-[0-9]*\]' "$log" | sed 's/^/FAIL: constraint not applied: /' | grep .; then
  exit 1
fi
echo "synthesis applied every constraint line ($log)"
