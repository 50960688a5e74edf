#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_sim_cells  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R))\b")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def parse_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise SystemExit(f"no module {top} in {path}")
    body = match.group(1)

    ports = []
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports.append((kind, width or "", name.strip()))

    alias = {}

    def find(name):
        while alias.get(name, name) != name:
            name = alias[name]
        return name

    for left, right in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+);", body):
        a, b = find(net_name(left)), find(net_name(right))
        if a != b:
            alias[a] = b

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if net.strip():
                pins[pin] = find(net_name(net))
        instances[net_name(name)] = (cell, pins)
    return ports, instances, find


def trace_chains(instances, find, count):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    def is_buffer(cell):
        return re.match(r"^(BUF|HB)", cell) is not None

    def is_inverter(cell):
        return re.match(r"^(INV|CKINV)", cell) is not None

    def next_stage(net, out_port):
        # breadth first through buffers and inverters to the next scan input or the port
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, parity = queue.pop(0)
            if current == out_port:
                found.append(("port", None, parity))
            for name, pin in loads[current]:
                cell, pins = instances[name]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, parity))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = pins.get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ int(is_inverter(cell))))
        return found

    chains = []
    used = set()
    for index in range(count):
        out_port = find(f"scan_out[{index}]")
        net = find(f"scan_in[{index}]")
        parity = 0
        flops = []
        while True:
            found = next_stage(net, out_port)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise SystemExit(f"chain {index}: {len(found)} successors after {where}")
            kind, name, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                break
            if name in used:
                raise SystemExit(f"chain {index}: {name} is in two chains or a loop")
            used.add(name)
            flops.append(name)
            parity ^= 1
            net = instances[name][1].get("QN")
            if net is None:
                raise SystemExit(f"chain {index}: {name} has no QN net")
        chains.append((flops, parity))
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    return chains, sorted(scan_flops - used)


def write_wrappers(netlist_text, path):
    used = sorted(set(KIT_CELL.findall(netlist_text)))
    models = asap7_sim_cells.read_models()
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in used:
            base, flavour = cell.rsplit("_", 1)
            model = base + "_R"
            if base.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if model not in models:
                missing.append(cell)
                continue
            sequential = SEQUENTIAL.match(base) is not None
            if flavour == "R" and not sequential:
                continue
            name = cell + "_seq" if sequential else cell
            pins = models[model]
            out.write(f"module {name} ({', '.join(pin for _, pin in pins)});\n")
            for kind, pin in pins:
                out.write(f"  {kind} {pin};\n")
            connections = []
            for kind, pin in pins:
                if sequential and kind == "output":
                    # a flop output lags its clock, so that flops behind a deeper clock
                    # tree still take the old value in a simulation without delays
                    out.write(f"  wire {pin}_model;\n  assign #0.01 {pin} = {pin}_model;\n")
                    connections.append(f".{pin}({pin}_model)")
                else:
                    connections.append(f".{pin}({pin})")
            out.write(f"  {model} model ({', '.join(connections)});\n")
            out.write("endmodule\n")
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
                     "DECAPx6", "DECAPx10"):
            for flavour in ("L", "R", "SL"):
                name = f"{cell}_ASAP7_75t_{flavour}"
                if name in used:
                    out.write(f"module {name}; endmodule\n")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="csa")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--build", default="build/dft/scan_sim")
    parser.add_argument("--model", action="append", default=[],
                        help="macro simulation model")
    parser.add_argument("--clock", action="append", default=[],
                        help="name=period_ns of a free-running functional clock")
    parser.add_argument("--test-clock", default="test_clk")
    parser.add_argument("--extra", type=int, default=40,
                        help="shift cycles beyond the longest chain")
    parser.add_argument("--chain-file", help="stitch report to compare lengths with")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    ports, instances, find = parse_netlist(args.netlist, args.top)
    chains, missed = trace_chains(instances, find, args.chains)
    print("scan_shift_sim: %d chains, %d flops, lengths %d to %d" % (
        len(chains), sum(len(f) for f, _ in chains),
        min(len(f) for f, _ in chains), max(len(f) for f, _ in chains)))
    if missed:
        print("scan_shift_sim: FAIL %d scan flops in no chain, e.g. %s" % (len(missed), missed[0]))
        print("FAIL scan_shift_sim")
        return 1
    if args.chain_file:
        with open(args.chain_file) as handle:
            for line in handle:
                fields = line.split()
                index, length = int(fields[0]), int(fields[2])
                if len(chains[index][0]) != length:
                    print(f"scan_shift_sim: FAIL chain {index} has {len(chains[index][0])} flops "
                          f"in the netlist, {length} in the stitch report")
                    print("FAIL scan_shift_sim")
                    return 1

    with open(args.netlist) as handle:
        netlist_text = handle.read()
    sim_netlist = os.path.join(args.build, "netlist.v")
    with open(sim_netlist, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(re.sub(r"\b((?:DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(?:L|SL|R))\b",
                         r"\1_seq", netlist_text))
    wrappers = os.path.join(args.build, "cells.v")
    missing = write_wrappers(netlist_text, wrappers)
    if missing:
        print("scan_shift_sim: FAIL no model for " + " ".join(missing))
        print("FAIL scan_shift_sim")
        return 1

    clocks = dict(item.split("=") for item in args.clock)
    longest = max(len(f) for f, _ in chains)
    cycles = longest + args.extra
    lengths = ", ".join(str(len(f)) for f, _ in chains)
    parities = ", ".join(str(p) for _, p in chains)
    declarations = []
    connections = []
    settings = []
    for kind, width, name in ports:
        if kind == "input":
            declarations.append(f"  logic {width} {name};")
        else:
            declarations.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
        if kind != "input" or name in ("scan_in",) or name == args.test_clock or name in clocks:
            continue
        value = "'1" if name.endswith("_n") or name in ("test_mode", "scan_en") else "'0"
        settings.append(f"    {name} = {value};")
    clock_lines = []
    for name, period in clocks.items():
        clock_lines.append(f"  initial {name} = 1'b0;")
        clock_lines.append(f"  always #({float(period)} / 2) {name} = ~{name};")

    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}

  localparam int CHAINS = {args.chains};
  localparam int CYCLES = {cycles};
  int LENGTH [CHAINS] = '{{{lengths}}};
  bit INVERTED [CHAINS] = '{{{parities}}};

  bit applied [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int failures;
  bit [31:0] state [CHAINS];

  {args.top} dut ({", ".join(connections)});

{chr(10).join(clock_lines)}

  initial begin
{chr(10).join(settings)}
    {args.test_clock} = 1'b0;
    scan_in = '0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // the controllers switch to test_clk while it is held low
    #200;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
        applied[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #4.9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (applied[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       applied[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]);
            errors[chain]++;
          end
        end
      end
      #0.1 {args.test_clock} = 1'b1;
      #5 {args.test_clock} = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failures++;
    end
    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d chains", failures);
    $finish;
  end
endmodule
"""
    bench_path = os.path.join(args.build, "scan_shift_tb.sv")
    with open(bench_path, "w") as out:
        out.write(bench)

    binary = os.path.join(args.build, "sim")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench_path, sim_netlist,
               wrappers] + asap7_sim_cells.model_paths() + args.model
    compile_run = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in compile_run.stderr.splitlines() if "ifnone" not in line]
    if compile_run.returncode != 0:
        print("\n".join(errors[:20]))
        print("FAIL scan_shift_sim compile")
        return 1
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(args.build, "sim.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if "finish called" not in line]
    print("\n".join(lines[-(args.chains + 8):]))
    if run.returncode == 0 and any(line.startswith("SCAN PASS") for line in lines):
        print("PASS scan_shift_sim")
        return 0
    print("FAIL scan_shift_sim")
    return 1


if __name__ == "__main__":
    sys.exit(main())
