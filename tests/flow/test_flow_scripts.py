import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "flow" / script), *map(str, args)],
                          capture_output=True, text=True)


def test_cdc_check_flags_a_slow_crossing():
    result = run("cdc_check.py", CASES / "cdc_slow.log")
    assert result.returncode == 1
    assert "EXCEEDED" in result.stdout


def test_cdc_check_refuses_an_unknown_clock():
    result = run("cdc_check.py", CASES / "cdc_unknown.log")
    assert result.returncode == 1
    assert "unknown clock" in result.stdout


def test_cdc_check_refuses_a_log_without_crossings():
    result = run("cdc_check.py", CASES / "synth_no_stats.log")
    assert result.returncode != 0


def test_synth_summary_refuses_a_log_without_statistics():
    result = run("synth_summary.py", CASES / "synth_no_stats.log")
    assert result.returncode != 0


def test_timing_summary_refuses_a_missing_report(tmp_path):
    result = run("timing_summary.py", tmp_path)
    assert result.returncode != 0
    assert "missing" in result.stderr


def test_timing_summary_flags_a_missed_clock(tmp_path):
    (tmp_path / "report.json").write_text(
        '{"fmax": {"dsp_clk": {"achieved": 80.0, "constraint": 125.0}}, "utilization": {}}')
    (tmp_path / "pnr.log").write_text("Info: done\n")
    result = run("timing_summary.py", tmp_path)
    assert result.returncode == 1
    assert "MISSED" in result.stdout
