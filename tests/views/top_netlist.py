#!/usr/bin/env python3
"""Writes a top-level netlist that places the block's timing model between kit registers."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402


def model_ports(path, cell):
    text = check_views.read_text(path, "liberty")
    root = check_views.parse_liberty(text, path) if text is not None else None
    if root is None:
        return None
    widths = {}
    for library in (group for group in root[3] if group[0] == "library"):
        for group in library[3]:
            if group[0] == "type":
                widths[group[1]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
    cells = [group for library in root[3] if library[0] == "library"
             for group in library[3] if group[0] == "cell" and group[1] == cell]
    if len(cells) != 1:
        check_views.fail(f"liberty {path}: {len(cells)} cells named {cell}")
        return None
    ports = []
    for group in cells[0][3]:
        if group[0] == "pin":
            ports.append((group[1], group[2].get("clock") == "true", None))
        elif group[0] == "bus":
            ports.append((group[1], False, widths.get(group[2].get("bus_type"))))
    return ports


def worst_ports(figures, kind, clock, count, taken):
    """The latest ports of one kind, or the earliest for an early kind."""
    sign = -1 if kind in check_views.EARLY_KINDS else 1
    ranked = {}
    for (figure_kind, port, figure_clock, _), value in figures.items():
        if figure_kind == kind and figure_clock == clock:
            ranked[port] = max(sign * value, ranked.get(port, sign * value))
    chosen = []
    for port in sorted(ranked, key=lambda name: (-ranked[name], name)):
        if len(chosen) == count:
            break
        if port not in taken:
            chosen.append(port)
            taken.add(port)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="vam")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="TSV from flat_ports.tcl")
    parser.add_argument("--label", required=True, help="the flat timing's mode and corner, MODE_CORNER")
    parser.add_argument("--count", type=int, default=3, help="ports of each kind and clock")
    parser.add_argument("--register", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--paths", required=True)
    arguments = parser.parse_args()

    ports = model_ports(arguments.liberty, arguments.cell)
    figures = check_views.flat_figures(arguments.flat, arguments.label)
    if ports is None or not figures or check_views.failures:
        print("FAIL no top-level netlist written")
        return 1

    # The worst ports of each clock by setup, hold and the latest and earliest
    # clock to output. An input has one launching register, so it is chosen for
    # one clock only.
    clocks = sorted({key[2] for key in figures})
    inputs, outputs = {}, []
    taken = set()
    for clock in clocks:
        for kind in ("setup", "hold"):
            inputs.update((port, clock) for port in worst_ports(figures, kind, clock, arguments.count, taken))
        chosen = set()
        for kind in ("clock_to_output", "early_clock_to_output"):
            outputs += [(port, clock) for port in worst_ports(figures, kind, clock, arguments.count, chosen)]

    module = f"{arguments.cell}_top"
    clock_ports = [name for name, is_clock, _ in ports if is_clock]
    missing = [clock for clock in clocks if clock not in clock_ports]
    if missing:
        print(f"FAIL the model has no clock pin {' '.join(missing)}")
        return 1
    lines = [f"module {module} ({', '.join(clock_ports)});"]
    lines += [f"  input {name};" for name in clock_ports]
    lines.append("")
    for name, is_clock, width in ports:
        if is_clock:
            continue
        lines.append(f"  wire [{width[0]}:{width[1]}] {name};" if width else f"  wire {name};")
    lines.append("")
    connections = ", ".join(f".{name}({name})" for name, *_ in ports)
    lines.append(f"  {arguments.cell} u_{arguments.cell} ({connections});")
    lines.append("")
    with open(arguments.paths, "w") as listing:
        for number, (port, clock) in enumerate(sorted(inputs.items())):
            lines.append(f"  {arguments.register} launch_{number} (.CLK({clock}), .QN({port}));")
            listing.write(f"input\t{port}\t{clock}\tlaunch_{number}\n")
        for number, (port, clock) in enumerate(outputs):
            lines.append(f"  {arguments.register} capture_{number} (.CLK({clock}), .D({port}));")
            listing.write(f"output\t{port}\t{clock}\tcapture_{number}\n")
    lines.append("endmodule")
    with open(arguments.netlist, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.netlist}: {len(inputs)} launching and {len(outputs)} capturing registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
