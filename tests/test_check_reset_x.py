import shutil

from conftest import CASES, ROOT, run, verdicts


def test_undriven_irq_fails(tmp_path):
    # A copy of the design's sources with the irq driver taken out
    root = tmp_path / "root"
    shutil.copytree(ROOT / "rtl", root / "rtl")
    shutil.copytree(ROOT / "views", root / "views")
    (root / "tb").mkdir()
    shutil.copy(ROOT / "tb" / "cluster_pll_pkg.sv", root / "tb")
    shutil.copy(ROOT / "design.json", root)
    patched = run(["patch", "-d", root, "-p1", "-i", CASES / "reset_x_irq_undriven.patch"], timeout=60)
    assert patched[0] == 0, patched[1]

    code, output = run(["python3", "scripts/check_reset_x.py", "--root", root, "--work", tmp_path / "work"])
    found = verdicts(output)
    assert code == 1, output
    assert found["reset"][0] == "PASS", output
    assert found["outputs"][0] == "FAIL" and "irq from" in found["outputs"][1], output


def test_missing_sources_fail(tmp_path):
    code, output = run(["python3", "scripts/check_reset_x.py", "--root", tmp_path, "--work", tmp_path / "work"])
    assert code == 1 and verdicts(output)["sources"][0] == "FAIL", output
