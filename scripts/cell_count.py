#!/usr/bin/env python3
"""Unit-by-unit cell count of tps against the plan's cell budget, from a synthesis that keeps the hierarchy."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeregfile_128x64", "fakeram_256x64")
WRAPPERS = ("tps_sram_2p_128x64", "tps_sram_1p_256x64")
DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*")

# budget rows of the plan, in its order, with the cells it plans for each
BUDGET = [
    ("ingress and registers", 3000),
    ("lanes", 14000),
    ("factorizer", 8000),
    ("whitening and Gram", 14000),
    ("scoring", 4000),
    ("report formatter", 1500),
    ("BIST controller and wrappers", 2500),
    ("tree, repair and hold buffers", 6000),
]

ROW_OF_MODULE = {
    "tps_ingress": "ingress and registers",
    "tps_registers": "ingress and registers",
    "tps_lane": "lanes",
    "tps_factor": "factorizer",
    "tps_whiten": "whitening and Gram",
    "tps_score": "scoring",
    "tps_report": "report formatter",
    "tps_bist": "BIST controller and wrappers",
    "tps_sram_2p_128x64": "BIST controller and wrappers",
    "tps_sram_1p_256x64": "BIST controller and wrappers",
}


def liberty_files():
    files = []
    for flavour in ("L", "R", "SL"):
        for kind in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{kind}_{flavour}VT_SS_nldm_2*.lib*"))
    files += [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]
    return sorted(files)


def synthesize(files, work, lanes):
    libs = liberty_files()
    lib_args = " ".join(f"-liberty {lib}" for lib in libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    seq_libs = [lib for lib in libs if "_SEQ_" in lib]
    script = os.path.join(work, "cell_count.ys")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -overwrite -setattr liberty_cell -lib {lib}\n")
        blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in MACROS)
        out.write(f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top tps "
                  f"-G LANES={lanes} {blackboxes} {' '.join(files)}\n")
        out.write("setattr -unset init\n")
        out.write("hierarchy -check -top tps\n")
        # as flow/synth_keep.tcl: register arrays as flops under their names, every flop kept
        out.write("proc\nmemory_collect\nmemory_map\nopt_clean\n")
        out.write("setattr -set keep 1 " + " ".join("t:$" + kind for kind in (
            "dff", "dffe", "adff", "adffe", "sdff", "sdffe", "sdffce", "aldff", "aldffe", "dffsr", "dffsre")) + "\n")
        out.write("synth -top tps -noabc -booth\n")
        out.write(f"dfflibmap {' '.join('-liberty ' + lib for lib in seq_libs)} {dont_use}\n")
        out.write("opt\n")
        out.write(f"abc -script {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/scripts/abc_speed.script "
                  f"{lib_args} {dont_use} -D 1017\n")
        out.write("opt_clean -purge\n")
        out.write(f"tee -q -o {work}/stat.json stat -json\n")
        out.write(f"write_json {work}/netlist.json\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cell_count.log"), "-s", script], check=True,
                   env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))


def count(work):
    with open(os.path.join(work, "netlist.json")) as netlist:
        modules = json.load(netlist)["modules"]
    leaf = {}
    for name, module in modules.items():
        if module.get("attributes", {}).get("blackbox") or module.get("attributes", {}).get("liberty_cell"):
            continue
        leaf[name] = [cell["type"] for cell in module["cells"].values()]

    def base(module_name):
        name = module_name.lstrip("\\")
        if name.startswith("$paramod"):
            name = [part for part in name.split("\\") if part and not part.startswith("$paramod")][0]
        return re.sub(r"\$.*$", "", name)

    def cells_of(module_name, rows, row):
        """Add the module's own cells to its row, and walk into submodules, which may own another row."""
        own = ROW_OF_MODULE.get(base(module_name), row)
        for cell_type in leaf[module_name]:
            if cell_type in leaf:
                cells_of(cell_type, rows, own)
            elif cell_type in MACROS:
                rows.setdefault("macros", 0)
                rows["macros"] += 1
            else:
                rows[own] = rows.get(own, 0) + 1

    top = next(name for name in leaf if base(name) == "tps")
    rows = {}
    instances = {}
    for name, cell in modules[top]["cells"].items():
        if cell["type"] in leaf:
            unit_rows = {}
            cells_of(cell["type"], unit_rows, ROW_OF_MODULE.get(base(cell["type"]), "ingress and registers"))
            instances[name] = (base(cell["type"]), unit_rows)
            for key, value in unit_rows.items():
                rows[key] = rows.get(key, 0) + value
        elif cell["type"] in MACROS:
            rows["macros"] = rows.get("macros", 0) + 1
        else:
            rows["ingress and registers"] = rows.get("ingress and registers", 0) + 1
            instances.setdefault("(top level)", ("tps", {}))
            glue = instances["(top level)"][1]
            glue["ingress and registers"] = glue.get("ingress and registers", 0) + 1
    return rows, instances


def flat_count(stat_file):
    if not os.path.exists(stat_file):
        return None
    with open(stat_file) as stat:
        text = stat.read()
    match = re.search(r"^\s*(\d+)\s+[\d.E+]+\s+cells\s*$", text, re.M) or re.search(r"Number of cells:\s+(\d+)", text)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/flow/cell_count")
    parser.add_argument("--out", default="runs/cell_count.md")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--flat-stat", default="build/flow/reports/asap7/tps/base/synth_stat.txt")
    args = parser.parse_args()

    with open("design.json") as design:
        files = json.load(design)["files"]
    os.makedirs(args.work, exist_ok=True)
    synthesize(files, args.work, args.lanes)
    rows, instances = count(args.work)
    flat = flat_count(args.flat_stat)

    lines = ["<!-- generated by scripts/cell_count.py; do not edit -->", "",
             "# Cell count by unit", "",
             f"Synthesis of design.json's files at LANES={args.lanes}, hierarchy kept, mapped to the ASAP7 "
             "slow corner with the flow's Booth multipliers, ABC script and cell restrictions. Macros are counted apart. Wrappers "
             "count under the BIST row wherever they sit.", "",
             "| unit | planned cells | synthesized cells | ratio |", "|---|---:|---:|---:|"]
    total_planned = 0
    total_count = 0
    for row, planned in BUDGET:
        measured = rows.get(row)
        if measured is None:
            lines.append(f"| {row} | {planned:,} | added after synthesis | |")
            continue
        total_planned += planned
        total_count += measured
        lines.append(f"| {row} | {planned:,} | {measured:,} | {measured / planned:.2f} |")
    lines.append(f"| synthesized total | {total_planned:,} | {total_count:,} | {total_count / total_planned:.2f} |")
    lines += ["", f"Macros: {rows.get('macros', 0)}.", ""]
    if flat is not None:
        lines += [f"The flat synthesis of the flow ({args.flat_stat}) has {flat:,} cells, macros included.", ""]
    lines += ["## By top-level instance", "", "| instance | module | cells |", "|---|---|---:|"]
    for name in sorted(instances):
        module, unit_rows = instances[name]
        cells = sum(value for key, value in unit_rows.items() if key != "macros")
        lines.append(f"| {name.lstrip(chr(92))} | {module} | {cells:,} |")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
