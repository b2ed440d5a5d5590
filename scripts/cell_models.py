import os
import re
import subprocess
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = [
    f"lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}"
    for vt in ("LVT", "SLVT")
    for group, date, suffix in (
        ("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
        ("SEQ", "220123", ""), ("SIMPLE", "211120", ".gz"))
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLACK_BOX_OUTPUTS = {"fakeram": {"rd_out"}, "cluster_pll": {"CLKOUT", "LOCK"}}


class ModelError(Exception):
    pass


def clock_gate(cell):
    return (
        f"module {cell} (GCLK, ENA, SE, CLK);\n"
        "  output GCLK;\n"
        "  input ENA, SE, CLK;\n"
        "  reg enable_latched;\n"
        "  always @(CLK or ENA or SE)\n"
        "    if (!CLK) enable_latched = ENA | SE;\n"
        "  assign GCLK = CLK & enable_latched;\n"
        "endmodule\n")


def black_box(cell, pins, outputs):
    lines = []
    for pin, width in sorted(pins.items()):
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'output' if pin in outputs else 'input'} {bus}{pin};")
    return f"module {cell} ({', '.join(sorted(pins))});\n" + "\n".join(lines) + "\nendmodule\n"


# Yosys writes the kit's cells from their Liberty functions. It leaves out
# the clock gates, which are written here as the latch and AND of the cell.
# Fill and tap cells are empty. With black_boxes, the SRAMs and the PLL get
# ports alone (used maps each cell to {pin: width}).
def write(work, used, black_boxes=True):
    commands = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {PLATFORM / name};" for name in LIBERTY)
    cells = Path(work) / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {cells}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise ModelError(f"yosys could not write the cell models: {result.stderr.strip()[-300:]}")
    known = set(re.findall(r"^module (\S+)\(", cells.read_text(), re.MULTILINE))

    extra = []
    for cell, pins in sorted(used.items()):
        if cell in known:
            continue
        outputs = next((names for prefix, names in BLACK_BOX_OUTPUTS.items() if cell.startswith(prefix)), None)
        if cell.startswith("ICG"):
            extra.append(clock_gate(cell))
        elif PHYSICAL.match(cell) and not pins:
            extra.append(f"module {cell} ();\nendmodule\n")
        elif outputs is not None and black_boxes:
            extra.append(black_box(cell, pins, outputs))
        else:
            raise ModelError(f"no model for cell {cell}")
    models = Path(work) / "extra_cells.v"
    models.write_text("\n".join(extra))
    return [cells, models]
