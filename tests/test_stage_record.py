import hashlib
import os

from conftest import run

STAGES = {"asc_slice": ["synth", "place"], "asc_top": ["synth", "drt", "eco"]}


def make_build(root, outputs, with_out=True):
    for level, stages in STAGES.items():
        stamps = root / level / "stamps"
        stamps.mkdir(parents=True)
        for order, stage in enumerate(stages):
            output = root / level / f"{stage}.odb"
            output.write_bytes(outputs.get((level, stage), f"{level} {stage}").encode())
            stamp = stamps / stage
            stamp.write_text(hashlib.sha256(f"inputs {level} {stage}".encode()).hexdigest() + "\n")
            os.utime(stamp, (1000 + order, 1000 + order))
            if with_out:
                digest = hashlib.sha256(output.read_bytes()).hexdigest()
                (stamps / f"{stage}.out").write_text(f"{digest} build/{level}/{stage}.odb\n")
        (root / level / "reports").mkdir()
    (root / "asc_top" / "reports" / "eco.rpt").write_text("SS setup WNS   -0.3   17.4 ps\n")


def test_equal_builds(tmp_path):
    make_build(tmp_path / "ours", {})
    make_build(tmp_path / "theirs", {}, with_out=False)
    code, output = run(["python3", "scripts/stage_record.py", tmp_path / "ours",
                        "--against", tmp_path / "theirs", "--reports", "eco"])
    assert code == 0, output
    assert "first stage whose output differs: none" in output
    assert "SS setup WNS   -0.3   17.4 ps" in output
    assert output.count(" same") == 5, output


def test_first_difference_named(tmp_path):
    make_build(tmp_path / "ours", {})
    make_build(tmp_path / "theirs", {("asc_top", "drt"): "another route", ("asc_top", "eco"): "another eco"})
    code, output = run(["python3", "scripts/stage_record.py", tmp_path / "ours", "--against", tmp_path / "theirs"])
    assert code == 0, output
    assert "first stage whose output differs: asc_top drt" in output
    assert output.count("differs") == 3, output


def test_missing_output_digest_fails(tmp_path):
    make_build(tmp_path / "ours", {}, with_out=False)
    code, output = run(["python3", "scripts/stage_record.py", tmp_path / "ours"])
    assert code != 0
    assert "predates output digests" in output


def test_missing_report_fails(tmp_path):
    make_build(tmp_path / "ours", {})
    code, output = run(["python3", "scripts/stage_record.py", tmp_path / "ours", "--reports", "eco_pad"])
    assert code != 0
    assert "missing" in output
