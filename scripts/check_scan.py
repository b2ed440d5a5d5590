#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LOCKUP = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
failed = False


def report(name, ok, detail):
    global failed
    if not ok:
        failed = True
    print(f"{'PASS' if ok else 'FAIL':5} {name:12} {detail}", flush=True)


class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.bound = {}
        self.paths = {}
        self.outputs = {}
        for name, module in modules.items():
            self.outputs[name] = {bit for port, (direction, msb, lsb) in module.ports.items()
                                  if direction == "output" for bit in module.port_bits(port)}
            alias = {}
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    alias[target] = source
            loads = {}
            for instance in module.instances:
                pins = netlist.bind_pins(modules, instance)
                self.bound[name, instance.name] = pins
                for pin, net in pins.items():
                    loads.setdefault(net, []).append((instance, pin))
            for target, source in alias.items():
                loads.setdefault(source, []).append((None, target))
            self.loads[name] = loads

    def output(self, module, instance, pin):
        return self.bound[module, instance.name].get(pin)

    # Scan inputs, lockup latches, blocks and ports that a net reaches
    # through buffers and inverters, with the inversions on the way
    def reached(self, module, net, inversions=0, depth=0):
        if depth > 64:
            raise ChainError(f"buffer path from {net} is more than 64 cells deep")
        found = []
        for instance, pin in self.loads[module].get(net, []):
            if instance is None:
                found += self.reached(module, pin, inversions, depth + 1)
                continue
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", instance, inversions))
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                after = self.output(module, instance, "Y")
                if after is not None:
                    step = 1 if INVERTER.match(cell) else 0
                    found += self.reached(module, after, inversions + step, depth + 1)
        if net in self.outputs[module]:
            found.append(("port", net, inversions))
        return found

    # Flops, inversions and lockup latches from an input port bit to an output port bit
    def path(self, module, start, end, seen):
        key = (module, start)
        if key in self.paths:
            return self.paths[key]
        flops = inversions = latches = 0
        net = start
        while True:
            reached = self.reached(module, net)
            steps = [entry for entry in reached if entry[0] in ("flop", "latch", "block")]
            ends = [entry for entry in reached if entry[0] == "port" and entry[1] == end]
            if len(steps) == 1:
                kind, item, path_inversions = steps[0]
                inversions += path_inversions
                if kind == "block":
                    instance, pin = item
                    out_pin = pin.replace("scan_in", "scan_out")
                    inner = self.path(instance.cell, pin, out_pin, seen)
                    flops += inner[0]
                    inversions += inner[1]
                    latches += inner[2]
                    net = self.output(module, instance, out_pin)
                    if net is None:
                        raise ChainError(f"{module}: {instance.name}/{out_pin} is unconnected")
                    continue
                label = f"{module}/{item.name}"
                if label in seen:
                    raise ChainError(f"{module}: {item.name} is reached twice")
                seen.add(label)
                if kind == "flop":
                    flops += 1
                    inversions += 1
                    net = self.output(module, item, "QN")
                else:
                    latches += 1
                    net = self.output(module, item, "Q")
                if net is None:
                    raise ChainError(f"{module}: {item.name} has no output net")
            elif not steps and ends:
                inversions += ends[0][2]
                break
            else:
                names = [entry[1].name if entry[0] in ("flop", "latch") else entry[1][0].name for entry in steps]
                raise ChainError(
                    f"{module}: from {start} the chain breaks after {flops} flops at net {net}"
                    f" ({len(steps)} next elements {names[:4]})")
        self.paths[key] = (flops, inversions, latches)
        return self.paths[key]

    def scan_flops(self, module):
        count = 0
        for instance in self.modules[module].instances:
            if SCAN_FLOP.match(instance.cell):
                count += 1
            elif instance.cell in self.modules:
                count += self.scan_flops(instance.cell)
        return count


# BENCH
# Each chain gets its own pseudo-random stream on scan_in. A bit entered on
# clock edge t must leave on scan_out after edge t + length - 1, inverted
# once for each inversion counted along the chain.
def write_bench(work, top, module, clock, chains, compared):
    cycles = max(length for length, parity in chains) + compared + 4
    width = len(chains)
    fixed = {clock: "clock", "rst_n": "1'b1", "ahb_hresetn": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1",
             "scan_in": "scan_in"}
    connections = [f"    .scan_out(scan_out)"]
    for name in module.port_order:
        direction = module.ports[name][0]
        if direction != "input":
            continue
        connections.append(f"    .{name}({fixed.get(name, chr(39) + '0')})")
    lengths = "\n".join(f"      {index}: chain_length = {length};" for index, (length, parity) in enumerate(chains))
    parities = "\n".join(f"      {index}: chain_parity = 1'b{parity};" for index, (length, parity) in enumerate(chains))
    bench = f"""`timescale 1ns/1ps
module scan_bench;
  localparam integer CHAINS = {width};
  localparam integer CYCLES = {cycles};
  localparam integer COMPARED = {compared};

  function automatic integer chain_length(input integer chain);
    case (chain)
{lengths}
      default: chain_length = 0;
    endcase
  endfunction

  function automatic reg chain_parity(input integer chain);
    case (chain)
{parities}
      default: chain_parity = 1'b0;
    endcase
  endfunction

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg history [0:CHAINS-1][0:CYCLES-1];
  reg [31:0] state [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer cycle;
  integer chain;
  reg expected;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        history[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length(chain) - 1 && checked[chain] < COMPARED) begin
          expected = history[chain][cycle - chain_length(chain) + 1] ^ chain_parity(chain);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = checked[chain];
            errors[chain] = errors[chain] + 1;
          end
          checked[chain] = checked[chain] + 1;
        end
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain], first_error[chain]);
    $display("scan bench done");
    $finish;
  end
endmodule
"""
    path = work / "scan_bench.sv"
    path.write_text(bench)
    return path


def simulate(work, files, timeout):
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_bench", "-Mdir", str(build)] + [str(file) for file in files]
    with open(work / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise ChainError(f"verilator failed, see {work / 'verilator.log'}")
    # Flops start at random values, not zero, so a stuck chain can't pass on a lucky pattern
    result = subprocess.run([str(build / "Vscan_bench"), "+verilator+rand+reset+2", "+verilator+seed+17"],
                            capture_output=True, text=True, timeout=timeout)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "scan bench done" not in result.stdout:
        raise ChainError(f"simulation did not finish, see {work / 'simulation.log'}")
    return {int(index): (int(checked), int(errors), int(first))
            for index, checked, errors, first in re.findall(
                r"^chain (\d+) checked (\d+) errors (\d+) first (-?\d+)$", result.stdout, re.MULTILINE)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--compared", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # NETLIST AND CHAINS
    missing = [path for path in arguments.netlist if not Path(path).is_file()]
    if missing:
        report("netlist", False, f"can't run: {', '.join(missing)} missing")
        return 1
    try:
        design = Design(netlist.read(arguments.netlist))
    except (netlist.NetlistError, OSError) as error:
        report("netlist", False, f"can't read: {error}")
        return 1
    if arguments.top not in design.modules:
        report("netlist", False, f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        return 1
    module = design.modules[arguments.top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        report("netlist", False, f"{arguments.top} has no scan_in or scan_out port")
        return 1
    clock = "ref_clk" if "ref_clk" in module.ports else "clk"

    chains = []
    seen = set()
    for start, end in zip(reversed(module.port_bits("scan_in")), reversed(module.port_bits("scan_out"))):
        index = len(chains)
        try:
            flops, inversions, latches = design.path(arguments.top, start, end, seen)
        except ChainError as error:
            report(f"chain {index}", False, str(error))
            chains.append(None)
            continue
        chains.append((flops, inversions % 2))
        report(f"chain {index}", flops > 0,
               f"{start} to {end}: {flops} flops, {latches} lockup latches, {inversions} inversions")
    total = design.scan_flops(arguments.top)
    stitched = sum(chain[0] for chain in chains if chain)
    report("stitched", stitched == total, f"{stitched} of {total} scan flops on {len(chains)} chains")
    if None in chains or not chains:
        report("shift", False, "not simulated: a chain could not be traced")
        return 1

    # SIMULATION
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        used = {}
        for definition in design.modules.values():
            for instance in definition.instances:
                if instance.cell not in design.modules:
                    used.setdefault(instance.cell, {}).update(
                        {pin: len(bits) for pin, bits in instance.pins.items()})
        models = cell_models.write(work, used)
        bench = write_bench(work, arguments.top, module, clock, chains, arguments.compared)
        results = simulate(work, [bench] + [Path(path) for path in arguments.netlist] + models, arguments.timeout)
    except (ChainError, cell_models.ModelError) as error:
        report("shift", False, str(error))
        return 1
    except OSError as error:
        report("shift", False, f"can't run: {error}")
        return 1
    except subprocess.TimeoutExpired:
        report("shift", False, f"timed out after {arguments.timeout} s")
        return 1
    for index, (length, parity) in enumerate(chains):
        if index not in results:
            report(f"shift {index}", False, "no result from the simulation")
            continue
        checked, errors, first = results[index]
        sense = "inverted" if parity else "as entered"
        detail = f"{checked} bits out after {length} clocks, {sense}"
        if errors:
            detail += f", {errors} wrong from bit {first}"
        report(f"shift {index}", checked == arguments.compared and errors == 0, detail)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
