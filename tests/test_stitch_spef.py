from conftest import CASES, run

FLAT = CASES / "flat_timing"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def stitch(tmp_path, top=FLAT / "asc_top.spef", slice_spef=FLAT / "asc_slice.spef", instances=SLICES):
    out = tmp_path / "boundary.spef"
    code, output = run(["python3", "scripts/stitch_spef.py", top, slice_spef, *instances, "-o", out])
    return code, output, out


def nets(path):
    found = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("*D_NET"):
            name = line.split()[1]
            found[name] = {"total": float(line.split()[2]), "lines": []}
        elif name:
            found[name]["lines"].append(line)
    return found


def test_toy_clock_nets_joined(tmp_path):
    code, output, out = stitch(tmp_path)
    assert code == 0, output
    joined = nets(out)
    assert sorted(joined) == ["clk_s0", "clk_s1", "clk_s2", "clk_s3"], output
    lines = joined["clk_s0"]["lines"]
    # Both halves: the top's driver, the slice's loads under the instance,
    # the slice's flat name with its divider escaped
    assert "*I clkbuf_slice0:Y O" in lines
    assert "*I u_slice0/clkbuf_0_clk:A I" in lines
    assert "*I u_slice0/u_aclk_gate\\/u_cell:CLK I" in lines
    # The slice pin is no pin of the joined net, and the halves' 0.6 and 0.5 fF add up
    assert not any("u_slice0:clk" in line for line in lines)
    assert abs(joined["clk_s0"]["total"] - 1.1) < 1e-9
    # One resistor path from the driver to each load: 2 in the top, 3 in the slice
    resistors = lines[lines.index("*RES") + 1:lines.index("*END")]
    assert len(resistors) == 5


def test_pin_that_is_no_port_fails(tmp_path):
    top = tmp_path / "top.spef"
    top.write_text((FLAT / "asc_top.spef").read_text().replace("u_slice2:clk", "u_slice2:clock"))
    code, output, _ = stitch(tmp_path, top=top)
    assert code == 1 and "u_slice2:clock" in output and "no port" in output, output


def test_units_that_differ_fail(tmp_path):
    slice_spef = tmp_path / "slice.spef"
    slice_spef.write_text((FLAT / "asc_slice.spef").read_text().replace("*C_UNIT 1 FF", "*C_UNIT 1 PF"))
    code, output, _ = stitch(tmp_path, slice_spef=slice_spef)
    assert code == 1 and "*C_UNIT differs" in output, output


def test_unread_line_fails(tmp_path):
    top = tmp_path / "top.spef"
    top.write_text((FLAT / "asc_top.spef").read_text().replace("*CAP\n1 clkbuf_slice0:Y 0.1", "*CAP\nnot a capacitor line here\n1 clkbuf_slice0:Y 0.1"))
    code, output, _ = stitch(tmp_path, top=top)
    assert code == 1 and "unread line" in output, output


def test_instances_without_nets_fail(tmp_path):
    code, output, _ = stitch(tmp_path, instances=["u_other"])
    assert code == 1 and "no net of" in output, output
