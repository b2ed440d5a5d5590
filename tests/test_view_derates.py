# The Liberty edit of scripts/view_derates.tcl, on a toy view and figure
# files of our own, in tclsh without a timer
import re
import shutil

from conftest import CASES, run

CASE = CASES / "view_derates"


def apply(tmp_path, nominal, derated, max_share=60.0):
    lib = tmp_path / "block.lib"
    shutil.copy(CASE / "block.lib", lib)
    report = tmp_path / "derates.txt"
    script = tmp_path / "apply.tcl"
    script.write_text(
        "source scripts/view_derates.tcl\n"
        f"set arcs [apply_check_derates {lib} [read_check_figures {CASE / nominal}] "
        f"[read_check_figures {CASE / derated}] {report} {max_share}]\n"
        "puts \"arcs $arcs\"\n")
    code, output = run(["tclsh", script])
    return code, output, lib.read_text(), report


def constraint(text, kind, edge):
    match = re.search(r'timing_type : %s_rising;.*?%s_constraint\(scalar\) \{\s*values\("([^"]+)"\)' % (kind, edge),
                      text, re.DOTALL)
    assert match, text
    return float(match.group(1))


def test_shares_added(tmp_path):
    code, output, text, report = apply(tmp_path, "nominal.txt", "derated.txt")
    assert code == 0 and "arcs 4" in output, output
    assert constraint(text, "setup", "rise") == 87.5
    assert constraint(text, "setup", "fall") == 78.0
    assert constraint(text, "hold", "rise") == 33.0
    assert constraint(text, "hold", "fall") == 42.5
    # Delay arcs are left as written
    assert 'values("300.00000")' in text
    assert "largest a setup fall 18.00" in report.read_text()


def test_negative_share_fails(tmp_path):
    code, output, text, _ = apply(tmp_path, "nominal.txt", "derated_negative.txt")
    assert code != 0 and "setup arc of a (rise): derate share -5.00 ps" in output, output
    assert 'values("70.00000")' in text


def test_share_above_bound_fails(tmp_path):
    code, output, _, _ = apply(tmp_path, "nominal.txt", "derated.txt", max_share=15.0)
    assert code != 0 and "outside 0 to 15.0" in output, output


def test_missing_figure_fails(tmp_path):
    code, output, _, _ = apply(tmp_path, "nominal_missing.txt", "derated.txt")
    assert code != 0 and "arc of a (rise) has no figure" in output, output
