#!/usr/bin/env python3
"""Count the inverters of a mapped netlist by what drives and what loads them.

usage: scripts/netlist_inverters.py NETLIST.v [TOP]

Prints one line a class (driver kind, kinds of load) with its count, then the
cell types that the inverters of flop outputs drive. A netlist without the top
module or without inverters is an error.
"""
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "csa"
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("netlist_inverters: no module %s in %s" % (top, path))
    body = text[text.index(");", start.end()) + 2:text.index("endmodule", start.end())]
    cells = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S)
    driver, loads = {}, collections.defaultdict(list)
    for kind, name, pins in cells:
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if pin in OUTPUTS or (kind.startswith("fake") and pin.startswith("rd_out")):
                driver[net] = kind
            else:
                loads[net].append((kind, pin))

    def role(kind):
        if kind is None:
            return "port"
        if "DFF" in kind:
            return "flop"
        if kind.startswith("fake"):
            return "macro"
        return "logic"

    classes = collections.Counter()
    flop_loads = collections.Counter()
    inverters = 0
    for kind, name, pins in cells:
        if not kind.startswith("INV"):
            continue
        inverters += 1
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        source = role(driver.get(connections["A"].strip()))
        sinks = loads.get(connections["Y"].strip(), [])
        kinds = sorted({"flop D" if "DFF" in k and p == "D" else role(k) for k, p in sinks}) or ["port or none"]
        classes[(source, " + ".join(kinds))] += 1
        if source == "flop":
            for k, p in sinks:
                flop_loads[k.split("_ASAP7")[0]] += 1
    if inverters == 0:
        sys.exit("netlist_inverters: no inverters in %s" % path)
    print("inverters %d" % inverters)
    for (source, kinds), count in classes.most_common():
        print("%7d  from %-6s to %s" % (count, source, kinds))
    print("loads of inverters on flop outputs:",
          ", ".join("%s %d" % item for item in flop_loads.most_common(8)))


if __name__ == "__main__":
    main()
