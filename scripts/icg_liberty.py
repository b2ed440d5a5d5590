#!/usr/bin/env python3
"""Copies of the kit's SEQ Liberty whose clock-gate arcs carry no `when`.

The ICG cells' clock-to-output arcs carry `when : "(ENA) + (!ENA * SE)"`.
With SE held high by case analysis (scan mode), OpenSTA passes no clock edge
through such an arc, and every register behind a clock gate goes untimed:
19,544 of the slice's 23,839 endpoints in the Release 2.0 read-back. Each
copy blanks exactly those lines, in the combinational timing groups, and
keeps every other line (the pulse-width checks keep theirs), so that line
numbers stay those of the kit's file.

    python3 scripts/icg_liberty.py --kit $FLOW_HOME/platforms/asap7/lib/NLDM --out build/handoff/libs
"""

import argparse
import pathlib
import re
import sys

FILES = [f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
         for vt in ("LVT", "SLVT") for corner in ("SS", "TT", "FF")]
WHEN = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def fail(message):
    sys.exit(f"icg_liberty: {message}")


def blank_gate_conditions(text, name):
    lines = text.split("\n")
    depth = 0
    timing_depth = None
    blanked = 0
    kind = None
    for number, line in enumerate(lines):
        if timing_depth is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            timing_depth = depth
            kind = None
        if timing_depth is not None:
            found = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
            if WHEN.match(line) and kind is not None and kind.startswith("combinational"):
                lines[number] = re.sub(r"\S.*$", "", line)
                blanked += 1
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    if depth != 0:
        fail(f"{name}: braces do not balance")
    if blanked == 0:
        fail(f"{name}: no clock-gate condition in a timing group")
    return "\n".join(lines), blanked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in FILES:
        source = args.kit / name
        if not source.is_file():
            fail(f"missing {source}")
        text, blanked = blank_gate_conditions(source.read_text(), name)
        (args.out / name).write_text(text)
        print(f"icg_liberty: {name}: {blanked} clock-gate conditions blanked")


if __name__ == "__main__":
    main()
