#!/bin/bash
set -u
cd "$(dirname "$0")/.."

config=${TPS_SIGNOFF_CONFIG:-signoff/tps.toml}
out=${TPS_IDLE_POWER_OUT:-build/idle_power}
jobs=${TPS_JOBS:-2}
limit_pct=15

fail() {
  echo "check_idle_power: FAIL $*"
  echo "check_idle_power: FAIL"
  exit 1
}

# arguments
# --reuse reads the reports of the last pair of runs again, and other arguments (such as -D entries) go
# to both sign-off runs.
reuse=0
extra=()
for argument in "$@"; do
  if [ "$argument" = "--reuse" ]; then
    reuse=1
  else
    extra+=("$argument")
  fi
done

# power runs
# The window comes from FIGURE lines that the workload prints, through the [vars] entries that the
# [power] window keys read.
if [ $reuse -eq 0 ]; then
  mkdir -p "$out"
  for window in busy idle; do
    echo "check_idle_power: power over the ${window} window"
    signoff run "$config" --only power -j "$jobs" --out "$out/$window" \
      -D "power_from=${window}_start_ns" -D "power_to=${window}_end_ns" "${extra[@]}" > "$out/$window.log" 2>&1
    status=$?
    tail -n 1 "$out/$window.log"
    if [ $status -ne 0 ]; then
      fail "the ${window} power run ended with status $status, see $out/$window.log"
    fi
  done
fi

# standard-cell power
# Macro power comes from Liberty and the fixed per-macro figures, not from the cells' activity, so each
# window's macro power is taken out before the two are compared.
python3 - "$out/busy/report.json" "$out/idle/report.json" "$limit_pct" <<'EOF'
import json
import sys

busy_path, idle_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])


def cell_power(path, window):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"check_idle_power: FAIL no report for the {window} window: {error}")
        return None
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        print(f"check_idle_power: FAIL the {window} power check is {check.get('status') if check else 'missing'} in {path}")
        for item in check.get("items", []) if check else []:
            if item.get("status") != "pass":
                print(f"check_idle_power: {window} {item.get('name')}: {item.get('text')}")
        return None
    # Each figure is a number or, in sign-off's newer reports, an object with its value.
    figures = {}
    for name, figure in check.get("figures", {}).items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(value, (int, float)):
            print(f"check_idle_power: FAIL figure {name} in {path} is not a number: {figure!r}")
            return None
        figures[name] = value
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns") if name not in figures]
    if missing:
        print(f"check_idle_power: FAIL {path} has no {', '.join(missing)}")
        return None
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    print(f"check_idle_power: {window} window {figures['workload_ns']:.0f} ns, total {figures['power_mw']:.3f} mW, "
          f"macros {figures['macro_power_mw']:.3f} mW, standard cells {cells:.3f} mW")
    for note in check.get("notes", []):
        if "activity is counted" in note:
            print(f"check_idle_power: {window} {note}")
    return cells


busy = cell_power(busy_path, "busy")
idle = cell_power(idle_path, "idle")
if busy is None or idle is None:
    sys.exit(1)
if busy <= 0:
    print(f"check_idle_power: FAIL busy standard-cell power is {busy:.3f} mW")
    sys.exit(1)
share = 100 * idle / busy
print(f"check_idle_power: idle standard-cell power {share:.1f}% of full load against at most {limit:.0f}%")
if share > limit:
    print(f"check_idle_power: FAIL idle power is over {limit:.0f}% of full load")
    sys.exit(1)
EOF
[ $? -eq 0 ] || fail "see the lines above"
echo "check_idle_power: PASS"
