import re

from conftest import CASES, run

FLAT = CASES / "flat_timing"


def check(top_netlist, logs, **files):
    env = {"FLAT_SLICE_NETLIST": FLAT / "asc_slice.v", "FLAT_SLICE_SPEF": FLAT / "asc_slice.spef",
           "FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": FLAT / "asc_top.spef", "FLAT_LOGS": logs, **files}
    code, output = run(["scripts/check_flat_timing.sh"], {key: str(value) for key, value in env.items()})
    lines = re.findall(r"^(PASS|FAIL)\s+(func|scan) (SS|FF) (\S+)\s+(.*)$", output, re.MULTILINE)
    return code, output, {(mode, corner, name): (verdict, detail) for verdict, mode, corner, name, detail in lines}


def test_balanced_toy_passes(tmp_path):
    code, output, found = check(FLAT / "asc_top.v", tmp_path)
    assert code == 0, output
    for corner in ("SS", "FF"):
        for slice_name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
            assert found["func", corner, slice_name][0] == "PASS", output
        assert found["scan", corner, "hold"][0] == "PASS", output


def test_late_northeast_slice_fails(tmp_path):
    # 30 extra buffers on the trunk to u_slice3 alone
    code, output, found = check(FLAT / "asc_top_late_northeast.v", tmp_path)
    assert code == 1, output
    assert found["func", "SS", "u_slice3"][0] == "FAIL", output
    assert found["func", "SS", "u_slice0"][0] == "PASS", output
    assert found["func", "SS", "insertion"][0] == "FAIL", output
    assert found["func", "SS", "skew"][0] == "FAIL", output
    assert found["func", "FF", "skew"][0] == "FAIL", output


def test_missing_spef_fails(tmp_path):
    code, output, found = check(FLAT / "asc_top.v", tmp_path, FLAT_TOP_SPEF=tmp_path / "final.spef")
    assert code == 1, output
    assert all(found[mode, corner, "session"][0] == "FAIL" for mode in ("func", "scan") for corner in ("SS", "FF"))
