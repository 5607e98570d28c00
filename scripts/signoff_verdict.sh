#!/bin/bash
# signoff_verdict.sh LOG: passes only when the sign-off run's last line is its SIGNOFF PASS verdict
log=$1
if [ ! -s "$log" ]; then
  echo "signoff_verdict: FAIL no sign-off log at $log"
  exit 1
fi
verdict=$(tail -n 1 "$log")
case "$verdict" in
  "SIGNOFF PASS "*)
    echo "signoff_verdict: PASS"
    ;;
  *)
    echo "signoff_verdict: FAIL the whole run ended in: $verdict"
    exit 1
    ;;
esac
