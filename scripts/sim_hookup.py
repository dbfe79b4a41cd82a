#!/usr/bin/env python3
# Testbench hookup for the four-state simulations

import argparse
import itertools
import json
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("out", help="folder for the generated includes")
parser.add_argument("--replace", action="append", default=[],
                    help="RTL=COPY, simulate COPY in place of RTL")
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"sim_hookup: {message}")
    sys.exit(1)


# Collect the RTL, with any replacement
files = json.loads((root / "designs" / "ccu.json").read_text())["files"]
replacements = {}
for item in args.replace:
    if "=" not in item:
        fail(f"cannot parse --replace {item}")
    original, copy = item.split("=", 1)
    if original not in files:
        fail(f"{original} is not in designs/ccu.json")
    if not (root / copy).is_file():
        fail(f"missing {copy}")
    replacements[original] = copy
sources = [str(root / replacements.get(name, name)) for name in files]
for source in sources:
    if not pathlib.Path(source).is_file():
        fail(f"missing {source}")
(out / "rtl_files.txt").write_text("\n".join(sources) + "\n")

# Elaborate without flattening, so that every register keeps its local name
# The three kit cells in the RTL are black boxes here.
stubs = out / "kit_stubs.v"
stubs.write_text(
    "(* blackbox *) module INVx1_ASAP7_75t_R (input A, output Y); endmodule\n"
    "(* blackbox *) module AND2x2_ASAP7_75t_R (input A, input B, output Y); endmodule\n"
    "(* blackbox *) module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK); endmodule\n")
models = sorted(str(path) for path in (root / "tb" / "models").glob("*.v"))
if not models:
    fail("no SRAM models in tb/models")
script = (f"read_verilog -lib {stubs}; read_verilog -lib {' '.join(models)}; "
          f"read_verilog {' '.join(sources)}; hierarchy -top ccu; proc; "
          f"write_json {out / 'ccu.json'}")
print("sim_hookup: elaborating the RTL with yosys")
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-3000:] + result.stderr[-3000:])
    fail("yosys failed")
modules = json.loads((out / "ccu.json").read_text())["modules"]


def ports(module_name):
    listed = []
    for name, port in modules[module_name]["ports"].items():
        if port.get("upto") or port.get("offset", 0):
            fail(f"{module_name}.{name} is not declared [N-1:0]")
        listed.append((name, port["direction"], len(port["bits"])))
    return listed


def registers(module_name):
    # Cover the flip-flop outputs with public net names
    # A register's own name covers the most flip-flop bits. Port names and
    # array words come last, because forcing them leaves the register free.
    module = modules[module_name]
    stored = set()
    for cell in module["cells"].values():
        if re.match(r"^\$_?(s|a|al)?dff", cell["type"]) or cell["type"] in ("$dlatch", "$adlatch"):
            stored.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    candidates = []
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        covered = stored.intersection(bit for bit in net["bits"] if isinstance(bit, int))
        if covered:
            is_word = bool(re.search(r"\[\d+\]$", name))
            candidates.append((-len(covered), name in module["ports"], is_word, len(name), name, covered))
    found = []
    left = set(stored)
    for _, _, _, _, name, covered in sorted(candidates):
        if covered & left:
            found.append(name)
            left -= covered
    return sorted(found), len(left)


def instances(module_name):
    for name, cell in modules[module_name]["cells"].items():
        if cell["type"] in modules:
            yield name, cell["type"]


# Walk the top without entering the slices
slice_module = "ccu_slice"
top_registers = []
top_unnamed = 0
slices = []


def walk_top(module_name, path):
    global top_unnamed
    found, unnamed = registers(module_name)
    top_registers.extend(f"{path}.{name}" for name in found)
    top_unnamed += unnamed
    for name, kind in instances(module_name):
        if kind == slice_module:
            slices.append(f"{path}.{name}")
        else:
            walk_top(kind, f"{path}.{name}")


walk_top("ccu", "dut")
if top_unnamed:
    fail(f"{top_unnamed} top flip-flop bits have no public name")
if not top_registers:
    fail("found no register in the top")
if len(slices) != 6:
    fail(f"expected six slice instances, found {len(slices)}")

# Find the SRAM models inside one slice
macro_rows = {"fakeram_256x64": 256, "fakeram7_64x256": 64, "fakeram7_128x64": 128}
slice_macros = []


slice_registers = []


def walk_slice(module_name, path):
    found, _ = registers(module_name)
    slice_registers.extend(f"{path}.{name}" if path else name for name in found)
    for name, kind in instances(module_name):
        if kind in macro_rows:
            slice_macros.append((f"{path}.{name}" if path else name, macro_rows[kind]))
        else:
            walk_slice(kind, f"{path}.{name}" if path else name)


walk_slice(slice_module, "")
if not slice_macros:
    fail("found no SRAM model in the slice")
if not slice_registers:
    fail("found no register in the slice")

top_ports = ports("ccu")
slice_outputs = [port for port in ports(slice_module) if port[1] == "output"]

# Declare the top ports
# Cluster and NoC ports become one vector for all six slices, so that the
# bench can index them by slice number.
per_slice = {}
declarations = []
connections = []
for name, direction, width in top_ports:
    kind = "reg" if direction == "input" else "wire"
    match = re.match(r"^(cluster|noc)([0-5])_(\w+)$", name)
    if match:
        group, index, rest = match.group(1), int(match.group(2)), match.group(3)
        vector = f"{group}_{rest}"
        per_slice.setdefault(vector, (kind, width))
        if per_slice[vector] != (kind, width):
            fail(f"{name} differs from the other slices")
        connections.append(f"    .{name}({vector}[{index * width + width - 1}:{index * width}])")
    else:
        declarations.append(f"{kind} [{width - 1}:0] {name};" if width > 1 else f"{kind} {name};")
        connections.append(f"    .{name}({name})")
for vector, (kind, width) in sorted(per_slice.items()):
    declarations.append(f"{kind} [{6 * width - 1}:0] {vector};")
hookup = declarations + ["", "ccu dut ("] + [",\n".join(connections)] + [");", ""]
(out / "ccu_ports.vh").write_text("\n".join(hookup))


def port_reference(name, width):
    match = re.match(r"^(cluster|noc)([0-5])_(\w+)$", name)
    if match:
        index = int(match.group(2))
        return f"{match.group(1)}_{match.group(3)}[{index * width + width - 1}:{index * width}]"
    return name


# Checks of outputs and registers
# Each check has its own number, so that the bench reports every signal
# once in each phase.
check_number = itertools.count()
control = re.compile(r"(valid|ready|ack|error|wake|last)$")
lines = ["task check_control_outputs;", "begin"]
controls = 0
for name, direction, width in top_ports:
    if direction == "output" and (control.search(name) or name == "scan_out"):
        reference = port_reference(name, width)
        if name == "scan_out":
            reference = "(scan_en ? 53'd0 : scan_out)"
        lines.append(f"    if (^{reference} === 1'bx) note_unknown({next(check_number)}, \"{name}\");")
        controls += 1
lines += ["end", "endtask", ""]

# A payload output is defined only while its interface's valid is 1, so it
# is checked only then. Controls and outputs without a valid are checked in
# every cycle.
output_names = {name: width for name, direction, width in top_ports if direction == "output"}
lines += ["task check_all_outputs;", "begin"]
for name, direction, width in top_ports:
    if direction == "output":
        reference = port_reference(name, width)
        valid = name.rsplit("_", 1)[0] + "_valid"
        if not control.search(name) and valid in output_names:
            valid_reference = port_reference(valid, output_names[valid])
            lines.append(f"    if ({valid_reference} === 1'b1 && ^{reference} === 1'bx) note_unknown({next(check_number)}, \"{name}\");")
        else:
            lines.append(f"    if (^{reference} === 1'bx) note_unknown({next(check_number)}, \"{name}\");")
lines += ["end", "endtask", ""]

lines += ["task check_top_registers;", "begin"]
for register in top_registers:
    lines.append(f"    if (^{register} === 1'bx) note_unknown({next(check_number)}, \"{register[4:]}\");")
lines += ["end", "endtask", ""]

# Remove the array supply
# Icarus cannot force a word of an array, so array words are written with x
# at both ends of the off time instead.
array_word = re.compile(r"\[\d+\]$")
# Every slice output and register goes unknown, and every macro row is
# filled with x. The registers stay forced until the supply returns, so that
# they hold nothing until they see a reset edge.
lines += ["task power_off_array;", "    integer row;", "begin"]
for slice_path in slices:
    for name, _, width in slice_outputs:
        lines.append(f"    force {slice_path}.{name} = {{{width}{{1'bx}}}};")
    for register in slice_registers:
        lines.append(f"    force {slice_path}.{register} = 'bx;" if not array_word.search(register)
                     else f"    {slice_path}.{register} = 'bx;")
    for macro, rows in slice_macros:
        lines.append(f"    for (row = 0; row < {rows}; row = row + 1) {slice_path}.{macro}.mem[row] = 'bx;")
lines += ["end", "endtask", ""]

lines += ["task power_on_array;", "begin"]
for slice_path in slices:
    for name, _, width in slice_outputs:
        lines.append(f"    release {slice_path}.{name};")
    for register in slice_registers:
        lines.append(f"    release {slice_path}.{register};" if not array_word.search(register)
                     else f"    {slice_path}.{register} = 'bx;")
lines += ["end", "endtask", ""]
if next(check_number) > 4093:
    fail("more than 4093 checks, beyond the bench's table")
(out / "ccu_checks.vh").write_text("\n".join(lines))

print(f"sim_hookup: {len(top_ports)} top ports, {controls} control outputs, "
      f"{len(top_registers)} top registers, {len(slices)} slices with "
      f"{len(slice_outputs)} outputs, {len(slice_registers)} registers and "
      f"{len(slice_macros)} macros each")
