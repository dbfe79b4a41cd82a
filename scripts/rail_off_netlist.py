#!/usr/bin/env python3
# Netlist hookup for the rail-off simulation

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("work", help="folder for the netlist copies and the includes")
parser.add_argument("--top", required=True, help="final netlist of ccu")
parser.add_argument("--slice", required=True, help="final netlist of ccu_slice")
parser.add_argument("--rtl", required=True, help="folder that sim_hookup.py wrote")
parser.add_argument("--cells", required=True, nargs="+", help="kit cell models, RVT")
parser.add_argument("--macros", required=True, nargs="+", help="SRAM models")
args = parser.parse_args()
work = pathlib.Path(args.work)


def fail(message):
    print(f"rail_off_netlist: {message}")
    sys.exit(1)


def reference(name):
    # Keep the closing space of an escaped name in a hierarchical path
    return f"{name} " if name.startswith("\\") else name


# Read the kit models
# Only RVT models ship with the kit. The netlists also use the LVT and SLVT
# twins, which have the same pins and function.
cells = {}
for path in args.cells:
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        body = match.group(0)
        outputs = [pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                   for pin in line.split(",")]
        cells[match.group(1)] = {
            "outputs": outputs,
            "flop": "altos_dff" in body,
            "state": re.search(r"^\s*reg notifier;", body, re.M) is not None,
        }
if not cells:
    fail("no cell models read")

macro_rows = {}
for path in args.macros:
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module (\w+)", text, re.M)
    rows = re.search(r"^\s*reg\s+\[[^]]+\]\s+mem\s+\[0:(\d+)\]", text, re.M)
    if not module or not rows:
        fail(f"cannot find the module or its mem array in {path}")
    macro_rows[module.group(1)] = int(rows.group(1)) + 1


def kind(cell):
    return cells.get(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell))


instance_pattern = re.compile(r"^ +([A-Za-z_]\w*) +(\\\S+|[A-Za-z_][\w$]*) +\((.*?)\);$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path, module_name):
    # Copy one flat module for Icarus
    # Fill and tap cells have no pins and no model, so they are dropped.
    # OpenROAD lets an instance share a net's name, which Verilog does not,
    # so such instances get a _cell suffix.
    text = pathlib.Path(path).read_text()
    modules = re.findall(r"^module (\w+)", text, re.M)
    if modules != [module_name]:
        fail(f"{path} holds modules {', '.join(modules) or 'none'}, expected only {module_name}")
    text, dropped = re.subn(r"^\s*(?:FILLER|TAPCELL)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) in nets:
            renamed += 1
            return f"{match.group(1)}{match.group(2)}_cell ("
        return match.group(0)

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\S+)\s+\(", rename, text, flags=re.M)
    instances = [(match.group(1), match.group(2), match.group(3)) for match in instance_pattern.finditer(text)]
    outputs = {}
    for declaration in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        high, low, name = declaration.groups()
        outputs[name] = abs(int(high) - int(low)) + 1 if high else 1
    print(f"rail_off_netlist: {path}: {len(instances)} instances, dropped {dropped} fill and tap cells, "
          f"renamed {renamed}")
    return text, nets, instances, outputs


def edge_buffer(name):
    return name.lstrip("\\").startswith("arr_edge_port_")


def add_before_end(text, addition):
    end = text.rindex("endmodule")
    return text[:end] + addition + text[end:]


# Take the clamp count, WTB depth and output checks from the RTL hookup
rtl = pathlib.Path(args.rtl)
design = json.loads((rtl / "ccu.json").read_text())["modules"]
clamps_per_slice = sum(1 for cell in design["ccu_iso"]["cells"].values() if cell["type"].startswith("AND2"))
wtb_depth = int(design["ccu_slice"]["parameter_default_values"]["WTB_DEPTH"], 2)
rtl_checks = (rtl / "ccu_checks.vh").read_text()
output_checks = re.search(r"^task check_control_outputs;.*?^endtask\n\ntask check_all_outputs;.*?^endtask\n",
                          rtl_checks, re.M | re.S)
if not output_checks:
    fail(f"no output checks in {rtl / 'ccu_checks.vh'}")
numbers = [int(number) for number in re.findall(r"note_unknown\((\d+),", output_checks.group(0))]
next_number = max(numbers) + 1

# Copy the slice
slice_text, _, slice_instances, slice_outputs = read_netlist(args.slice, "ccu_slice")
unknown = sorted({cell for cell, _, _ in slice_instances if not kind(cell) and cell not in macro_rows})
if unknown:
    fail(f"no model for slice cells {', '.join(unknown[:8])}")
held = [name for cell, name, _ in slice_instances if kind(cell) and kind(cell)["state"]]
slice_flops = sum(1 for cell, _, _ in slice_instances if kind(cell) and kind(cell)["flop"])
macros = [(name, macro_rows[cell]) for cell, name, _ in slice_instances if cell in macro_rows]
if not slice_flops or not macros:
    fail(f"{args.slice} has {slice_flops} flops and {len(macros)} macros")

# Give each slice a task that makes its state unknown
# A change on a kit cell's notifier turns its flop or latch to x. The task
# toggles the notifier between 1 and 0, because Icarus does not take every
# change out of x.
task = ["", "task rail_off_lose_state;", "    integer row;", "begin"]
for name in held:
    notifier = f"{reference(name)}.notifier"
    task.append(f"    {notifier} = {notifier} === 1'b1 ? 1'b0 : 1'b1;")
for name, rows in macros:
    task.append(f"    for (row = 0; row < {rows}; row = row + 1) {reference(name)}.mem[row] = 'bx;")
    task.append(f"    {reference(name)}.rd_out = 'bx;")
task += ["end", "endtask", ""]
slice_text = add_before_end(slice_text, "\n".join(task) + "\n")
(work / "sim_slice.v").write_text("// Simulation copy written by scripts/rail_off_netlist.py\n" + slice_text)

# Copy the top
top_text, top_nets, top_instances, _ = read_netlist(args.top, "ccu")
unknown = sorted({cell for cell, _, _ in top_instances if not kind(cell) and cell != "ccu_slice"})
if unknown:
    fail(f"no model for top cells {', '.join(unknown[:8])}")
slices = sorted(name for cell, name, _ in top_instances if cell == "ccu_slice")
if len(slices) != 6:
    fail(f"expected six ccu_slice instances in {args.top}, found {len(slices)}")

# The agents read the fronthaul reset as dut.u_fronthaul.rst_n, which the
# flat netlist does not have. A probe of that name on core_rst_n stands in.
if "core_rst_n" not in top_nets:
    fail(f"no core_rst_n net in {args.top}")
top_text = add_before_end(top_text, " rail_off_reset_probe u_fronthaul (.rst_n(core_rst_n));\n")
top_text += "\nmodule rail_off_reset_probe (input rst_n);\nendmodule\n"
(work / "sim_top.v").write_text("// Simulation copy written by scripts/rail_off_netlist.py\n" + top_text)

# Group the top flops by register
registers = {}
top_flops = 0
for cell, name, _ in top_instances:
    model = kind(cell)
    if not model or not model["flop"] or edge_buffer(name):
        continue
    register = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name.lstrip("\\"))).replace("/", ".")
    registers.setdefault(register, []).append(f"dut.{reference(name)}.{model['outputs'][0]}")
    top_flops += 1
if not registers:
    fail(f"no flop in {args.top}")

# Collect the clamp outputs by slice
clamps = {}
for cell, name, _ in top_instances:
    match = re.match(r"^\\?u_iso(\d)[./]g_bit\[\d+\][./]u_and$", name)
    if match:
        clamps.setdefault(int(match.group(1)), []).append(f"dut.{reference(name)}.{kind(cell)['outputs'][0]}")
for index in range(6):
    if len(clamps.get(index, [])) != clamps_per_slice:
        fail(f"u_iso{index} has {len(clamps.get(index, []))} clamp cells, the RTL {clamps_per_slice}")

# Find the cluster and NoC port buffers on VDD_ARR
edge_outputs = [f"dut.{reference(name)}.{pin}" for cell, name, _ in top_instances
                if edge_buffer(name) for pin in kind(cell)["outputs"]]
edge_cells = sum(1 for _, name, _ in top_instances if edge_buffer(name))

# Write the checks
lines = [output_checks.group(0), "task check_top_registers;", "begin"]
for register, pins in sorted(registers.items()):
    lines.append(f"    if (^{{{', '.join(pins)}}} === 1'bx) note_unknown({next_number}, \"{register}\");")
    next_number += 1

# The clamps are checked for as long as arr_iso is 1. The synchronized
# isolation and the array reset hold off every top register behind them,
# so one failed clamp reaches no register.
for index, pins in sorted(clamps.items()):
    lines.append(f"    if (arr_iso === 1'b1 && ^{{{', '.join(pins)}}} === 1'bx) "
                 f"note_unknown({next_number}, \"u_iso{index} clamp outputs\");")
    next_number += 1
lines += ["end", "endtask", ""]
if next_number > 4093:
    fail(f"{next_number} checks, beyond the bench's table of 4093")

# Remove the array supply
# Every slice output and edge buffer output is forced to x until the supply
# returns. The slices lose their flops, latches and macro rows at both ends
# of the off time, so that nothing is held until the array reset.
lines += ["task power_off_array;", "begin"]
for slice_name in slices:
    for port, width in sorted(slice_outputs.items()):
        lines.append(f"    force dut.{reference(slice_name)}.{port} = {{{width}{{1'bx}}}};")
    lines.append(f"    dut.{reference(slice_name)}.rail_off_lose_state;")
for pin in edge_outputs:
    lines.append(f"    force {pin} = 1'bx;")
lines += ["end", "endtask", ""]

lines += ["task power_on_array;", "begin"]
for slice_name in slices:
    lines.append(f"    dut.{reference(slice_name)}.rail_off_lose_state;")
    for port in sorted(slice_outputs):
        lines.append(f"    release dut.{reference(slice_name)}.{port};")
for pin in edge_outputs:
    lines.append(f"    release {pin};")
lines += ["end", "endtask", ""]
(work / "ccu_checks.vh").write_text("// Written by scripts/rail_off_netlist.py\n\n" + "\n".join(lines))
(work / "wtb_depth.txt").write_text(f"{wtb_depth}\n")

print(f"rail_off_netlist: top has {top_flops} flops in {len(registers)} registers, "
      f"{sum(len(pins) for pins in clamps.values())} clamps")
print(f"rail_off_netlist: arr_edge_port_*: {edge_cells} buffers, {len(edge_outputs)} outputs forced")
print(f"rail_off_netlist: each slice has {len(slice_outputs)} outputs, {slice_flops} flops, "
      f"{len(held) - slice_flops} latches and {len(macros)} macros")
