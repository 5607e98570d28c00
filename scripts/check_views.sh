#!/usr/bin/env bash
# usage: scripts/check_views.sh VIEWS [WORK]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${1:?usage: check_views.sh VIEWS [WORK]}
work=${2:-$root/build/check_views}
views=$(cd "$views" 2>/dev/null && pwd) || { echo "FAIL check_views: no views folder $1"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
corners="slow typical fast"

# files
missing=0
for file in tps.lef 6_final.gds 6_final.v 6_final_physical.v 6_final.spef constraints/func.sdc constraints/shift.sdc \
  constraints/capture.sdc constraints/bist.sdc $(for corner in $corners; do echo tps_$corner.lib; done); do
  if [[ ! -s $views/$file ]]; then
    echo "FAIL files: $file missing or empty"
    missing=1
  fi
done
[[ $missing == 0 ]] || { echo "FAIL check_views: views incomplete"; exit 1; }

# pin sets, parent netlist and budgets
"$python" - "$views" "$work" "$root/signoff/tps.limits.toml" "$corners" <<'EOF'
import fnmatch
import re
import sys
import tomllib

import klayout.db as db

views, work, limits_path, corners = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
failures = []


def bits(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{i}]" for i in range(low, high + 1)]


# lef
lef = {}
supplies = set()
layers = {}
text = open(f"{views}/tps.lef").read()
macros = re.findall(r"^MACRO (\S+)", text, re.M)
if macros != ["tps"]:
    failures.append(f"lef: macros {macros}, expected tps alone")
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
    use = re.search(r"USE (\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        supplies.add(name)
        continue
    lef[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    layers[name] = sorted(set(re.findall(r"LAYER (\w+)", body)))

# liberty
libs = {}
for corner in corners:
    text = open(f"{views}/tps_{corner}.lib").read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != ["tps"]:
        failures.append(f"liberty {corner}: cells {cells}, expected tps alone")
    widths = {name: (msb, lsb) for name, msb, lsb in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    pins = {}
    for kind, name, body in re.findall(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*(?:bus_type : \w+;\s*)?direction : (\w+)',
                                       text, re.M):
        if kind == "bus":
            for bit in bits(name, *widths[name]):
                pins.setdefault(bit, body)
        else:
            pins[name] = body
    for name in supplies & set(pins):
        del pins[name]
    libs[corner] = pins

# netlists: 6_final.v without the physical cells, 6_final_physical.v with them
def read_netlist(path):
    with open(path) as stream:
        header = ""
        for line in stream:
            if re.match(r"\s*(wire|reg|\w+\s+\S+\s*\()", line) and ";" in header:
                break
            header += line
        masters = {}
        for line in stream:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    directions = {}
    modules = re.findall(r"^module (\w+)", header, re.M)
    if modules[:1] != ["tps"]:
        failures.append(f"netlist {path.rsplit('/', 1)[-1]}: first module {modules[:1]}, expected tps")
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header, re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name, msb, lsb) if msb else [name]:
                directions[bit] = direction
    return header, directions, masters


header, netlist, logic_masters = read_netlist(f"{views}/6_final.v")
_, physical_netlist, full_masters = read_netlist(f"{views}/6_final_physical.v")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
left = sorted(name for name in logic_masters if physical.match(name))
if left:
    failures.append(f"netlist 6_final.v: physical cells in it ({' '.join(left[:4])})")
if not any(physical.match(name) for name in full_masters):
    failures.append("netlist 6_final_physical.v: no physical cell (tap, fill, decap)")
differ = sorted(name for name in set(full_masters) | set(logic_masters)
                if not physical.match(name) and full_masters.get(name) != logic_masters.get(name))
if differ:
    failures.append(f"netlist: the two netlists differ in {len(differ)} logic masters ({' '.join(differ[:4])})")
print(f"netlists: {sum(full_masters.values())} instances with physical cells, {sum(logic_masters.values())} without")

# gds
layout = db.Layout()
layout.read(f"{views}/6_final.gds")
tops = layout.top_cells()
gds = {}
if [cell.name for cell in tops] != ["tps"]:
    failures.append(f"gds: top cells {[cell.name for cell in tops]}, expected tps alone")
else:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            gds.setdefault(shape.text.string, set()).add(info.layer)


def compare(label, names, reference):
    extra = sorted(set(names) - set(reference))
    lacking = sorted(set(reference) - set(names))
    if extra:
        failures.append(f"pins: {label} has {len(extra)} pins that the lef lacks ({' '.join(extra[:6])})")
    if lacking:
        failures.append(f"pins: {label} lacks {len(lacking)} lef pins ({' '.join(lacking[:6])})")


compare("gds", set(gds) - supplies, lef)
if not supplies or not supplies <= set(gds):
    failures.append(f"pins: supply pins {sorted(supplies)} of the lef not all labelled in the gds")
compare("netlist", netlist, lef)
compare("physical netlist", physical_netlist, lef)
for corner, pins in libs.items():
    compare(f"liberty {corner}", pins, lef)

# directions and layers
# ASAP7 GDS numbers the metal layers ten apart (M4 is 40).
for name, direction in lef.items():
    seen = {netlist.get(name, direction)} | {pins.get(name, direction) for pins in libs.values()}
    if seen != {direction}:
        failures.append(f"pins: {name} is {direction} in the lef and {sorted(seen - {direction})} elsewhere")
    drawn = {f"M{layer // 10}" for layer in gds.get(name, ())}
    if name in gds and drawn != set(layers[name]):
        failures.append(f"pins: {name} on {layers[name]} in the lef and {sorted(drawn)} in the gds")

print(f"pins: lef {len(lef)} signal and {len(supplies)} supply, netlist {len(netlist)}, gds {len(gds)} labels, "
      + ", ".join(f"liberty {corner} {len(pins)}" for corner, pins in libs.items()))

# parent netlist
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
with open(f"{work}/tps_parent.v", "w") as stream:
    stream.write("module tps_parent (\n  " + ",\n  ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        stream.write(f"  {direction} {width} {name};\n")
    stream.write("  tps u_tps (\n    " + ",\n    ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
    stream.write("endmodule\n")

# budgets
limits = tomllib.load(open(limits_path, "rb"))
clock = next(entry for entry in limits["timing"]["clock"] if "func" in entry["modes"])
port_limits = limits["timing"]["port"]
# Without clock tree path arcs on clk the timer can't refer the model's arcs to the registers' clock.
for corner in corners:
    text = open(f"{views}/tps_{corner}.lib").read()
    for kind in ("min", "max"):
        if not re.search(kind + r"_clock_tree_path;", text):
            failures.append(f"budgets: tps_{corner}.lib has no {kind}_clock_tree_path arc on clk")
with open(f"{work}/budgets.tcl", "w") as stream:
    stream.write(f"set period {clock['period_ns'] * 1000:.1f}\n")
    stream.write(f"set hold_uncertainty {clock['uncertainty_ns'][0] * 1000:.1f}\n")
    stream.write(f"set setup_uncertainty {clock['uncertainty_ns'][1] * 1000:.1f}\n")
    budgets = []
    for entry in port_limits:
        if "func" not in entry.get("modes", []) or not entry["name"].endswith("*"):
            continue
        if not entry["name"].startswith(("in_", "out_")):
            continue
        load = next(e["load_ff"] for e in port_limits
                    if "load_ff" in e and fnmatch.fnmatch(entry["name"].rstrip("*") + "x", e["name"]))
        budgets.append(f"{{{entry['name']} {entry['input_ns'][1] * 1000:.1f} {entry['output_ns'][1] * 1000:.1f} {load}}}")
    stream.write(f"set budgets {{{' '.join(budgets)}}}\n")
    if len(budgets) != 2:
        failures.append(f"budgets: expected the in_* and out_* func budgets in the limits, found {len(budgets)}")

for line in failures:
    print("FAIL " + line)
sys.exit(1 if failures else 0)
EOF
status=$?

# load and time each liberty
for corner in $corners; do
  log=$work/load_$corner.log
  (cd "$work" && VIEWS=$views CORNER=$corner timeout 600 openroad -exit -no_init -no_splash -threads 4 \
    "$root/scripts/check_views.tcl") > "$log" 2>&1
  code=$?
  grep -E "^(PASS|FAIL|budget|load)" "$log"
  if [[ $code != 0 ]] || grep -q "^\[ERROR" "$log" || ! grep -q "^load: $corner done" "$log"; then
    echo "FAIL load $corner: openroad exit $code, see $log"
    status=1
  fi
  grep -q "^FAIL" "$log" && status=1
done

if [[ $status == 0 ]]; then
  echo "PASS check_views: $views"
else
  echo "FAIL check_views: $views"
fi
exit $status
