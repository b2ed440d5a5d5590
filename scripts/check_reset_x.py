#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

# Payload of the AXI channels and the AHB read data, qualified by a valid or
# a ready. Every other output of asc_top is control and must be known.
DATA = re.compile(r"^(axi\d+_(arid|araddr|arlen|arsize|arburst|awid|awaddr|awlen|awsize|awburst|wdata|wstrb)"
                  r"|ahb_hrdata)$")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", re.MULTILINE)
STATUS_LOCK = 1 << 6
STATUS_CORE_RESET = 1 << 8
failed = False


def report(name, ok, detail):
    global failed
    if not ok:
        failed = True
    print(f"{'PASS' if ok else 'FAIL':5} {name:12} {detail}", flush=True)


class CheckError(Exception):
    pass


def top_ports(files, top):
    for path in files:
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
        if match:
            return [(direction, name, int(msb) - int(lsb) + 1 if msb else 1)
                    for direction, msb, lsb, name in PORT.findall(match.group(1))]
    raise CheckError(f"no module {top} among the RTL files")


# Inputs idle: no AHB transfer, no AXI response, every AXI ready high
def idle_value(name):
    if re.search(r"_(arready|awready|wready)$", name) or name == "ahb_hready":
        return "1'b1"
    return "'0"


def write_bench(work, top, ports, window):
    inputs = [(name, width) for direction, name, width in ports if direction == "input"]
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    control = [name for name, width in outputs if not DATA.match(name)]
    special = {"ref_clk", "hclk", "rst_n", "ahb_hresetn"}

    declarations = []
    for name, width in inputs:
        if name not in special:
            bus = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"  reg {bus}{name} = {idle_value(name)};")
    for name, width in outputs:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  wire {bus}{name};")
    connections = ",\n".join(f"    .{name}({name})" for direction, name, width in ports)
    checks = "\n".join(f"      if ($isunknown({name})) note({index});" for index, name in enumerate(control))
    names = "\n".join(f"      {index}: $display(\"unknown %0s first at %0.3f ns, %0d samples\", \"{name}\", "
                      f"first_seen[{index}], samples[{index}]);" for index, name in enumerate(control))
    bench = f"""`timescale 1ns/1ps
module reset_bench;
  localparam integer CONTROLS = {len(control)};
  localparam integer WINDOW = {window};    // hclk cycles

  reg ref_clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;
{chr(10).join(declarations)}

  {top} dut (
{connections}
  );

  always #5 ref_clk = ~ref_clk;
  always #1.25 hclk = ~hclk;

  // SAMPLER
  reg window = 1'b0;
  integer samples [0:CONTROLS-1];
  realtime first_seen [0:CONTROLS-1];
  integer index;
  integer total;

  task automatic note(input integer which);
    begin
      if (samples[which] == 0) first_seen[which] = $realtime;
      samples[which] = samples[which] + 1;
    end
  endtask

  // Every 100 ps, off the clock grids
  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) samples[index] = 0;
    total = 0;
    #0.013;
    forever begin
      #0.1;
      if (window) begin
        total = total + 1;
{checks}
      end
    end
  end

  // AHB READ
  task automatic read(input [31:0] address, output [31:0] value);
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = '0;
      value = ahb_hreadyout === 1'b1 ? ahb_hrdata : 32'hxxxxxxxx;
    end
  endtask

  // SEQUENCE
  // rst_n and the fabric reset are asserted from time zero with both clocks
  // running, and released off the clock edges. Reset has ended once the AHB
  // port is out of reset and STATUS shows LOCK and no CORE_RESET.
  reg [31:0] status;
  integer polls;
  initial begin
    repeat (16) @(posedge ref_clk);
    #1.1;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    polls = 0;
    while (ahb_rst_done !== 1'b1 && polls < 400) begin
      @(posedge hclk);
      polls = polls + 1;
    end
    if (ahb_rst_done !== 1'b1) begin
      $display("reset never ended: ahb_rst_done %b", ahb_rst_done);
      $finish;
    end
    status = 32'hxxxxxxxx;
    polls = 0;
    while (!(status[6] === 1'b1 && status[8] === 1'b0) && polls < 2000) begin
      read(32'h08, status);
      polls = polls + 1;
    end
    if (!(status[6] === 1'b1 && status[8] === 1'b0)) begin
      $display("reset never ended: STATUS %h after %0d reads", status, polls);
      $finish;
    end
    $display("reset ended at %0.3f ns, STATUS %h", $realtime, status);
    repeat (16) @(posedge hclk);
    window = 1'b1;
    $display("window opens at %0.3f ns", $realtime);
    repeat (WINDOW) @(posedge hclk);
    window = 1'b0;
    $display("window closes at %0.3f ns, %0d samples of %0d outputs", $realtime, total, CONTROLS);
    for (index = 0; index < CONTROLS; index = index + 1)
      if (samples[index] > 0) case (index)
{names}
      endcase
    $display("reset bench done");
    $finish;
  end
endmodule
"""
    path = Path(work) / "reset_bench.sv"
    path.write_text(bench)
    return path, control


# The kit's fakeram_256x64 model has a specify block that Icarus can't parse.
# A copy without it is written to the work folder, never to the repository.
def sram_model(work):
    source = cell_models.PLATFORM / "verilog" / "fakeram_256x64.v"
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.MULTILINE | re.DOTALL)
    path = Path(work) / "fakeram_256x64.v"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--window", type=int, default=400, help="hclk cycles")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    root = Path(arguments.root)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    try:
        design = json.loads((root / "design.json").read_text())
        top = design["top"]
        rtl = sorted({path for pattern in design["files"] for path in glob.glob(str(root / pattern))})
        models = [root / "tb" / "cluster_pll_pkg.sv", root / "views" / "cluster_pll" / "cluster_pll.v",
                  root / "views" / "fakeram7_64x256" / "fakeram7_64x256.v", sram_model(work)]
        missing = [str(path) for path in models if not Path(path).is_file()]
        if not rtl or missing:
            raise CheckError(f"missing {', '.join(missing) or 'RTL'}")
        used = {}
        for path in rtl:
            for cell in re.findall(r"^\s*(\w+_ASAP7_75t_S?L)\s+\w+", Path(path).read_text(), re.MULTILINE):
                used[cell] = {}
        models += cell_models.write(work, used, black_boxes=False)
        ports = top_ports(rtl, top)
        bench, control = write_bench(work, top, ports, arguments.window)
    except (OSError, KeyError, ValueError, CheckError, cell_models.ModelError) as error:
        report("sources", False, f"can't run: {error}")
        return 1
    report("sources", True, f"{len(rtl)} RTL files, {len(control)} control outputs of {top}: "
                            f"{' '.join(sorted(control, key=lambda name: (len(name), name))[:6])} ...")

    # SIMULATION
    image = work / "reset_bench.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_bench", "-o", str(image), str(bench)] + \
        [str(path) for path in rtl + models]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        (work / "iverilog.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            report("compile", False, f"iverilog failed: {result.stderr.strip().splitlines()[-1:]}")
            return 1
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        report("simulation", False, f"timed out after {arguments.timeout} s")
        return 1
    except OSError as error:
        report("simulation", False, f"can't run: {error}")
        return 1
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    if "reset bench done" not in output:
        ended = re.search(r"^reset never ended.*$", output, re.MULTILINE)
        report("reset", False, ended.group() if ended else f"simulation did not finish, see {work / 'simulation.log'}")
        return 1
    ended = re.search(r"^reset ended at ([\d.]+) ns, STATUS (\S+)$", output, re.MULTILINE)
    window = re.search(r"^window opens at ([\d.]+) ns$.*^window closes at ([\d.]+) ns, (\d+) samples", output,
                       re.MULTILINE | re.DOTALL)
    report("reset", bool(ended), f"ended at {float(ended.group(1)):.1f} ns, STATUS {ended.group(2)}"
           if ended else "no end of reset reported")
    if not window:
        report("outputs", False, "no window reported")
        return 1
    unknown = re.findall(r"^unknown (\S+) first at ([\d.]+) ns, (\d+) samples$", output, re.MULTILINE)
    opened, closed = float(window.group(1)), float(window.group(2))
    samples = int(window.group(3))
    detail = (f"{len(control)} control outputs sampled {samples} times from {opened:.1f} "
              f"to {closed:.1f} ns (about {round((closed - opened) / 0.909)} clk_core cycles)")
    if unknown:
        detail += ", X or Z: " + ", ".join(f"{name} from {float(first):.1f} ns" for name, first, count in unknown)
    report("outputs", not unknown and samples > 0, detail)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
