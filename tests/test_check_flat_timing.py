import re

from conftest import CASES, run

FLAT = CASES / "flat_timing"
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


def check(top_netlist, logs, **files):
    env = {"FLAT_SLICE_NETLIST": FLAT / "asc_slice.v", "FLAT_SLICE_SPEF": FLAT / "asc_slice.spef",
           "FLAT_TOP_NETLIST": top_netlist, "FLAT_TOP_SPEF": FLAT / "asc_top.spef", "FLAT_SDC": FLAT / "asc_top.sdc",
           "FLAT_LOGS": logs, **files}
    code, output = run(["scripts/check_flat_timing.sh"], {key: str(value) for key, value in env.items()})
    lines = re.findall(r"^(PASS|FAIL|INFO)\s+(func|scan) (SS|FF) (\S+)\s+(.*)$", output, re.MULTILINE)
    return code, output, {(mode, corner, name): (verdict, detail) for verdict, mode, corner, name, detail in lines}


def test_balanced_toy_passes(tmp_path):
    code, output, found = check(FLAT / "asc_top.v", tmp_path)
    assert code == 0, output
    for corner in ("SS", "FF"):
        for index, slice_name in enumerate(SLICES):
            assert found["func", corner, slice_name][0] == "PASS", output
            assert found["func", corner, f"axi{index}_aclk"][0] == "PASS", output
            assert found["func", corner, f"axi{index}"][0] == "PASS", output
            verdict, detail = found["func", corner, f"{slice_name}/axi_aclk"]
            assert verdict == "INFO" and "leads the mean of its AXI port registers" in detail, output
        assert "setup WNS" in found["func", "SS", "axi0"][1], output
        assert "hold WNS" in found["func", "FF", "axi0"][1], output
        assert found["scan", corner, "hold"][0] == "PASS", output
        assert found["scan", corner, "unread"][0] == "PASS", output


def test_late_northeast_slice_fails(tmp_path):
    # 30 extra buffers on the trunk to u_slice3 alone
    code, output, found = check(FLAT / "asc_top_late_northeast.v", tmp_path)
    assert code == 1, output
    assert found["func", "SS", "u_slice3"][0] == "FAIL", output
    assert found["func", "SS", "u_slice0"][0] == "PASS", output
    assert found["func", "SS", "insertion"][0] == "FAIL", output
    assert found["func", "SS", "skew"][0] == "FAIL", output
    assert found["func", "FF", "skew"][0] == "FAIL", output


def test_late_forwarded_clock_fails(tmp_path):
    # Two extra buffers between u_slice2's axi_aclk pin and the port
    code, output, found = check(FLAT / "asc_top_late_aclk.v", tmp_path)
    assert code == 1, output
    for corner in ("SS", "FF"):
        assert found["func", corner, "axi2_aclk"][0] == "FAIL", output
        assert found["func", corner, "axi1_aclk"][0] == "PASS", output
    # The registers alone pass; the port is the latest clock endpoint
    assert all(found["func", "SS", slice_name][0] == "PASS" for slice_name in SLICES), output
    verdict, detail = found["func", "SS", "skew"]
    assert verdict == "FAIL" and "to axi2_aclk" in detail, output


def test_axi_slack_fails(tmp_path):
    # Delay cells on u_slice1's AXI output, no hold cells on u_slice3's AXI input
    code, output, found = check(FLAT / "asc_top_axi_slack.v", tmp_path)
    assert code == 1, output
    verdict, detail = found["func", "SS", "axi1"]
    assert verdict == "FAIL" and "setup WNS -" in detail, output
    assert found["func", "SS", "axi3"][0] == "PASS", output
    verdict, detail = found["func", "FF", "axi3"]
    assert verdict == "FAIL" and "hold WNS -" in detail, output
    assert found["func", "FF", "axi1"][0] == "PASS", output


def test_without_forwarded_clocks_fails(tmp_path):
    # A top without the axiN_aclk ports and an SDC without their clocks
    code, output, found = check(FLAT / "asc_top_without_aclk.v", tmp_path, FLAT_SDC=FLAT / "asc_top_without_aclk.sdc")
    assert code == 1, output
    for corner in ("SS", "FF"):
        for index, slice_name in enumerate(SLICES):
            assert found["func", corner, f"axi{index}_aclk"][0] == "FAIL", output
            assert found["func", corner, f"{slice_name}/axi_aclk"][0] == "FAIL", output
            verdict, detail = found["func", corner, f"axi{index}"]
            assert verdict == "FAIL" and f"no generated clock axi{index}_aclk" in detail, output
        assert found["func", corner, "insertion"][0] == "FAIL", output
        assert found["func", corner, "skew"][0] == "FAIL", output


def test_missing_spef_fails(tmp_path):
    code, output, found = check(FLAT / "asc_top.v", tmp_path, FLAT_TOP_SPEF=tmp_path / "final.spef")
    assert code == 1, output
    assert all(found[mode, corner, "session"][0] == "FAIL" for mode in ("func", "scan") for corner in ("SS", "FF"))


def test_unjoined_boundary_net_fails(tmp_path):
    # The slice's SPEF lists the port clk but has no net for it, so the
    # joined clock net ends at the slice pin and the slice's clock loads
    # inside are left without parasitics
    code, output, found = check(FLAT / "asc_top.v", tmp_path,
                                FLAT_SLICE_SPEF=FLAT / "asc_slice_without_clk_net.spef")
    assert code == 1, output
    for mode in ("func", "scan"):
        for corner in ("SS", "FF"):
            verdict, detail = found[mode, corner, "parasitics"]
            assert verdict == "FAIL" and "across a slice's edge without parasitics" in detail, output


def test_timed_unread_input_fails(tmp_path):
    # scan_in[0], which reaches a scan flop's scan input in shift mode,
    # among the inputs with a scan-mode false path
    code, output, found = check(FLAT / "asc_top.v", tmp_path, FLAT_SDC=FLAT / "asc_top_unread_timed.sdc")
    assert code == 1, output
    for corner in ("SS", "FF"):
        verdict, detail = found["scan", corner, "unread"]
        assert verdict == "FAIL" and "1 of 2 inputs" in detail and "scan_in[0]" in detail, output
        assert found["scan", corner, "hold"][0] == "PASS", output
