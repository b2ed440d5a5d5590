import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

failed = False
lines = []


def report(name, ok, detail):
    global failed
    if not ok:
        failed = True
    line = f"{'PASS' if ok else 'FAIL':5} {name:10} {detail}"
    lines.append(line)
    print(line, flush=True)


# The LEF outline: SIZE and ORIGIN of the named macro, in um
def lef_outline(path, name):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.MULTILINE)
    if not size:
        return None
    x0, y0 = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (0.0 - x0, 0.0 - y0, float(size.group(1)) - x0, float(size.group(2)) - y0)


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and compare it with its LEF outline")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may stand without shapes (regex)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.lef):
        if not Path(path).is_file():
            report("files", False, f"{path} is missing")
            return 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report("top", tops == [args.top], f"top cells {', '.join(tops) or 'none'} (expected {args.top})")
    if args.top not in tops:
        return 1
    top = layout.cell(args.top)

    # Outline against the LEF's, to a database unit
    box = top.dbbox()
    outline = lef_outline(args.lef, args.top)
    if outline is None:
        report("outline", False, f"{args.lef} has no SIZE for {args.top}")
    else:
        bbox = (box.left, box.bottom, box.right, box.top)
        same = all(abs(a - b) <= layout.dbu for a, b in zip(bbox, outline))
        report("outline", same, "bounding box ({:.3f}, {:.3f}) ({:.3f}, {:.3f}) um, LEF ({:.3f}, {:.3f}) ({:.3f}, {:.3f}) um"
               .format(*bbox, *outline))

    # Layers with shapes anywhere below the top cell
    used = []
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            used.append((info.layer, info.datatype))
    report("layers", len(used) > 0,
           f"{len(used)} layer/datatype pairs with shapes, {len({layer for layer, _ in used})} layers, dbu {layout.dbu} um")

    # Cells without any shape or instance, other than those allowed
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    allowed = re.compile(args.allow_empty)
    unexpected = [name for name in empty if not allowed.fullmatch(name)]
    report("cells", not unexpected,
           f"{layout.cells()} cells, {len(empty)} empty ({', '.join(empty) or 'none'})"
           + (f"; not allowed: {', '.join(unexpected)}" if unexpected else ""))

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
