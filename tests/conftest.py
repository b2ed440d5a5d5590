import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
OPENROAD = ["openroad", "-exit", "-no_init", "-threads", "4"]


def run(command, env=None, timeout=1800):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, env={**os.environ, **(env or {})},
                            capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


# {name: (verdict, detail)} from the PASS and FAIL lines of a check
def verdicts(output):
    return {name: (verdict, detail.strip())
            for verdict, name, detail in re.findall(r"^(PASS|FAIL)\s+(\S+(?: \d+)?)\s+(.*)$", output, re.MULTILINE)}


# A database from one of the DEF cases, made in the test's own folder
@pytest.fixture
def database(tmp_path):
    def build(case, **env):
        path = tmp_path / f"{case}.odb"
        code, output = run(OPENROAD + ["tests/make_odb.tcl"],
                           {"DEF": str(CASES / f"{case}.def"), "ODB": str(path), **env})
        assert code == 0 and path.is_file(), output
        return path
    return build
