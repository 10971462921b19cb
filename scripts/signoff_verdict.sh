#!/bin/sh
# Usage: signoff_verdict.sh LOG [MISSES]
# Passes only when the last verdict line of a sign-off run's output is SIGNOFF PASS. With MISSES, a miss is
# appended there and the script exits 0, so that make goes on to the next run.
log=$1
misses=$2
verdict=$(grep "^SIGNOFF " "$log" 2>/dev/null | tail -n 1)
case "$verdict" in
  "SIGNOFF PASS"*) exit 0 ;;
esac
[ -n "$verdict" ] || verdict="no verdict line in $log"
if [ -n "$misses" ]; then
  echo "$log: $verdict" >> "$misses"
  exit 0
fi
echo "$log: $verdict" >&2
exit 1
