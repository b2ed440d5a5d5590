from conftest import OPENROAD, run, verdicts

SLICE_CELL_AREA = "5650.9"   # 52.6% of the toy slice's free area


def check(slice_database, top_database):
    return run(OPENROAD + ["scripts/check_top_floorplan.tcl"], {"SLICE_DB": slice_database, "TOP_DB": top_database})


def test_planned_floorplan_passes(database):
    code, output = check(database("slice_floorplan", SYNTH_CELL_AREA=SLICE_CELL_AREA), database("top_floorplan"))
    found = verdicts(output)
    assert code == 0, output
    assert set(found) == {"utilization", "slices", "stacked", "spine", "edges"}, output
    assert "52.60%" in found["utilization"][1], output


def test_wide_spine_channels_fail(database):
    # Slice columns 77 um apart: 23.56 um on each side of the 30 um spine
    code, output = check(database("slice_floorplan", SYNTH_CELL_AREA=SLICE_CELL_AREA), database("top_wide_spine"))
    found = verdicts(output)
    assert code == 1, output
    assert found["spine"][0] == "FAIL" and "u_slice3 23.56" in found["spine"][1], output
    assert all(found[name][0] == "PASS" for name in ("utilization", "slices", "stacked", "edges")), output


def test_overfull_slice_fails(database):
    code, output = check(database("slice_floorplan", SYNTH_CELL_AREA="7000"), database("top_floorplan"))
    found = verdicts(output)
    assert code == 1, output
    assert found["utilization"][0] == "FAIL" and "65.16%" in found["utilization"][1], output


def test_missing_top_fails(database, tmp_path):
    code, output = check(database("slice_floorplan", SYNTH_CELL_AREA=SLICE_CELL_AREA), tmp_path / "absent.odb")
    found = verdicts(output)
    assert code == 1, output
    assert found["slices"][0] == "FAIL" and "missing" in found["slices"][1], output
