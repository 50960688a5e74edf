#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_sim_cells  # noqa: E402
import scan_shift_sim  # noqa: E402

KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)$")
CONSTANT = re.compile(r"^1'b[01]$")


def kit_model(cell):
    # the kit's models are rvt only; the function of every flavour is the same
    match = KIT_CELL.match(cell)
    if not match:
        return None
    return match.group(1) + "_ASAP7_75t_R"


def identifier(name):
    return re.sub(r"\W", "_", name)


def cut_cone(instances, output, port_map, limit):
    models = asap7_sim_cells.read_models()
    drivers = {}
    directions = {}
    for name, (cell, pins) in instances.items():
        model = kit_model(cell)
        if model is None or model not in models:
            continue
        kinds = dict((pin, kind) for kind, pin in models[model])
        directions[name] = kinds
        for pin, net in pins.items():
            if kinds.get(pin) == "output":
                drivers.setdefault(net, []).append(name)

    if output not in instances:
        raise SystemExit(f"no instance {output} in the netlist")
    cone = []
    seen = {output}
    ports = set()
    queue = [output]
    while queue:
        name = queue.pop(0)
        cone.append(name)
        if name not in directions:
            raise SystemExit(f"no kit model for {name} ({instances[name][0]})")
        for pin, net in instances[name][1].items():
            if directions[name].get(pin) != "input" or CONSTANT.match(net):
                continue
            if net in port_map:
                ports.add(net)
            elif len(drivers.get(net, [])) > 1:
                raise SystemExit(f"{name} pin {pin}: net {net} has {len(drivers[net])} drivers")
            elif net in drivers:
                driver = drivers[net][0]
                if driver not in seen:
                    seen.add(driver)
                    queue.append(driver)
            else:
                raise SystemExit(f"{name} pin {pin}: net {net} has no driver and is no input of the controller")
        if len(cone) > limit:
            raise SystemExit(f"the fan-in of {output} has more than {limit} cells, so it is not the controller alone")
    return cone, ports, directions


def write_netlist(path, module, instances, cone, output, port_map, directions):
    output_net = None
    for pin, net in instances[output][1].items():
        if directions[output].get(pin) == "output":
            output_net = net
    names = {net: port for net, port in port_map.items()}
    names[output_net] = "clk_out"
    wires = set()
    lines = []
    for name in cone:
        cell, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[name].get(pin) is None:
                continue
            if CONSTANT.match(net):
                text = net
            else:
                text = names.get(net)
                if text is None:
                    text = "n_" + identifier(net)
                    if text in wires:
                        raise SystemExit(f"two nets are named {text}")
                    names[net] = text
                    wires.add(text)
            connections.append(f".{pin}({text})")
        lines.append(f"  {kit_model(cell)} {identifier(name)} ({', '.join(connections)});")
    ports = sorted(set(port_map.values()))
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(f"module {module} ({', '.join(ports + ['clk_out'])});\n")
        for port in ports:
            out.write(f"  input {port};\n")
        out.write("  output clk_out;\n")
        for wire in sorted(wires):
            out.write(f"  wire {wire};\n")
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")


def sdf_blocks(text):
    # top-level (CELL ...) blocks of the file, by bracket depth
    depth = 0
    start = None
    blocks = []
    for match in re.finditer(r"[()]", text):
        index = match.start()
        if text[index] == "(":
            depth += 1
            if depth == 2 and text.startswith("(CELL", index) and not text.startswith("(CELLTYPE", index):
                start = index
        else:
            if depth == 2 and start is not None:
                blocks.append(text[start:index + 1])
                start = None
            depth -= 1
    return blocks


def unescape(name):
    return name.replace("\\", "")


def pick(text, side, scale=1.0):
    # one value of each min::max triple, so that the simulator's choice does not matter
    def one(match):
        values = [float(value) for value in match.groups() if value]
        value = (min(values) if side == "min" else max(values)) * scale
        return f"{value:g}:{value:g}:{value:g}"
    return re.sub(r"(-?\d[\d.]*)?:(-?\d[\d.]*)?:(-?\d[\d.]*)?", one, text)


def without_block(text, keyword):
    start = text.find("(" + keyword)
    if start < 0:
        return text
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            end = text.find("\n", index)
            return text[:start].rstrip(" ") + text[end + 1:]
    raise SystemExit(f"unbalanced {keyword} block")


def plain_paths(block, name):
    # Icarus reads no COND of the form that OpenSTA writes, and does no timing
    # checks, so each cell keeps its unconditional paths alone
    conditional = re.compile(r"\n *\(COND [^\n]*\n *\(IOPATH (\S+) (\S+)[^\n]*")
    dropped = set(conditional.findall(block))
    block = conditional.sub("", block)
    kept = set(re.findall(r"\(IOPATH (\S+) (\S+)", block))
    if dropped - kept or "COND" in block.split("(TIMINGCHECK")[0]:
        raise SystemExit(f"{name}: a path has only conditional delays")
    return without_block(block, "TIMINGCHECK")


def cut_sdf(source, path, side, module, cone, port_names, directions):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    header = text[:text.index("(CELL")]
    header = pick(re.sub(r'\(DESIGN\s+"[^"]*"\)', f'(DESIGN "{module}")', header), side)

    # Icarus loses delays given in a TIMESCALE of 1ps, so they are written in ns
    match = re.search(r"\(TIMESCALE\s+(1|10|100)\s*(ps|ns)\)", header)
    if not match:
        raise SystemExit(f"no TIMESCALE in {source}")
    scale = int(match.group(1)) * (1e-3 if match.group(2) == "ps" else 1.0)
    header = header.replace(match.group(0), "(TIMESCALE 1ns)")
    members = set(cone)
    interconnects = []
    cells = []
    annotated = set()
    for block in sdf_blocks(text):
        celltype = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', block).group(1)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip()
        if not instance:
            for line in re.findall(r"\(INTERCONNECT\s+[^\n]*", block):
                fields = line.split()
                source_pin, load_pin = fields[1], fields[2]
                ends = []
                for end in (source_pin, load_pin):
                    end = unescape(end)
                    if "/" in end:
                        name, pin = end.rsplit("/", 1)
                        ends.append(f"{identifier(name)}/{pin}" if name in members else None)
                    else:
                        ends.append(port_names.get(end))
                if None in ends:
                    continue
                interconnects.append(pick("    (INTERCONNECT " + " ".join(ends + fields[3:]), side, scale))
            continue
        name = unescape(instance)
        if name not in members:
            continue
        annotated.add(name)
        block = block.replace(f'"{celltype}"', f'"{kit_model(celltype)}"', 1)
        block = re.sub(r"\(INSTANCE\s*[^)]*\)", f"(INSTANCE {identifier(name)})", block, count=1)
        cells.append(pick(plain_paths(block, name), side, scale))
    # tie cells have no arcs
    missing = sorted(name for name in members - annotated if "input" in directions[name].values())
    if missing:
        raise SystemExit(f"no delays in {source} for {', '.join(missing)}")
    with open(path, "w") as out:
        out.write(header)
        out.write(f' (CELL\n  (CELLTYPE "{module}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        out.write("\n".join(interconnects) + "\n   )\n  )\n )\n")
        for block in cells:
            out.write(" " + block + "\n")
        out.write(")\n")
    return len(interconnects)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="csa")
    parser.add_argument("--output", required=True, help="instance that drives the controller's clock")
    parser.add_argument("--module", required=True, help="name of the module written")
    parser.add_argument("--port", action="append", default=[],
                        help="PORT=NAME: a top-level input and its name in the module")
    parser.add_argument("--sdf", action="append", default=[],
                        help="IN=OUT=min|max: delays of the whole block, of the cut, and the side of each triple kept")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--limit", type=int, default=200)
    args = parser.parse_args()

    _, instances, find = scan_shift_sim.parse_netlist(args.netlist, args.top)
    port_names = dict(item.split("=") for item in args.port)
    port_map = {find(port): name for port, name in port_names.items()}
    cone, ports, directions = cut_cone(instances, args.output, port_map, args.limit)
    write_netlist(args.verilog, args.module, instances, cone, args.output, port_map, directions)
    print(f"occ_gate_cut: {args.output}: {len(cone)} cells from {', '.join(sorted(ports))}")
    for item in args.sdf:
        source, path, side = item.split("=")
        count = cut_sdf(source, path, side, args.module, cone, port_names, directions)
        print(f"occ_gate_cut: {path}: {len(cone)} cells, {count} interconnects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
