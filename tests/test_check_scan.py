from conftest import CASES, run, verdicts


def check(top, netlists, work):
    command = ["python3", "scripts/check_scan.py", "--top", top, "--work", work]
    for path in netlists:
        command += ["--netlist", path]
    return run(command, timeout=900)


def test_toy_slice_shifts(tmp_path):
    code, output = check("asc_slice", [CASES / "scan_toy.v"], tmp_path)
    found = verdicts(output)
    assert code == 0, output
    assert found["shift 0"] == ("PASS", "256 bits out after 3 clocks, as entered"), output
    assert found["shift 1"] == ("PASS", "256 bits out after 3 clocks, inverted"), output


def test_clock_gate_off_scan_enable_fails(tmp_path):
    # The gate of chain 1 has its SE tied low, so its flops never shift
    code, output = check("asc_slice", [CASES / "scan_gate_tied.v"], tmp_path)
    found = verdicts(output)
    assert code == 1, output
    assert found["chain 1"][0] == "PASS", output
    assert found["shift 0"][0] == "PASS", output
    assert found["shift 1"][0] == "FAIL" and "wrong from bit" in found["shift 1"][1], output


def test_toy_top_shifts_through_slices_and_lockup(tmp_path):
    code, output = check("asc_top", [CASES / "scan_toy.v", CASES / "scan_top_toy.v"], tmp_path)
    found = verdicts(output)
    assert code == 0, output
    assert len([name for name in found if name.startswith("shift ")]) == 12, output
    assert "1 lockup latches" in found["chain 9"][1], output
    assert found["stitched"] == ("PASS", "30 of 30 scan flops on 12 chains"), output


def test_missing_netlist_fails(tmp_path):
    code, output = check("asc_slice", [tmp_path / "final.v"], tmp_path)
    assert code == 1 and verdicts(output)["netlist"][0] == "FAIL", output
