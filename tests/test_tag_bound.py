import re
import shutil

import pytest

from conftest import CASES, ROOT, run

MODULES = ["asc_ingest.v", "asc_size_scan.v", "asc_requester.v", "asc_ingress_queue.v"]


def simulate(rtl, work, seed, pass_number, cycles=100000):
    binary = work / "tag_bound.vvp"
    code, output = run(["iverilog", "-g2012", "-o", binary, ROOT / "tests" / "tag_bound_tb.sv"]
                       + [rtl / name for name in MODULES], timeout=300)
    assert code == 0, output
    code, output = run(["vvp", "-n", binary, f"+seed={seed}", f"+pass={pass_number}", f"+cycles={cycles}"],
                       timeout=600)
    assert code == 0, output
    found = re.search(r"highest tag sent (-?\d+), most tags out of the pool at a send (\d+), "
                      r"queue count misses (\d+)", output)
    assert found, output
    return [int(value) for value in found.groups()], output


# Tag 8 must be reached, so that the bound is not met by an idle requester
@pytest.mark.parametrize("pass_number", [1, 2])
@pytest.mark.parametrize("seed", [1, 2])
def test_no_tag_above_eight(tmp_path, seed, pass_number):
    (highest, most_out, misses), output = simulate(ROOT / "rtl", tmp_path, seed, pass_number)
    assert "BOUND PASS" in output, output
    assert highest == 8 and most_out == 8 and misses == 0, output


def test_extra_header_reaches_tag_nine(tmp_path):
    root = tmp_path / "root"
    shutil.copytree(ROOT / "rtl", root / "rtl")
    patched = run(["patch", "-d", root, "-p1", "-i", CASES / "tag_bound_rready.patch"], timeout=60)
    assert patched[0] == 0, patched[1]

    (highest, most_out, misses), output = simulate(root / "rtl", tmp_path, 1, 2)
    assert "BOUND FAIL" in output, output
    assert highest >= 9 and most_out >= 9, output
