import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "flow"
SEED_RUNS = ROOT / "tests" / "cases" / "flow" / "release"


def run(script, *args):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)], capture_output=True, text=True)


# FLOW FOLDER
# Seed n gets the nextpnr report and log of one prepared run in seed<n>, and the timing
# summary of every seed is recorded beside them as make full-pnr records it: its output in
# summary.txt, its exit status in summary.status, and both in seeds.txt.
def flow_folder(tmp_path, runs):
    flow = tmp_path / "flow"
    record = []
    for seed, name in enumerate(runs, start=1):
        folder = flow / f"seed{seed}"
        shutil.copytree(SEED_RUNS / name, folder)
        summary = run("timing_summary.py", "--record", folder)
        assert "hold: " in summary.stdout, summary.stderr
        (folder / "summary.txt").write_text(summary.stdout + summary.stderr)
        (folder / "summary.status").write_text(f"{summary.returncode}\n")
        record.append(f"== seed {seed}, summary exit {summary.returncode}\n{summary.stdout}{summary.stderr}")
    (flow / "seeds.txt").write_text("".join(record))
    return flow


def release_check(flow, committed=1, seeds=4):
    return run("release_check.py", flow, committed, *[s for s in range(1, seeds + 1) if s != committed])


def test_prepared_runs_read_as_intended(tmp_path):
    flow = flow_folder(tmp_path, ["met", "met_hold_unread", "missed"])
    record = (flow / "seeds.txt").read_text().split("== seed ")[1:]
    assert "summary exit 0" in record[0] and "hold: no violation reported" in record[0] and "MISSED" not in record[0]
    assert "summary exit 1" in record[1] and "hold: NOT READ (clocks related through fabric logic" in record[1]
    assert "MISSED" not in record[1]
    assert "summary exit 0" in record[2] and "hold: no violation reported" in record[2] and "MISSED" in record[2]


def test_release_check_passes_two_seeds_met_with_hold_read(tmp_path):
    result = release_check(flow_folder(tmp_path, ["met", "met", "missed", "missed"]))
    assert result.returncode == 0, result.stdout + result.stderr


def test_release_check_refuses_a_second_seed_whose_hold_was_not_read(tmp_path):
    result = release_check(flow_folder(tmp_path, ["met", "met_hold_unread", "missed", "missed"]))
    assert result.returncode != 0, result.stdout + result.stderr


def test_release_check_refuses_a_committed_seed_whose_hold_was_not_read(tmp_path):
    result = release_check(flow_folder(tmp_path, ["met_hold_unread", "met", "met", "missed"]))
    assert result.returncode != 0, result.stdout + result.stderr
