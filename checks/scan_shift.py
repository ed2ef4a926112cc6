#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_LIMIT = 1500
SHIFT_MARGIN = 200
SPARE_PREFIX = "spare_"
CELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020"]
THRESHOLDS = ["L", "R", "SL"]

# functional models of the sequential cells and clock gates, because the
# simulator does not take the kit's sequential tables; a scan flop takes SI
# while SE is 1 and stores the complement at QN
SEQUENTIAL_MODELS = """
module SDFH{size}_ASAP7_75t_{vt} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""
FLOP_MODELS = """
module DFFHQN{size}_ASAP7_75t_{vt} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
"""
GATE_MODELS = """
module ICG{size}_ASAP7_75t_{vt} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""
EMPTY_MODELS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def read_ports(netlist, top):
    """Direction and width of each port of the top module."""
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"FAIL scan_shift: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def count_scan_flops(top, netlists):
    """Scan flops of the level and its spare flops, with each partition counted once for each of its instances."""
    own = {}
    spare = {}
    instances = {}
    for netlist in netlists:
        text = Path(netlist).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            name, body = match.groups()
            flops = re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", body, re.M | re.S)

            # a spare flop has the spare prefix and its clock pin on its cluster's tie net
            spares = [flop for flop, pins in flops
                      if flop.startswith(SPARE_PREFIX) and re.search(r"\.CLK\(\s*" + SPARE_PREFIX, pins)]
            own[name] = len(flops) - len(spares)
            spare[name] = len(spares)
            instances[name] = re.findall(r"^\s*(\w+)\s+\\?[\w\[\]\.]+\s*\(", body, re.M)
    total = own.get(top, 0)
    spares = spare.get(top, 0)
    for cell in instances.get(top, []):
        if cell != top and cell in own:
            total += own[cell]
            spares += spare[cell]
    return total, spares


def cell_models(folder):
    """The kit's combinational cells for every threshold, and the models above."""
    kit = Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    files = []
    for name in CELL_FILES:
        source = (kit / "verilog/stdcell" / f"asap7sc7p5t_{name}.v").read_text()
        for vt in THRESHOLDS:
            path = folder / f"{name}_{vt}.v"
            path.write_text(source.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}("))
            files.append(path)
    models = []
    for vt in THRESHOLDS:
        for size in ["x1", "x2", "x3", "x4"]:
            models.append(SEQUENTIAL_MODELS.format(size=size, vt=vt))
        for size in ["x1", "x2", "x3"]:
            models.append(FLOP_MODELS.format(size=size, vt=vt))
        for size in ["x1", "x2", "x3", "x4", "x5", "x2p67DC", "x4DC", "x5p33DC", "x6p67DC", "x8DC"]:
            models.append(GATE_MODELS.format(size=size, vt=vt))
        for name in EMPTY_MODELS:
            models.append(f"module {name}_ASAP7_75t_{vt}; endmodule\n")
    path = folder / "sequential_models.v"
    path.write_text("".join(models))
    files.append(path)
    return files


def harness(top, ports, chains, cycles, seed):
    """A bench that shifts a random sequence into every chain and finds where it comes out."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append("  bit sent [CHAINS][CYCLES];")
    lines.append("  logic seen [CHAINS][CYCLES];")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction == "input" and name not in ("core_clk", "axi_clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    scan_in = '0;")
    lines.append(f"    void'($urandom({seed}));")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    lines.append("      for (int k = 0; k < CHAINS; k++) begin")
    lines.append("        sent[k][n] = 1'($urandom);")
    lines.append("        scan_in[k] = sent[k][n];")
    lines.append("      end")
    lines.append("      #5;")
    for clock in ("core_clk", "axi_clk"):
        if any(name == clock for _, name, _ in ports):
            lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in ("core_clk", "axi_clk"):
        if any(name == clock for _, name, _ in ports):
            lines.append(f"      {clock} = 1'b0;")
    lines.append("      for (int k = 0; k < CHAINS; k++) begin")
    lines.append("        seen[k][n] = scan_out[k];")
    lines.append("      end")
    lines.append("    end")

    # a chain of length d shows bit n - d + 1 of its input after shift n
    lines.append("    for (int k = 0; k < CHAINS; k++) begin")
    lines.append("      int found;")
    lines.append("      int inverted;")
    lines.append("      found = 0;")
    lines.append("      inverted = 0;")
    lines.append("      for (int d = 1; d <= CYCLES - 100 && found == 0; d++) begin")
    lines.append("        for (int p = 0; p < 2 && found == 0; p++) begin")
    lines.append("          bit match;")
    lines.append("          match = 1;")
    lines.append("          for (int n = d - 1; n < CYCLES && match; n++) begin")
    lines.append("            match = seen[k][n] === (sent[k][n - d + 1] ^ 1'(p));")
    lines.append("          end")
    lines.append("          if (match) begin")
    lines.append("            found = d;")
    lines.append("            inverted = p;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append('      $display("chain %0d length %0d inverted %0d", k, found, inverted);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  initial begin")
    for clock in ("core_clk", "axi_clk"):
        if any(name == clock for _, name, _ in ports):
            lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its partitions")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for netlist in arguments.netlists + arguments.model:
        if not Path(netlist).is_file():
            print(f"FAIL scan_shift: {netlist} is missing")
            return 1

    ports = read_ports(arguments.netlists[0], arguments.level)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths or "scan_en" not in widths:
        print(f"FAIL scan_shift: {arguments.level} has no scan_in, scan_out or scan_en")
        return 1
    chains = widths["scan_in"]
    flops, spares = count_scan_flops(arguments.level, arguments.netlists)
    cycles = CHAIN_LIMIT + SHIFT_MARGIN
    (folder / "scan_shift_tb.sv").write_text(harness(arguments.level, ports, chains, cycles, arguments.seed))

    sources = [str(path) for path in cell_models(folder)] + arguments.model + arguments.netlists
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
             "--top-module", "scan_shift_tb", "-j", str(arguments.threads), "--Mdir", str(folder / "obj_dir"),
             "-o", "scan_shift", str(folder / "scan_shift_tb.sv")] + [str(Path(source).resolve()) for source in sources]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL scan_shift: the netlist of {arguments.level} did not build, see {folder / 'build.log'}")
            return 1
    run = subprocess.run([str(folder / "obj_dir/scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                         capture_output=True, text=True)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) inverted (\d+)$", run.stdout, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if run.returncode != 0 or len(results) != chains:
        print(f"FAIL scan_shift: the simulation of {arguments.level} ended early, see {folder / 'run.log'}")
        return 1

    # every chain shifts, within its limit, and the level's own chains hold every scan flop
    failures = 0
    total = 0
    for index in range(chains):
        length, inverted = results[index]
        total += length
        passed = 0 < length <= CHAIN_LIMIT
        failures += not passed
        polarity = "inverted" if inverted else "true"
        state = "PASS" if passed else "FAIL"
        detail = f"{length} flops, {polarity}" if length else "the pattern never came out"
        print(f"{state} chains/{index}: {detail}")
    passed = total == flops
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} chains/every_flop: {total} flops shifted through {chains} chains, {flops} scan flops in the level, "
          f"{spares} spare flops left out")
    print(f"scan shift simulation of {arguments.level}: {'FAIL' if failures else 'PASS'} ({cycles} shift cycles)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
