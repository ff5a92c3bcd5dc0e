import filecmp
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "pins"
CASES = sorted((ROOT / "tests" / "cases" / "pins").glob("*.case"))
DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
BASE = {"lpf": ROOT / "constraints" / "gomera.lpf", "device_mk": ROOT / "flow" / "device.mk",
        "pins": ROOT / "pins" / "pins.csv"}
OPTION = {"lpf": "--lpf", "device_mk": "--device-mk", "pins": "--pins"}


def check(*extra):
    command = [sys.executable, str(SCRIPTS / "check_constraints.py"), "--db", DB,
               "--pins", str(BASE["pins"]), "--clocks", str(ROOT / "pins" / "clocks.csv"),
               "--banks", str(ROOT / "pins" / "banks.csv"), "--device", str(ROOT / "pins" / "device.csv"),
               "--lpf", str(BASE["lpf"]), "--device-mk", str(BASE["device_mk"]), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def read_case(path):
    case = {"edits": []}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition("=")
        key, value = key.strip(), value.strip()
        if key == "find":
            case["edits"].append([value, None])
        elif key == "replace":
            case["edits"][-1][1] = value
        else:
            case[key] = value
    return case


def test_real_files_pass():
    code, output = check()
    assert code == 0, output
    assert "PASS" in output


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_bad_input_fails(path, tmp_path):
    case = read_case(path)
    text = BASE[case["file"]].read_text()
    for find, replace in case["edits"]:
        assert text.count(find) == 1, f"{path.name}: '{find}' does not occur exactly once"
        text = text.replace(find, replace)
    bad = tmp_path / BASE[case["file"]].name
    bad.write_text(text)
    code, output = check(OPTION[case["file"]], str(bad))
    assert code == 1, output
    assert case["expect"] in output, output


def test_missing_database_fails(tmp_path):
    code, output = check("--db", str(tmp_path / "none"))
    assert code == 1
    assert "cannot run" in output


def test_generated_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(SCRIPTS / "pick_pins.py"), "--db", DB, "--out", str(tmp_path)],
                   check=True, timeout=60)
    subprocess.run([sys.executable, str(SCRIPTS / "gen_pins.py"), "--pins", str(tmp_path / "pins.csv"),
                    "--clocks", str(tmp_path / "clocks.csv"), "--banks", str(tmp_path / "banks.csv"),
                    "--lpf", str(tmp_path / "gomera.lpf"), "--note", str(tmp_path / "pin_plan.rst")],
                   check=True, timeout=60)
    pairs = [(ROOT / "pins" / name, tmp_path / name) for name in ("pins.csv", "clocks.csv", "banks.csv", "device.csv")]
    pairs += [(ROOT / "constraints" / "gomera.lpf", tmp_path / "gomera.lpf"),
              (ROOT / "doc" / "pin_plan.rst", tmp_path / "pin_plan.rst")]
    stale = [str(committed.relative_to(ROOT)) for committed, fresh in pairs
             if not filecmp.cmp(committed, fresh, shallow=False)]
    assert not stale, f"regenerated files differ: {stale}"


LOGS = ROOT / "tests" / "cases" / "pins" / "logs"


def check_log(name, *extra):
    command = [sys.executable, str(SCRIPTS / "check_pack_log.py"), "--log", str(LOGS / name),
               "--lpf", str(LOGS / "clocks.lpf"), "--routed", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_pack_log_passes():
    code, output = check_log("good.txt")
    assert code == 0, output


@pytest.mark.parametrize("name, expect", [
    ("missing_net.txt", "FREQUENCY line for sram_pll_clk did not constrain a net"),
    ("failed_timing.txt", "clock $glbnet$sram_pll_clk 141.20 MHz fails 150.01 MHz"),
    ("truncated.txt", "nextpnr did not finish normally"),
])
def test_bad_pack_log_fails(name, expect):
    code, output = check_log(name)
    assert code == 1, output
    assert expect in output, output


def test_clock_off_its_pin_fails():
    code, output = check_log("good.txt", "--netlist", str(LOGS / "general_route.json"),
                             "--pins", str(ROOT / "pins" / "pins.csv"))
    assert code == 1, output
    assert "sram_fb_clk on PCLKT6_0 is not routed through G_JPCLKT60" in output, output
