#!/usr/bin/env python3
import argparse
import os
import re
import sys

# the kit has behavioural models for rvt only, so every lvt or slvt cell named
# in the sources gets a module of its own name around the rvt model
MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R))\b")


def model_paths():
    return [os.path.join(MODEL_DIR, name) for name in MODEL_FILES]


def read_models():
    ports = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);\s*$")
    direction = re.compile(r"^\s*(input|output)\s+([^;]+);")
    for path in model_paths():
        name = None
        with open(path) as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    name = match.group(1)
                    ports[name] = []
                    continue
                if name:
                    match = direction.match(line)
                    if match:
                        for port in match.group(2).split(","):
                            ports[name].append((match.group(1), port.strip()))
                    elif line.strip().startswith("endmodule"):
                        name = None
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--list-models", action="store_true",
                        help="print the kit model files, one a line, after writing")
    args = parser.parse_args()

    used = set()
    for path in args.sources:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))

    models = read_models()
    missing = []
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for cell in sorted(used):
            base, flavour = cell.rsplit("_", 1)
            if flavour == "R":
                if cell not in models and not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                    missing.append(cell)
                continue
            model = base + "_R"
            if model not in models:
                if not base.startswith(("TAPCELL", "FILLER", "DECAP")):
                    missing.append(cell)
                continue
            pins = models[model]
            names = ", ".join(pin for _, pin in pins)
            out.write(f"module {cell} ({names});\n")
            for kind, pin in pins:
                out.write(f"  {kind} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
            out.write(f"  {model} model ({connections});\n")
            out.write("endmodule\n")
    if missing:
        print("no model for: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1
    if args.list_models:
        for path in model_paths():
            print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
