#!/usr/bin/env python3
"""Usage: capture_tables.py FINAL_NETLIST CAPTURE_REGISTERS REFERENCE_NETLIST WORK_FOLDER"""
import re
import sys
from pathlib import Path

SPARE = re.compile(r"(^|/)spare")
REFERENCE_REGISTERS = re.compile(r"^DFFHQNx[1-3]_ASAP7_75t_R$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
KEYWORDS = {"module", "assign", "wire", "input", "output", "inout", "reg", "endmodule"}

# read port driven by the testbench and inputs compared at the capture edge
MACROS = {
    "fakeram_256x128": ("rd_out", 128, ["ce_in", "we_in", "addr_in", "wd_in"]),
    "fakeregfile_128x64": ("rdata_out", 64, ["ren_in", "raddr_in", "waddr_in", "wdata_in", "wen_in", "wmask_in"]),
    "thermal_droop_sensor": ("DOUT", 12, ["EN", "MODE"]),
}
FIXED_PORTS = {"clk", "axi_clk", "test_mode", "scan_en", "scan_in", "scan_out"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return f"\\{name} "


def path_reference(top, components):
    return ".".join([top] + [escaped(component) for component in components])


def ports(text, module):
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {module}")
    found = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", match.group(2), re.M):
        found[name] = (direction, int(msb) + 1 if msb else 1)
    return found


# reference netlist: hierarchy, registers and macros by flat name
def reference_instances(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        instances = []
        for cell, name in re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", match.group(2), re.M):
            if cell not in KEYWORDS:
                instances.append((cell.lstrip("\\"), name.lstrip("\\")))
        modules[match.group(1).lstrip("\\")] = instances
    if "vam" not in modules:
        fail("reference netlist has no module vam")

    leaves = {}
    pending = [("vam", [])]
    while pending:
        module, path = pending.pop()
        for cell, name in modules[module]:
            if cell in modules:
                pending.append((cell, path + [name]))
            else:
                leaves["/".join(path + [name])] = (cell, path + [name])
    return leaves


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    final_netlist, capture_registers, reference_netlist, work = (Path(argument) for argument in sys.argv[1:])

    # chain order from the final database
    registers = []
    chain_ends = {}
    macros = []
    for line_number, line in enumerate(capture_registers.read_text().splitlines(), 1):
        fields = line.split(" ")
        if fields[0] == "register" and len(fields) == 6:
            chain, position, inversion = (int(field) for field in fields[1:4])
            registers.append({"chain": chain, "position": position, "inversion": inversion,
                              "tied": fields[4], "name": fields[5]})
        elif fields[0] == "end" and len(fields) == 3:
            chain_ends[int(fields[1])] = int(fields[2])
        elif fields[0] == "macro" and len(fields) == 3:
            macros.append((fields[1], fields[2]))
        else:
            fail(f"{capture_registers}:{line_number}: unparsed line: {line}")

    # kit models are RVT only, and every flavour has the same function
    text = reference_netlist.read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    leaves = reference_instances(text)
    reference_registers = {}
    for name, (cell, path) in leaves.items():
        if REFERENCE_REGISTERS.match(cell):
            reference_registers[name] = path
        elif SEQUENTIAL.match(cell):
            fail(f"reference register {name} is a {cell}, which the testbench cannot load")

    # registers on one side only: a spare with D tied expects its tie, any other fails
    final_names = {register["name"] for register in registers}
    unmatched = []
    spares = 0
    for register in registers:
        if register["name"] in reference_registers:
            register["kind"] = "compared"
        elif SPARE.search(register["name"]) and register["tied"] in ("0", "1"):
            register["kind"] = "spare"
            spares += 1
        else:
            unmatched.append(f"{register['name']} (final netlist only, D {register['tied']})")
    for name in sorted(set(reference_registers) - final_names):
        unmatched.append(f"{name} (reference netlist only)")
    for entry in unmatched:
        print(f"unmatched register {entry}")
    if unmatched:
        fail(f"{len(unmatched)} registers in one netlist only")
    compared = len(registers) - spares
    print(f"registers: {compared} in both netlists, {spares} spare with D tied, 0 unmatched")

    # scan-in bit to register state and register state to scan-out bit, each
    # register inverting once and each chain inverter once
    length = {}
    for register in registers:
        length[register["chain"]] = max(length.get(register["chain"], 0), register["position"])
    chains = len(length)
    if sorted(length) != list(range(chains)) or sorted(chain_ends) != list(range(chains)):
        fail(f"chains {sorted(length)} with ends {sorted(chain_ends)}")
    by_chain = {}
    for register in registers:
        by_chain.setdefault(register["chain"], []).append(register)
    ordered = []
    for chain in range(chains):
        members = by_chain[chain]
        if [register["position"] for register in members] != list(range(1, len(members) + 1)):
            fail(f"chain {chain} positions are not 1 to {len(members)}")
        inversions = 0
        for register in members:
            inversions += register["inversion"]
            register["load_parity"] = (inversions + register["position"] - 1) % 2
        downstream = chain_ends[chain]
        for register in reversed(members):
            register["unload_parity"] = (downstream + len(members) - register["position"] + 1) % 2
            downstream += register["inversion"]
        ordered.extend(members)

    # macros in both netlists
    for master, name in macros:
        if master not in MACROS:
            fail(f"macro {name} is a {master}, whose read port is not known")
        if name not in leaves or leaves[name][0] != master:
            fail(f"macro {name} ({master}) is not in the reference netlist")
    reference_macros = sorted(name for name, (cell, _) in leaves.items() if cell in MACROS)
    if reference_macros != sorted(name for _, name in macros):
        fail("the netlists have different macros")

    # ports, which must agree between the netlists
    final_ports = ports(final_netlist.read_text(), "vam")
    if final_ports != ports(text, "vam"):
        fail("the netlists have different ports")
    missing = FIXED_PORTS - set(final_ports)
    if missing:
        fail(f"ports {sorted(missing)} missing")

    work.mkdir(parents=True, exist_ok=True)
    (work / "reference.v").write_text(
        re.sub(r"^module vam\(", "module vam_reference(", re.sub(
            r"^(\s*)DFFHQNx[1-3]_ASAP7_75t_R(\s)", r"\1reference_register\2", text, flags=re.M), flags=re.M))

    with open(work / "capture_points.txt", "w") as table:
        for index, register in enumerate(ordered):
            table.write(f"{index} {register['chain']} {register['position']} {register['load_parity']} "
                        f"{register['unload_parity']} {register['kind']} {register['name']}\n")

    header = f"// written by tests/scan_capture/capture_tables.py from {final_netlist.name} and {reference_netlist.name}"
    (work / "capture_sizes.svh").write_text(
        f"{header}\nlocalparam int REGISTERS = {len(ordered)};\n")
    lines = [header]

    # inputs shared by both netlists, outputs apart
    inputs = [(name, width) for name, (direction, width) in final_ports.items()
              if direction == "input" and name not in FIXED_PORTS]
    outputs = [(name, width) for name, (direction, width) in final_ports.items()
               if direction == "output" and name not in FIXED_PORTS]
    for name, width in inputs:
        lines.append(f"logic [{width - 1}:0] {name};" if width > 1 else f"logic {name};")
    for name, width in outputs:
        lines.append(f"wire [{width - 1}:0] final_{name}, reference_{name};" if width > 1 else f"wire final_{name}, reference_{name};")
    for top, clock, prefix, scan_out in (("vam dut", "test_clock", "final", "scan_out"),
                                         ("vam_reference reference", "reference_clock", "reference", "reference_scan_out")):
        connections = [f".clk({clock})", f".axi_clk({clock})", ".test_mode(1'b1)", ".scan_en(scan_en)",
                       ".scan_in(scan_in)", f".scan_out({scan_out})"]
        connections += [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({prefix}_{name})" for name, _ in outputs]
        lines.append(f"{top} (\n  " + ",\n  ".join(connections) + "\n);")
    lines.append("")

    lines.append("task automatic random_inputs();")
    for name, width in inputs:
        lines.append(f"  {name} = random_bits({width});")
    lines.append("endtask\n")

    # the same word on each macro's read port in both netlists
    for index, (master, name) in enumerate(macros):
        lines.append(f"logic [{MACROS[master][1] - 1}:0] read_word_{index};")
    lines.append("")
    lines.append("task automatic random_read_words();")
    for index, (master, name) in enumerate(macros):
        lines.append(f"  read_word_{index} = random_bits({MACROS[master][1]});")
    lines.append("endtask\n")
    lines.append("task automatic drive_read_words();")
    for index, (master, name) in enumerate(macros):
        for top in ("dut", "reference"):
            reference = path_reference(top, [name] if top == "dut" else leaves[name][1])
            lines.append(f"  force {reference}.{MACROS[master][0]} = read_word_{index};")
    lines.append("endtask\n")

    lines.append("task automatic check_boundary();")
    for name, _ in outputs:
        lines.append(f'  `CHECK_POINT("output {name}", final_{name}, reference_{name})')
    for master, name in macros:
        pins = MACROS[master][2]
        observed = ", ".join(f"{path_reference('dut', [name])}.{pin}" for pin in pins)
        wanted = ", ".join(f"{path_reference('reference', leaves[name][1])}.{pin}" for pin in pins)
        lines.append(f'  `CHECK_POINT("macro {name} inputs", {{{observed}}}, {{{wanted}}})')
    lines.append("endtask\n")

    lines.append("task automatic load_reference();")
    for index, register in enumerate(ordered):
        if register["kind"] == "compared":
            reference = path_reference("reference", reference_registers[register["name"]])
            lines.append(f"  {reference}.state = loaded[{index}];")
    lines.append("endtask\n")

    lines.append("task automatic read_reference();")
    for index, register in enumerate(ordered):
        if register["kind"] == "compared":
            reference = path_reference("reference", reference_registers[register["name"]])
            lines.append(f"  expected[{index}] = {reference}.state;")
        else:
            lines.append(f"  expected[{index}] = 1'b{register['tied']};")
    lines.append("endtask")

    (work / "capture.svh").write_text("\n".join(lines) + "\n")
    print(f"macros: {len(macros)}, inputs: {sum(width for _, width in inputs)} bits, "
          f"outputs: {sum(width for _, width in outputs)} bits")


if __name__ == "__main__":
    main()
