"""scripts/stage.sh: a flow stage runs again only when its inputs or the stage before it changed."""
import re
import subprocess
from pathlib import Path

STAGE = Path(__file__).resolve().parent.parent / "scripts" / "stage.sh"


def stage(tmp_path, name, previous, inputs, *command):
    return subprocess.run(["bash", str(STAGE), str(tmp_path / "stamps"), name, previous, inputs, "--", *command],
                          capture_output=True, text=True, cwd=tmp_path)


def test_runs_skips_and_runs_again_on_changed_input(tmp_path):
    (tmp_path / "in").write_text("a")
    first = stage(tmp_path, "one", "-", "in", "echo", "ran")
    assert first.returncode == 0 and "ran" in first.stdout
    again = stage(tmp_path, "one", "-", "in", "echo", "ran")
    assert again.returncode == 0 and "ran" not in again.stdout and "not run again" in again.stdout
    (tmp_path / "in").write_text("b")
    changed = stage(tmp_path, "one", "-", "in", "echo", "ran")
    assert "ran" in changed.stdout


def test_later_stage_runs_again_when_earlier_changed(tmp_path):
    (tmp_path / "in").write_text("a")
    (tmp_path / "in2").write_text("x")
    stage(tmp_path, "one", "-", "in", "true")
    assert "ran" in stage(tmp_path, "two", "one", "in2", "echo", "ran").stdout
    assert "ran" not in stage(tmp_path, "two", "one", "in2", "echo", "ran").stdout
    (tmp_path / "in").write_text("b")
    stage(tmp_path, "one", "-", "in", "true")
    assert "ran" in stage(tmp_path, "two", "one", "in2", "echo", "ran").stdout


def test_command_line_is_part_of_the_key(tmp_path):
    (tmp_path / "in").write_text("a")
    stage(tmp_path, "one", "-", "in", "echo", "ran", "4")
    assert "ran 8" in stage(tmp_path, "one", "-", "in", "echo", "ran", "8").stdout


def test_failing_stage_leaves_no_stamp(tmp_path):
    (tmp_path / "in").write_text("a")
    failed = stage(tmp_path, "one", "-", "in", "false")
    assert failed.returncode != 0
    assert not (tmp_path / "stamps" / "one").exists()
    assert "ran" in stage(tmp_path, "one", "-", "in", "echo", "ran").stdout


def test_missing_previous_stamp_or_input_fails(tmp_path):
    (tmp_path / "in").write_text("a")
    assert stage(tmp_path, "two", "one", "in", "echo", "ran").returncode != 0
    missing = stage(tmp_path, "one", "-", "absent", "echo", "ran")
    assert missing.returncode != 0 and "ran" not in missing.stdout


def test_checkout_path_is_not_part_of_the_key(tmp_path):
    stamps = tmp_path / "stamps"
    for checkout in ("a", "b"):
        (tmp_path / checkout).mkdir()
        (tmp_path / checkout / "in").write_text("same")
    runs = [subprocess.run(["bash", str(STAGE), str(stamps), "one", "-", "in", "--", "echo", "ran",
                            str(tmp_path / checkout / "build")],
                           capture_output=True, text=True, cwd=tmp_path / checkout) for checkout in ("a", "b")]
    assert "ran" in runs[0].stdout
    assert "not run again" in runs[1].stdout


ROOT = STAGE.parent.parent


def synthesis_inputs(flow_mk):
    joined = flow_mk.replace("\\\n", " ")
    match = re.search(r"^TPS_SYNTH_INPUTS = (.*)$", joined, re.MULTILINE)
    return match.group(1).split()


def sourced_constraints(path, found):
    for name in re.findall(r"^source (constraints/\S+)", (ROOT / path).read_text(), re.MULTILINE):
        if name not in found:
            found.add(name)
            sourced_constraints(name, found)
    return found


def missing_inputs(flow_mk):
    listed = synthesis_inputs(flow_mk)
    return sorted(name for name in sourced_constraints("flow/flow.sdc", set())
                  if not any(name == entry or name.startswith(entry.rstrip("/") + "/") for entry in listed))


def test_synthesis_inputs_hold_every_constraint_file_the_flow_reads():
    assert missing_inputs((ROOT / "flow" / "flow.mk").read_text()) == []


def test_missing_constraint_input_is_found():
    flow_mk = (ROOT / "flow" / "flow.mk").read_text()
    broken = re.sub(r"constraints/tps_environment\.sdc", "", flow_mk)
    assert missing_inputs(broken) == ["constraints/tps_environment.sdc"]
