#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist import Flat, pin_directions, read_verilog

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MARKER = "11101"
EXTRA_BITS = 64
SHIFT_PERIOD_NS = 10.0


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


class Design:
    def __init__(self, netlists, top, model_files):
        self.modules = read_verilog(netlists)
        self.flat = Flat(self.modules, top)
        self.directions = pin_directions(model_files)
        self.top = self.flat.top
        self.inputs = {}
        for port in self.top.ports:
            if self.top.directions.get(port) == "input":
                for bit in self.top.port_bits(port):
                    self.inputs[self.flat.net(bit)] = bit
        self.drivers = {}
        unknown = set()
        for index, (path, cell, pins) in enumerate(self.flat.cells):
            cell_pins = self.directions.get(cell) or self.directions.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
            if cell_pins is None:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                if cell_pins.get(pin) == "output":
                    for bit in bits:
                        self.drivers[self.flat.net(bit)] = (index, pin)
        if unknown:
            raise ValueError("no cell model for " + ", ".join(sorted(unknown)))

    def pin_net(self, index, pin):
        bits = self.flat.cells[index][2].get(pin)
        if not bits:
            return None
        return self.flat.net(bits[0])

    def trace_chain(self, out_bit):
        """Walk from a scan output back to a port: flops in shift order, inversions, start port."""
        net = self.flat.net(out_bit)
        flops = []
        inverted = 0
        seen = set()
        while True:
            if net in self.inputs:
                flops.reverse()
                return flops, inverted, self.inputs[net], None
            if net in seen:
                return flops, inverted, None, f"loop at net {net}"
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return flops, inverted, None, f"net {net} has no driver"
            index, pin = driver
            path, cell, _ = self.flat.cells[index]
            kind = base_cell(cell)
            if SCAN_FLOP.match(kind) and pin == "QN":
                flops.append(index)
                inverted ^= 1
                net = self.pin_net(index, "SI")
            elif BUFFER.match(kind):
                net = self.pin_net(index, "A")
            elif INVERTER.match(kind):
                inverted ^= 1
                net = self.pin_net(index, "A")
            else:
                return flops, inverted, None, f"reaches {cell} {path} pin {pin}"
            if net is None:
                return flops, inverted, None, f"{cell} {path} has an open input"

    def clock_port(self, index, cache):
        """Port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.pin_net(index, "CLK")
        walked = []
        port = None
        while net is not None:
            if net in cache:
                port = cache[net]
                break
            walked.append(net)
            if net in self.inputs:
                port = self.inputs[net]
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            driver_index, pin = driver
            kind = base_cell(self.flat.cells[driver_index][1])
            if BUFFER.match(kind) or INVERTER.match(kind):
                net = self.pin_net(driver_index, "A")
            elif CLOCK_GATE.match(kind):
                net = self.pin_net(driver_index, "CLK")
            else:
                break
        for name in walked:
            cache[name] = port
        return port


def pattern(chain, length):
    """Bits shifted into a chain: a marker with the chain's number, then 0011 repeated."""
    head = MARKER + format(chain, "06b") + "0"
    bits = head + "".join("0011"[k % 4] for k in range(length - len(head)))
    return [int(bit) for bit in bits[:length]]


def write_cell_models(cell_dir, path):
    """Run-time copy of the kit's cell models with a module for each threshold."""
    sources = sorted(p for p in cell_dir.glob("*.v") if p.name != "dff.v")
    if not sources:
        raise ValueError(f"no cell models in {cell_dir}")
    parts = []
    for source in sources:
        text = source.read_text()
        parts.append(text)
        without_primitives = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
        for suffix in ("L", "SL"):
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", without_primitives))
    path.write_text("\n".join(parts))
    return sources


def write_bench(path, design, chains, clocks, period_ns, extra_bits, idle):
    top = design.top
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + extra_bits
    scan_in_width = len(top.port_bits("scan_in"))
    scan_out_width = len(top.port_bits("scan_out"))
    patterns = []
    for chain in chains:
        bits = pattern(chain["chain"], cycles)
        patterns.append(f"{cycles}'b" + "".join(str(bit) for bit in reversed(bits)))

    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.port_bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in clocks:
            value = "clk"
        else:
            value = f"{width}'b{idle * width}"
        connections.append(f"    .{port}({value})")

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inverted"]) for chain in chains)
    pattern_list = ",\n    ".join(patterns)
    connection_list = ",\n".join(connections)
    path.write_text(f"""// Scan shift bench, written by scan_chains.py
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam real PERIOD = {period_ns};

  logic clk = 1'b0;
  logic [{scan_in_width - 1}:0] scan_in = '0;
  wire [{scan_out_width - 1}:0] scan_out;

  bit [CYCLES-1:0] pattern [CHAINS] = '{{
    {pattern_list}
  }};
  int length [CHAINS] = '{{{lengths}}};
  bit inverted [CHAINS] = '{{{inversions}}};
  int checked [CHAINS];
  int faults [CHAINS];
  int early [CHAINS];
  int failed;

  {top.name} dut (
{connection_list}
  );

  // Compare a chain's output after a number of shifts
  function automatic void check(int chain, int shifts);
    logic expected;
    logic seen;
    seen = scan_out[chain];
    if (shifts == length[chain] - 1 && seen !== 1'bx) begin
      early[chain]++;
      $display("scan chain %0d: known value %b after %0d shifts, before the first shifted bit can arrive",
               chain, seen, shifts);
    end
    if (shifts < length[chain]) begin
      return;
    end
    expected = pattern[chain][shifts - length[chain]] ^ inverted[chain];
    checked[chain]++;
    if (seen !== expected) begin
      faults[chain]++;
      if (faults[chain] <= 3) begin
        $display("scan chain %0d: bit %0d reads %b after %0d shifts, expected %b", chain,
                 shifts - length[chain], seen, shifts, expected);
      end
    end
  endfunction

  // Shift every chain at once, one bit a period
  initial begin
    $display("scan: shifting %0d bits into %0d chains at %.1f ns", CYCLES, CHAINS, PERIOD);
    for (int shifts = 0; shifts <= CYCLES; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, shifts);
      end
      if (shifts < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][shifts];
        end
      end
      #(PERIOD / 2.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (faults[chain] > 0 || early[chain] > 0 || checked[chain] == 0) begin
        failed++;
      end
      $display("scan chain %0d: %0d flops, shifted %0d bits, %0d checked, %s", chain, length[chain], CYCLES,
               checked[chain], faults[chain] > 0 || early[chain] > 0 || checked[chain] == 0 ? "FAIL" : "ok");
    end
    if (failed > 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
""")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", action="append", required=True, type=Path,
                        help="netlist files; a later file's module replaces an earlier one of the same name")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="simulation models of the macros")
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, type=Path, help="work folder")
    parser.add_argument("--period-ns", type=float, default=SHIFT_PERIOD_NS, help="shift clock period")
    parser.add_argument("--extra-bits", type=int, default=EXTRA_BITS, help="bits shifted beyond the longest chain")
    parser.add_argument("--idle", choices=("x", "0"), default="x", help="value of the inputs that shift does not use")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench's top")
    args = parser.parse_args()

    for path in args.netlist + args.models:
        if not path.is_file():
            print(f"scan: {path} does not exist")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the netlists and the models' pin directions
    cell_models = args.out / "asap7_cells.v"
    try:
        sources = write_cell_models(args.cells, cell_models)
        print(f"scan: cell models from {len(sources)} files of {args.cells}, written to {cell_models}")
        design = Design(args.netlist, args.top, [cell_models] + args.models)
    except ValueError as error:
        print(f"scan: FAIL, {error}")
        return 1
    print(f"scan: {args.top} from {', '.join(str(path) for path in args.netlist)}: "
          f"{len(design.flat.cells)} cells, {time.time() - started:.1f} s")

    findings = []
    for port in ("scan_in", "scan_out"):
        width = len(design.top.port_bits(port)) if port in design.top.ports else 0
        if width != args.chains:
            findings.append(f"{port} has {width} bits, expected {args.chains}")
    if findings:
        for finding in findings:
            print(f"scan: {finding}")
        return 1

    # Trace each chain from its output back to its input
    chains = []
    on_chain = set()
    clock_cache = {}
    for chain in range(args.chains):
        flops, inverted, start, problem = design.trace_chain(f"scan_out[{chain}]")
        clocks = sorted({design.clock_port(index, clock_cache) or "none" for index in flops})
        first = design.flat.cells[flops[0]][0] if flops else "-"
        last = design.flat.cells[flops[-1]][0] if flops else "-"
        chains.append({"chain": chain, "length": len(flops), "inverted": inverted, "start": start,
                       "clocks": clocks, "first": first, "last": last})
        on_chain.update(flops)
        print(f"scan trace: chain {chain}: {start or '?'} -> {len(flops)} flops -> scan_out[{chain}], "
              f"{'inverting' if inverted else 'not inverting'}, clock {' '.join(clocks)}")
        if problem:
            findings.append(f"chain {chain}: {problem}")
        if start != f"scan_in[{chain}]":
            findings.append(f"chain {chain}: scan_out[{chain}] is reached from {start or 'no port'}")
        if not flops:
            findings.append(f"chain {chain}: no flops")
        if len(clocks) != 1 or clocks == ["none"]:
            findings.append(f"chain {chain}: clocked by {', '.join(clocks)}")

    # Find the flops that no chain reaches
    scan_flops = [index for index, (_, cell, _) in enumerate(design.flat.cells) if SCAN_FLOP.match(cell)]
    other_flops = [index for index, (_, cell, _) in enumerate(design.flat.cells)
                   if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    missed = [index for index in scan_flops if index not in on_chain]
    print(f"scan trace: {len(on_chain)} of {len(scan_flops)} scan flops on the chains, "
          f"{len(other_flops)} other flops and latches")
    if missed:
        names = ", ".join(design.flat.cells[index][0] for index in missed[:5])
        findings.append(f"{len(missed)} scan flops on no chain ({names}{', ...' if len(missed) > 5 else ''})")
    for index in other_flops:
        path, cell, _ = design.flat.cells[index]
        print(f"scan trace: not a scan flop: {cell} {path}")

    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if clock != "none"})
    (args.out / "chains.json").write_text(json.dumps({"chains": chains, "findings": findings}, indent=1) + "\n")
    if any(chain["length"] == 0 for chain in chains):
        for finding in findings:
            print(f"scan: {finding}")
        print("scan: FAIL, a chain has no flops, so nothing can be shifted")
        return 1

    # Write the bench and run it
    bench = args.out / "scan_tb.sv"
    cycles = write_bench(bench, design, chains, clocks, args.period_ns, args.extra_bits, args.idle)
    files = args.out / "files.f"
    files.write_text("\n".join(str(path.resolve()) for path in [cell_models] + args.models + args.netlist + [bench])
                     + "\n")
    command = args.simulate.format(files=files, top="scan_tb")
    log = args.out / "sim.log"
    print(f"scan: simulating {cycles} shifts with clocks {', '.join(clocks)} at {args.period_ns} ns, log in {log}")
    simulated = time.time()
    with open(log, "w") as output, open(log.with_suffix(".err"), "w") as errors:
        run = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=errors, text=True)
        last = ""
        for line in run.stdout:
            output.write(line)
            if line.startswith("scan"):
                print(line.rstrip())
            if line.strip():
                last = line.strip()
        status = run.wait()
    print(f"scan: simulation ended with status {status} after {time.time() - simulated:.1f} s")

    for finding in findings:
        print(f"scan: {finding}")
    if status != 0 or last != "SCAN PASS":
        print(f"scan: FAIL, the shift simulation did not pass (last line: {last or 'none'})")
        return 1
    if findings:
        print(f"scan: FAIL, {len(findings)} findings in the trace")
        return 1
    print(f"scan: PASS, {len(chains)} chains, {len(on_chain)} flops, {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
