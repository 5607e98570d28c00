#!/usr/bin/env bash
# usage: tests/views/bad_inputs.sh VIEWS
# Shows scripts/check_views.sh failing on bad copies of a good views folder: each copy breaks one thing, and
# the check must print FAIL with the expected line and exit non-zero. Needs a views folder from make views.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(cd "${1:?usage: bad_inputs.sh VIEWS}" && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/bad_views.XXXXXX")
status=0

# name, expected FAIL text, and the edit (run inside the copy)
cases=(
  "lef_pin|has 1 pins that the lef lacks|python3 -c \"import re; p='tps.lef'; t=open(p).read(); t=re.sub(r'^  PIN in_valid\n.*?^  END in_valid\n', '', t, count=1, flags=re.M | re.S); open(p, 'w').write(t)\""
  "logic_tap|physical cells in it|sed -i '0,/^endmodule/s//  TAPCELL_ASAP7_75t_L tap_bad ();\nendmodule/' 6_final.v"
  "logic_master|differ in|sed -i '0,/ BUFx2_ASAP7_75t_/s// BUFx3_ASAP7_75t_/' 6_final.v"
  "missing_lib|tps_fast.lib missing|rm tps_fast.lib"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name expect edit <<<"$entry"
  copy=$work/$name
  cp -r "$views" "$copy"
  (cd "$copy" && eval "$edit")
  bash "$root/scripts/check_views.sh" "$copy" "$work/$name.work" > "$work/$name.log" 2>&1
  code=$?
  if [[ $code != 0 ]] && grep -q "^FAIL.*$expect" "$work/$name.log"; then
    echo "PASS bad input $name: check_views failed with '$(grep -m1 "^FAIL.*$expect" "$work/$name.log")'"
  else
    echo "FAIL bad input $name: check_views exit $code, no FAIL line with '$expect' (log $work/$name.log)"
    status=1
  fi
done
exit $status
