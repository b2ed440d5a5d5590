from conftest import OPENROAD, run, verdicts


def test_slvt_heavy_slice_fails(database):
    # 4 of 10 logic cells are SLVT; the fill, decap and tap cells must not dilute that
    code, output = run(OPENROAD + ["scripts/check_slvt.tcl"],
                       {"SLICE_DB": database("slvt_heavy"), "TOP_DB": database("top_floorplan")})
    found = verdicts(output)
    assert code == 1, output
    assert found["slice"][0] == "FAIL" and "40.00% SLVT" in found["slice"][1], output
    assert found["top"][0] == "PASS" and "1 of 4 cells" in found["top"][1], output
    assert found["whole"][0] == "FAIL" and "17 of 44 cells" in found["whole"][1], output


def test_missing_database_fails(database, tmp_path):
    code, output = run(OPENROAD + ["scripts/check_slvt.tcl"],
                       {"SLICE_DB": tmp_path / "absent.odb", "TOP_DB": database("top_floorplan")})
    found = verdicts(output)
    assert code == 1, output
    assert found["slice"][0] == "FAIL" and "missing" in found["slice"][1], output
    assert found["whole"][0] == "FAIL", output
