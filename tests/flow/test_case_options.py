# =============================================================================
#  test_case_options.py   Case file options against their readers
# =============================================================================
import glob
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SIM = os.path.join(ROOT, "scripts", "sim")
MISSPELT = os.path.join(ROOT, "tests", "cases", "flow", "option_misspelt.case")
CHECK_MISSPELT = os.path.join(ROOT, "tests", "cases", "flow", "check_misspelt.case")
sys.path.insert(0, SIM)

import atw_case  # noqa: E402
import run_suite  # noqa: E402

COMMITTED = sorted(path for folder in ("top", "full", "icarus")
                   for path in glob.glob(os.path.join(ROOT, "tests", "cases", folder, "*.case")))


def unread(names):
    """Names that no reader quotes outside the OPTIONS set itself."""
    text = ""
    for name in ("atw_case.py", "atw_check.py", "run_suite.py"):
        with open(os.path.join(SIM, name)) as handle:
            text += handle.read()
    text = re.sub(r"\nOPTIONS = \{.*?\n\}\n", "\n", text, flags=re.S)
    return sorted(name for name in names if '"%s"' % name not in text)


def test_misspelt_option_refused():
    with pytest.raises(atw_case.CaseError, match=r"option_misspelt\.case:7: unknown option meet_confg"):
        atw_case.Case(MISSPELT)


def test_misspelt_option_fails_the_case(tmp_path, monkeypatch):
    monkeypatch.setattr(run_suite, "BUILD", str(tmp_path))
    result = run_suite.run_top_case(["false"], MISSPELT, "short", 10)
    assert not result.passed
    assert "unknown option meet_confg" in result.detail


def test_spelt_option_taken(tmp_path):
    path = tmp_path / "option_spelt.case"
    path.write_text(open(MISSPELT).read().replace("meet_confg", "meet_config"))
    case = atw_case.Case(str(path))
    assert case.options == {"meet_config": "1"}


def test_unknown_option_argument_refused(tmp_path):
    path = tmp_path / "plain.case"
    path.write_text("case plain\nend\n")
    with pytest.raises(atw_case.CaseError, match="unknown options wal_s"):
        atw_case.Case(str(path), options={"wal_s": "10"})


@pytest.mark.parametrize("path", COMMITTED, ids=lambda path: os.path.relpath(path, ROOT))
def test_committed_case_parses(path):
    atw_case.Case(path)


def test_committed_cases_found():
    assert len(COMMITTED) > 60


def test_every_option_read():
    assert unread(atw_case.OPTIONS) == []
    assert unread({"meet_confg"}) == ["meet_confg"]


def meet_case(tmp_path, lines):
    path = tmp_path / "meet.case"
    path.write_text("case meet\n" + "\n".join(lines) + "\nend\n")
    return str(path)


def test_open_meet_loop_goes_on(tmp_path):
    case = atw_case.Case(meet_case(tmp_path, ["reg meet DIGEST_DROP 3 open", "reg read ID expect 0x41545731",
                                              "reg meet DIGEST_DROP 3"]))
    assert [line for line in case.host if line.startswith("MEET")] == ["MEET 0124 3 1", "MEET 0124 3 0"]


def test_meet_loop_left_open_refused(tmp_path):
    with pytest.raises(atw_case.CaseError, match="meet loop left open at the end"):
        atw_case.Case(meet_case(tmp_path, ["reg meet DIGEST_DROP 3 open"]))


def test_meet_of_another_counter_refused(tmp_path):
    with pytest.raises(atw_case.CaseError, match="while a loop of another counter is open"):
        atw_case.Case(meet_case(tmp_path, ["reg meet DIGEST_DROP 3 open", "reg meet REPORT_DROP 3"]))


def test_meet_field_misspelt_refused(tmp_path):
    with pytest.raises(atw_case.CaseError, match="unknown meet field opne"):
        atw_case.Case(meet_case(tmp_path, ["reg meet DIGEST_DROP 3 opne"]))


CHECKS = ("latency", "order", "stamps")

CHECK_REFUSED = {
    "misspelt_name": ("check latncy off",    r"check\.case:2: .*latncy"),
    "bad_value":     ("check order of",      r"check\.case:2: .*order"),
    "missing_value": ("check stamps",        r"check\.case:2: .*stamps"),
    "extra_field":   ("check order off now", r"check\.case:2: .*order"),
}


def check_case(tmp_path, lines):
    path = tmp_path / "check.case"
    path.write_text("case check\n" + "\n".join(lines) + "\nend\n")
    return str(path)


@pytest.mark.parametrize("name", CHECKS)
def test_check_off_taken(tmp_path, name):
    case = atw_case.Case(check_case(tmp_path, ["check %s off" % name]))
    assert case.checks == {other: other != name for other in CHECKS}


# The line follows an off because the checks start on and an ignored line
# would pass.
@pytest.mark.parametrize("name", CHECKS)
def test_check_on_taken(tmp_path, name):
    case = atw_case.Case(check_case(tmp_path, ["check %s off" % name, "check %s on" % name]))
    assert case.checks == dict.fromkeys(CHECKS, True)


@pytest.mark.parametrize("kind", CHECK_REFUSED)
def test_check_line_refused(tmp_path, kind):
    line, message = CHECK_REFUSED[kind]
    with pytest.raises(atw_case.CaseError, match=message):
        atw_case.Case(check_case(tmp_path, [line]))


def test_misspelt_check_fails_the_case(tmp_path, monkeypatch):
    monkeypatch.setattr(run_suite, "BUILD", str(tmp_path))
    result = run_suite.run_top_case(["false"], CHECK_MISSPELT, "short", 10)
    assert not result.passed
    assert re.match(r"case file: .*check_misspelt\.case:7: .*latncy", result.detail)
