# =============================================================================
#  test_parser_equiv.py   Parser cycle-identical to its reference
# =============================================================================
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LOOKUP = os.path.join(ROOT, "rtl", "lookup")
REFERENCE = os.path.join(ROOT, "tests", "cases", "flow", "atw_lookup_parser_ref.v")
HASHES = ["atw_lookup_path_hash.v", "atw_lookup_flow_hash.v", "atw_lookup_fdb_set.v"]


def prove(tmp_path, parser_text):
    (tmp_path / "gate.v").write_text(parser_text)

    # the reference is read under another name, so both sit in one design
    hashes = " ".join(os.path.join(LOOKUP, name) for name in HASHES)
    script = [
        f"read_verilog {REFERENCE} {tmp_path}/gate.v {hashes}",
        "hierarchy -check",
        "proc",
        "flatten",
        "async2sync",
        "opt_clean",
        "equiv_make atw_lookup_parser_ref atw_lookup_parser equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 5",
        "equiv_induct -seq 5",
        "equiv_status -assert",
    ]
    (tmp_path / "equiv.ys").write_text("\n".join(script) + "\n")
    log = tmp_path / "equiv.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(tmp_path / "equiv.ys")],
                            capture_output=True, text=True, timeout=300,
                            env={**os.environ, "TMPDIR": "/tmp"})
    return result.returncode, log.read_text() if log.exists() else ""


def parser_source():
    with open(os.path.join(LOOKUP, "atw_lookup_parser.v")) as handle:
        return handle.read()


def test_parser_matches_reference(tmp_path):
    code, log = prove(tmp_path, parser_source())
    assert code == 0 and "Equivalence successfully proven!" in log


def test_inverted_flag_found(tmp_path):
    text = parser_source()
    planted = text.replace("tag0    <= ing_tag0;", "tag0    <= !ing_tag0;")
    assert planted != text, "the tag0 flag line was not found"
    code, log = prove(tmp_path, planted)
    assert code != 0 and re.search(r"Found \d+ unproven \$equiv cells", log)
