#!/usr/bin/env python3
import collections
import re
import sys

BIN_UM = 20.0


def read_markers(path):
    markers = []
    rule = None
    sources = ""
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
                sources = ""
            elif line.startswith("srcs:"):
                sources = line.split(":", 1)[1].strip()
            elif line.startswith("bbox"):
                match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
                if not match or rule is None:
                    sys.exit(f"{path}: unparsed line: {line}")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                markers.append((rule, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, sources))
                rule = None
            elif line:
                sys.exit(f"{path}: unparsed line: {line}")
    return markers


def source_kind(sources):
    kinds = set()
    for item in sources.split():
        kind, _, name = item.partition(":")
        if kind == "net" and name in ("VDD", "VSS", "VDDS"):
            kinds.add("supply")
        elif kind == "net" and name.startswith("bus_"):
            kinds.add("bus port")
        elif kind == "net" and name.startswith("clknet"):
            kinds.add("clock")
        elif kind == "net":
            kinds.add("signal")
        elif kind == "inst" and "u_macro" in name:
            kinds.add("macro")
        elif kind == "inst":
            kinds.add("cell")
        else:
            kinds.add(kind or "none")
    return "+".join(sorted(kinds)) or "none"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: markers.py route_drc.rpt")
    markers = read_markers(sys.argv[1])
    print(f"markers {len(markers)}")
    by_rule = collections.Counter((m[0], m[1]) for m in markers)
    layers = sorted({m[1] for m in markers}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    rules = sorted({m[0] for m in markers})
    print("rule".ljust(24) + "".join(layer.rjust(7) for layer in layers))
    for rule in rules:
        print(rule.ljust(24) + "".join(str(by_rule[(rule, layer)]).rjust(7) for layer in layers))
    print(f"\nsources")
    for kind, count in collections.Counter(source_kind(m[4]) for m in markers).most_common():
        print(f"  {kind:24s} {count}")
    print(f"\nbusiest {BIN_UM:.0f} um squares (lower left corner, um)")
    bins = collections.Counter((int(m[2] // BIN_UM), int(m[3] // BIN_UM)) for m in markers)
    for (column, row), count in bins.most_common(10):
        print(f"  ({column * BIN_UM:5.0f}, {row * BIN_UM:5.0f}) {count}")


if __name__ == "__main__":
    main()
