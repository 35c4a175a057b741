"""Tests of scripts/spef_open_nets.py on the hand-written cases in tests/cases/spef."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spef_open_nets.py"
CASES = ROOT / "tests" / "cases" / "spef"


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_open_net_is_listed_and_joined_nets_are_not():
    result = run(CASES / "open.spef")
    assert result.returncode == 0
    assert result.stdout.split() == ["open_net"]
    assert "1 of 3 nets open" in result.stderr


def test_file_without_nets_fails(tmp_path):
    empty = tmp_path / "empty.spef"
    empty.write_text('*SPEF "IEEE 1481-1998"\n*DESIGN "case"\n')
    result = run(empty)
    assert result.returncode != 0
    assert "no *D_NET" in result.stderr
