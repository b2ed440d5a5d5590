#!/usr/bin/env python3
"""Stage-by-stage record of a build, and where two builds part.

For each level and each stage that make ran, in the order it ran, prints the
digest of the stage's inputs (its stamp), the digest of its output (the
stamp's .out file) and the stage's report. With --against, the other build's
digests go beside them, and the first stage whose output differs is named.
A build made before the stamps carried output digests is read by hashing
the same output files.

    python3 scripts/stage_record.py build --against /path/to/other/build \
        --reports eco,eco_route,eco_drive,eco_pad,final > runs/stages.txt
"""

import argparse
import hashlib
import pathlib
import sys

LEVELS = ("asc_slice", "asc_top")


def fail(message):
    sys.exit(f"stage_record: {message}")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stages(build, level, hash_missing):
    stamps = build / level / "stamps"
    if not stamps.is_dir():
        fail(f"missing {stamps}")
    found = []
    inputs = [path for path in stamps.iterdir() if path.suffix != ".out"]
    for stamp in sorted(inputs, key=lambda path: path.stat().st_mtime):
        entry = {"name": stamp.name, "inputs": stamp.read_text().strip()}
        output = stamp.with_name(stamp.name + ".out")
        if output.is_file():
            fields = output.read_text().split()
            if len(fields) != 2:
                fail(f"unparsed {output}: {output.read_text()!r}")
            entry["output"], entry["path"] = fields
        elif hash_missing is None:
            fail(f"missing {output}: the build predates output digests, compare it with --against")
        else:
            entry["output"], entry["path"] = None, None
        found.append(entry)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--against", type=pathlib.Path)
    parser.add_argument("--reports", default="",
                        help="comma-separated report names (reports/NAME.rpt) to print for the top")
    args = parser.parse_args()

    lines = []
    first_difference = None
    for level in LEVELS:
        ours = stages(args.build, level, None)
        theirs = {}
        if args.against:
            theirs = {entry["name"]: entry for entry in stages(args.against, level, True)}
        lines.append(f"== {level}")
        header = f"    {'stage':10} {'inputs':16} {'output':16}"
        if args.against:
            header += f"   {'other inputs':16} {'other output':16}"
        lines.append(header)
        for entry in ours:
            row = f"    {entry['name']:10} {entry['inputs'][:16]:16} {entry['output'][:16]:16}"
            if args.against:
                other = theirs.get(entry["name"])
                if other is None:
                    row += "   (no such stage)"
                else:
                    output = other["output"]
                    if output is None:
                        relative = pathlib.Path(entry["path"]).relative_to("build")
                        target = args.against / relative
                        if not target.is_file():
                            fail(f"missing {target}")
                        output = file_digest(target)
                    verdict = "same" if output == entry["output"] else "differs"
                    row += f"   {other['inputs'][:16]:16} {output[:16]:16} {verdict}"
                    if verdict == "differs" and first_difference is None:
                        first_difference = f"{level} {entry['name']}"
            lines.append(row)
    if args.against:
        lines.append("")
        lines.append(f"first stage whose output differs: {first_difference or 'none'}")

    for name in [name for name in args.reports.split(",") if name]:
        report = args.build / "asc_top" / "reports" / f"{name}.rpt"
        if not report.is_file():
            fail(f"missing {report}")
        lines.append("")
        lines.append(f"== asc_top reports/{name}.rpt")
        lines += [f"    {line}" for line in report.read_text().splitlines()]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
