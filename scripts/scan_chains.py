#!/usr/bin/env python3
# Scan chain tracer

import argparse
import gzip
import itertools
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="module whose scan ports are traced")
parser.add_argument("--liberty", action="append", default=[], help="Liberty file for cell functions")
parser.add_argument("--case", action="append", default=[], help="PORT=VALUE held during shift")
parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
parser.add_argument("--table", required=True, help="chain table for the testbench")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


# Read the cell functions
# Every threshold flavour has the same functions, so cells are keyed by
# their name without the _R, _L or _SL suffix.
def base_name(cell):
    return re.sub(r"_(R|L|SL)$", "", cell)


def boolean(text):
    # Liberty operators to Python integer operators. Unary minus binds
    # tighter than &, ^ and |, so !A becomes 1-A.
    if re.search(r"[^A-Za-z0-9_ ()!*+^&|']", text) or "'" in text:
        raise ValueError(text)
    text = text.replace("!", "1-").replace("*", "&").replace("+", "|")
    return text


cells = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = base_name(match.group(1))
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end(): pin.end() + 400]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
        entry = {"inputs": [p for p, (d, _) in pins.items() if d == "input"],
                 "outputs": {p: f for p, (d, f) in pins.items() if d == "output"}}
        if ff:
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3))
            entry["state"] = (ff.group(1), ff.group(2), next_state.group(1) if next_state else None)
        elif re.search(r"\b(latch|statetable|clock_gating_integrated_cell)\b", body):
            entry["opaque"] = True
        cells[name] = entry
if not cells:
    fail("no Liberty cells read")


def evaluate(expression, values):
    # Three-valued: try every completion of the unknown inputs
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    unknown = [name for name in names if values.get(name) is None]
    python = boolean(expression)
    results = set()
    for completion in itertools.product((0, 1), repeat=len(unknown)):
        scope = {name: values.get(name) for name in names}
        scope.update(zip(unknown, completion))
        results.add(eval(python, {}, scope) & 1)
        if len(results) > 1:
            return None
    return results.pop()


# Read the netlists
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
modules = {}
for path in args.netlists:
    if not pathlib.Path(path).is_file():
        fail(f"missing netlist {path}")
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = token_pattern.findall(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1].lstrip("\\")
        end = tokens.index("endmodule", position)
        modules[name] = tokens[position + 2: end]
        position = end + 1


def bit_name(name, index=None):
    name = name.lstrip("\\")
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name, tokens):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.directions = {}
        self.instances = []
        self.assigns = []
        position = tokens.index(";") + 1
        header = tokens[:position]
        self.ports = [t.lstrip("\\") for t in header if t not in "(),;"]
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                body = tokens[position + 1: end]
                bounds = None
                if body and body[0] == "[":
                    bounds = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name != ",":
                        name = name.lstrip("\\")
                        if bounds:
                            self.ranges[name] = bounds
                        if word != "wire":
                            self.directions[name] = word
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                self.assigns.append((tokens[position + 1: equal], tokens[equal + 1: end]))
                position = end + 1
            else:
                end = tokens.index(";", position)
                body = tokens[position: end]
                if len(body) < 3 or body[2] != "(":
                    fail(f"{self.name}: cannot parse statement starting '{' '.join(body[:6])}'")
                kind, instance = body[0].lstrip("\\"), body[1].lstrip("\\")
                connections = {}
                index = 3
                while index < len(body) - 1:
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != ".":
                        fail(f"{self.name}: cannot parse connection of {instance}")
                    pin = body[index + 1].lstrip("\\")
                    depth = 0
                    start = index + 2
                    index = start
                    while True:
                        if body[index] == "(":
                            depth += 1
                        elif body[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    connections[pin] = body[start + 1: index]
                    index += 1
                self.instances.append((kind, instance, connections))
                position = end + 1

    def bits(self, expression):
        # Expand an expression to bit names, most significant first
        result = []
        index = 0
        if expression and expression[0] == "{":
            expression = expression[1:-1]
        while index < len(expression):
            token = expression[index]
            if token == ",":
                index += 1
                continue
            constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
            if constant:
                digits = constant.group(2).replace("_", "")
                width = int(constant.group(1))
                digits = digits.rjust(width, "0")[-width:]
                result.extend(f"1'b{digit.lower()}" for digit in digits)
                index += 1
                continue
            name = token.lstrip("\\")
            if index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(bit_name(name, i) for i in range(high, low + step, step))
                    index += 6
                else:
                    result.append(bit_name(name, int(expression[index + 2])))
                    index += 4
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                result.extend(bit_name(name, i) for i in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [bit_name(port, i) for i in range(high, low + step, step)]
        return [port]


parsed = {name: Module(name, tokens) for name, tokens in modules.items()}
if args.top not in parsed:
    fail(f"module {args.top} is not in the netlists")

# Flatten into leaf cells over nets joined by union-find
parent = {}


def find(net):
    root = net
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(net, net) != root:
        parent[net], net = root, parent[net]
    return root


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        if second.startswith("1'b"):
            first, second = second, first
        parent[second] = first


leaves = []
unknown_cells = set()


def elaborate(module, prefix):
    def net(bit):
        return bit if bit.startswith("1'b") else prefix + bit

    for left, right in module.assigns:
        for a, b in zip(module.bits(left), module.bits(right)):
            join(net(a), net(b))
    for kind, instance, connections in module.instances:
        if kind in parsed:
            child = parsed[kind]
            child_prefix = f"{prefix}{instance}/"
            for pin, expression in connections.items():
                outer = module.bits(expression)
                inner = child.port_bits(pin)
                if len(outer) != len(inner):
                    fail(f"{prefix}{instance}.{pin}: width {len(outer)} against {len(inner)}")
                for a, b in zip(outer, inner):
                    join(net(a), child_prefix + b)
            elaborate(child, child_prefix)
        elif base_name(kind) not in cells:
            unknown_cells.add(kind)
        else:
            pins = {}
            for pin, expression in connections.items():
                bits = module.bits(expression)
                if len(bits) > 1:
                    fail(f"{prefix}{instance}.{pin} of {kind} is wider than one bit")
                if bits:
                    pins[pin] = net(bits[0])
            leaves.append((prefix + instance, kind, pins))


top = parsed[args.top]
elaborate(top, "")
print(f"scan_chains: {len(leaves)} leaf cells in {args.top}")
if unknown_cells:
    print(f"scan_chains: no function for {len(unknown_cells)} cell types, taken as opaque: "
          f"{' '.join(sorted(unknown_cells)[:8])}")

leaves = [(name, kind, {pin: find(n) for pin, n in pins.items()}) for name, kind, pins in leaves]
loads = {}
for index, (_, kind, pins) in enumerate(leaves):
    entry = cells.get(base_name(kind))
    for pin, n in pins.items():
        if entry and pin in entry["inputs"]:
            loads.setdefault(n, []).append((index, pin))

# Propagate the shift-mode constants
value = {}
for bit in ("0", "1"):
    value[find(f"1'b{bit}")] = int(bit)
for item in args.case:
    port, level = item.split("=")
    if port not in top.directions:
        fail(f"case port {port} is not a port of {args.top}")
    value[find(port)] = int(level)

pending = list(range(len(leaves)))
while pending:
    following = set()
    for index in pending:
        _, kind, pins = leaves[index]
        entry = cells.get(base_name(kind))
        if not entry or "state" in entry or entry.get("opaque"):
            continue
        inputs = {pin: value.get(pins[pin]) for pin in entry["inputs"] if pin in pins}
        for pin, function in entry["outputs"].items():
            if pin not in pins or not function or pins[pin] in value:
                continue
            result = evaluate(function, inputs)
            if result is not None:
                value[pins[pin]] = result
                following.update(load for load, _ in loads.get(pins[pin], []))
    pending = sorted(following)

# Classify the flip-flops
# A flop is a scan stage when its next state is a function of several input
# pins, and with the case values follows one of them alone. That pin is its
# scan input.
scan_pin = {}
for index, (name, kind, pins) in enumerate(leaves):
    entry = cells.get(base_name(kind))
    if not entry or "state" not in entry:
        continue
    state, _, next_state = entry["state"]
    if not next_state or len(set(re.findall(r"[A-Za-z_]\w*", next_state)) & set(entry["inputs"])) < 2:
        continue
    known = {pin: value.get(pins.get(pin)) for pin in entry["inputs"]}
    for pin in entry["inputs"]:
        if known[pin] is not None:
            continue
        trial = {p: (v if p != pin else None) for p, v in known.items()}
        trial = {p: v for p, v in trial.items() if p != pin}
        low = evaluate(next_state, {**trial, pin: 0})
        high = evaluate(next_state, {**trial, pin: 1})
        if low is not None and high is not None and low != high:
            scan_pin[index] = (pin, low)


def stage_outputs(index):
    # Output nets of a stage, with the inversion from its scan input
    name, kind, pins = leaves[index]
    entry = cells[base_name(kind)]
    state, state_inverse, _ = entry["state"]
    pin, low = scan_pin[index]
    outputs = []
    for output, function in entry["outputs"].items():
        if output in pins and function:
            at_low = evaluate(function, {state: low, state_inverse: 1 - low})
            if at_low is not None:
                outputs.append((pins[output], at_low == 1))
    return outputs


scan_outs = {}
for bit in top.port_bits("scan_out"):
    scan_outs.setdefault(find(bit), []).append(int(re.search(r"\[(\d+)\]", bit).group(1)))


def follow(start):
    # All sensitized ends reachable from a net through combinational cells
    ends = []
    seen = set()
    stack = [(start, False)]
    while stack:
        n, inverted = stack.pop()
        if n in seen:
            continue
        seen.add(n)
        for port in scan_outs.get(n, []):
            ends.append(("port", port, inverted))
        for index, pin in loads.get(n, []):
            _, kind, pins = leaves[index]
            entry = cells[base_name(kind)]
            if index in scan_pin:
                if scan_pin[index][0] == pin:
                    ends.append(("flop", index, inverted))
                continue
            if "state" in entry or entry.get("opaque"):
                continue
            inputs = {p: value.get(pins.get(p)) for p in entry["inputs"] if p != pin}
            for output, function in entry["outputs"].items():
                if output not in pins or not function:
                    continue
                low = evaluate(function, {**inputs, pin: 0})
                high = evaluate(function, {**inputs, pin: 1})
                if low is not None and high is not None and low != high:
                    stack.append((pins[output], inverted ^ (low == 1)))
    return ends


# Trace every chain
rows = []
on_chain = set()
failures = []
for bit in sorted(top.port_bits("scan_in"), key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
    number = int(re.search(r"\[(\d+)\]", bit).group(1))
    n, inverted, length = find(bit), False, 0
    while True:
        ends = follow(n)
        if len(ends) != 1:
            where = leaves[rows_last][0] if length else bit
            failures.append(f"chain {number}: {len(ends)} scan paths leave {where} after {length} flops")
            break
        kind, target, flip = ends[0]
        inverted ^= flip
        if kind == "port":
            if target != number:
                failures.append(f"chain {number} ends at scan_out[{target}]")
            break
        if target in on_chain:
            failures.append(f"chain {number} meets flop {leaves[target][0]} a second time")
            break
        on_chain.add(target)
        rows_last = target
        length += 1
        outputs = stage_outputs(target)
        if len(outputs) != 1:
            failures.append(f"chain {number}: flop {leaves[target][0]} has {len(outputs)} outputs")
            break
        n, stage_flip = outputs[0]
        inverted ^= stage_flip
    if length == 0 and not any(f.startswith(f"chain {number}:") or f.startswith(f"chain {number} ") for f in failures):
        failures.append(f"chain {number} holds no flop")
    rows.append((number, length, inverted))
    print(f"scan_chains: chain {number}: {length} flops, {'inverting' if inverted else 'not inverting'}")

off_chain = [leaves[index][0] for index in scan_pin if index not in on_chain]
if off_chain:
    failures.append(f"{len(off_chain)} scan flops on no chain, for example {off_chain[0]}")
if len(rows) != args.chains:
    failures.append(f"found {len(rows)} scan inputs, expected {args.chains}")
print(f"scan_chains: {len(on_chain)} flops on {len(rows)} chains")

with open(args.table, "w") as handle:
    for number, length, inverted in sorted(rows):
        handle.write(f"{length * 2 + int(inverted):08x}\n")

if failures:
    for failure in failures:
        print(f"scan_chains: error: {failure}")
    sys.exit(1)
