# =============================================================================
#  test_check_docs.py   Document check on small documents
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
UNKNOWN_TARGET = os.path.join(CASES, "doc_unknown_target.rst")
WARNING = os.path.join(CASES, "doc_warning.rst")


def run(*paths):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_docs.py")] + list(paths),
                          capture_output=True, text=True)


def test_unknown_target_fails():
    process = run(UNKNOWN_TARGET)
    assert process.returncode == 1, process.stdout
    assert '(ERROR/3) Unknown target name: "meet_config"' in process.stdout
    assert "doc_unknown_target.rst: 1 problems" in process.stdout


def test_mended_table_passes(tmp_path):
    text = open(UNKNOWN_TARGET).read()
    mended = text.replace("meet_config_\n", "meet_config_telemetry\n").replace(
        "acknowledge                            telemetry\n", "acknowledge\n")
    assert mended != text
    path = tmp_path / "mended.rst"
    path.write_text(mended)
    process = run(str(path))
    assert process.returncode == 0, process.stdout
    assert "mended.rst: ok" in process.stdout


def test_warning_fails():
    process = run(WARNING)
    assert process.returncode == 1, process.stdout
    assert "(WARNING/2) Inline emphasis start-string without end-string" in process.stdout


def test_every_file_is_reported(tmp_path):
    process = run(WARNING, str(tmp_path / "absent.rst"), UNKNOWN_TARGET)
    assert process.returncode == 1
    assert "doc_warning.rst: 1 problems" in process.stdout
    assert "absent.rst: not parsed" in process.stdout
    assert "doc_unknown_target.rst: 1 problems" in process.stdout
