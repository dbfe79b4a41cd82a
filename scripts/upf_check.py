#!/usr/bin/env python3
# UPF check of the top netlist

import argparse
import fnmatch
import gzip
import os
import re
import sys
import time


class Failure(Exception):
    pass


def note(message):
    print(f"upf_check: {message}", flush=True)


# Liberty

LIBERTY_ITEM = re.compile(
    r'^[ \t]*(\w+)[ \t]*\(([^)]*)\)[ \t]*\{'
    r'|^[ \t]*(direction|function)[ \t]*:[ \t]*"?([^";\n]*)"?[ \t]*;'
    r'|(\})', re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(5):
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = {}
                elif kind == "pin" and len(stack) > 1 and stack[-2][0] == "cell":
                    cells[stack[-2][1]][name] = {"direction": None, "function": None}
            elif len(stack) > 1 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
                pin = cells[stack[-2][1]][stack[-1][1]]
                pin[match.group(3)] = match.group(4).strip()
        if stack:
            raise Failure(f"{path}: unbalanced braces")
    return cells


def cell_role(pins):
    # Name buffers, inverters and two-input ANDs from the Liberty function
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", pins[outputs[0]]["function"] or "")
    if len(inputs) == 1 and function == inputs[0]:
        return "buffer"
    if len(inputs) == 1 and function == "!" + inputs[0]:
        return "inverter"
    if len(inputs) == 2 and sorted(re.split(r"[*&]", function)) == sorted(inputs):
        return "and2"
    return None


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}:;,.=])"
    r"|(.)", re.S)

DECLARATIONS = ("input", "output", "inout", "wire")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def width(self, name):
        if name not in self.ranges:
            return 1
        msb, lsb = self.ranges[name]
        return abs(msb - lsb) + 1

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class VerilogReader:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = self.scan()
        self.current = next(self.tokens)

    def scan(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group(1):
                continue
            if match.group(6):
                line = self.text.count("\n", 0, match.start()) + 1
                raise Failure(f"{self.path} line {line}: unexpected character {match.group(6)!r}")
            if match.group(2):
                yield ("name", match.group(2), match.start())
            elif match.group(3):
                yield ("word", match.group(3), match.start())
            elif match.group(4):
                yield ("number", match.group(4), match.start())
            else:
                yield ("symbol", match.group(5), match.start())
        yield ("end", "", len(self.text))

    def error(self, message):
        line = self.text.count("\n", 0, self.current[2]) + 1
        raise Failure(f"{self.path} line {line}: {message}")

    def take(self, kind=None, text=None):
        token = self.current
        if (kind and token[0] != kind) or (text is not None and token[1] != text):
            self.error(f"expected {text or kind}, found {token[1]!r}")
        self.current = next(self.tokens)
        return token[1]

    def name(self):
        if self.current[0] not in ("name", "word"):
            self.error(f"expected a name, found {self.current[1]!r}")
        return self.take()

    def at(self, text):
        return self.current[0] in ("symbol", "word") and self.current[1] == text

    def number(self):
        return int(self.take("number"))

    def read(self):
        modules = {}
        while self.current[0] != "end":
            self.take("word", "module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.at("("):
            self.take()
            while not self.at(")"):
                module.port_order.append(self.name())
                if not self.at(")"):
                    self.take("symbol", ",")
            self.take()
        self.take("symbol", ";")
        while not self.at("endmodule"):
            if self.current[0] == "word" and self.current[1] in DECLARATIONS:
                self.declaration(module)
            elif self.at("assign"):
                self.take()
                target = self.expression()
                self.take("symbol", "=")
                module.assigns.append((target, self.expression()))
                self.take("symbol", ";")
            else:
                self.instance(module)
        self.take()
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.at("["):
            self.take()
            msb = self.number()
            self.take("symbol", ":")
            bounds = (msb, self.number())
            self.take("symbol", "]")
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if not self.at(","):
                break
            self.take()
        self.take("symbol", ";")

    def instance(self, module):
        cell = self.name()
        name = self.name()
        if name in module.instances:
            self.error(f"instance {name} appears twice")
        connections = {}
        self.take("symbol", "(")
        while not self.at(")"):
            self.take("symbol", ".")
            pin = self.name()
            self.take("symbol", "(")
            connections[pin] = None if self.at(")") else self.expression()
            self.take("symbol", ")")
            if not self.at(")"):
                self.take("symbol", ",")
        self.take()
        self.take("symbol", ";")
        module.instances[name] = (cell, connections)

    def expression(self):
        if self.at("{"):
            self.take()
            parts = [self.expression()]
            while self.at(","):
                self.take()
                parts.append(self.expression())
            self.take("symbol", "}")
            return ("concat", parts)
        if self.current[0] == "number":
            return ("constant", self.take())
        name = self.name()
        if self.at("["):
            self.take()
            high = self.number()
            low = high
            if self.at(":"):
                self.take()
                low = self.number()
            self.take("symbol", "]")
            return ("select", name, high, low)
        return ("net", name)


def expression_bits(module, expression):
    """Net names of an expression, most significant first, None for a constant bit."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(module, part)]
    if kind == "constant":
        size = re.match(r"(\d+)'", expression[1])
        return [None] * (int(size.group(1)) if size else 1)
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(expression[1])


# Connectivity of the top

class Design:
    def __init__(self, top, modules, cells):
        self.top = top
        self.ports = {}
        self.instances = {}
        self.pins_of_net = {}
        self.pins_of_instance = {}
        self.roles = {}
        self.unknown = set()
        self.connect(modules, cells)

    def connect(self, modules, cells):
        top = self.top
        for port in top.port_order:
            if port not in top.directions:
                raise Failure(f"port {port} of {top.name} has no direction")
            for bit in top.bits(port):
                self.ports[bit] = top.directions[port]

        # Join the nets of each assign
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for target, source in top.assigns:
            left, right = expression_bits(top, target), expression_bits(top, source)
            if len(left) != len(right):
                raise Failure(f"assign of {len(right)} bits to {len(left)} bits")
            for net_a, net_b in zip(left, right):
                if net_a is not None and net_b is not None and root(net_a) != root(net_b):
                    alias[root(net_a)] = root(net_b)

        for name, (cell, connections) in top.instances.items():
            if cell in cells:
                directions = {pin: entry["direction"] for pin, entry in cells[cell].items()}
                widths = {pin: 1 for pin in directions}
                self.roles.setdefault(cell, cell_role(cells[cell]))
            elif cell in modules:
                block = modules[cell]
                directions = {pin: block.directions.get(pin) for pin in block.port_order}
                if None in directions.values():
                    raise Failure(f"module {cell} has a port without a direction")
                widths = {pin: block.width(pin) for pin in block.port_order}
            elif any(value is not None for value in connections.values()):
                raise Failure(f"instance {name}: no Liberty or module for cell {cell}")
            else:
                self.unknown.add(cell)
                continue
            self.instances[name] = cell
            for pin, expression in connections.items():
                if pin not in directions:
                    raise Failure(f"instance {name}: cell {cell} has no pin {pin}")
                if expression is None:
                    continue
                nets = expression_bits(top, expression)
                if len(nets) != widths[pin]:
                    raise Failure(f"instance {name}: {len(nets)} bits on the {widths[pin]}-bit pin {pin}")
                if widths[pin] == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = modules[cell].bits(pin)
                for pin_bit, net in zip(pin_bits, nets):
                    if net is None:
                        continue
                    net = root(net)
                    self.pins_of_instance.setdefault(name, {})[pin_bit] = (net, directions[pin])
                    self.pins_of_net.setdefault(net, []).append((name, pin_bit, directions[pin]))
        self.port_net = {bit: root(bit) for bit in self.ports}
        self.ports_of_net = {}
        for bit, net in self.port_net.items():
            self.ports_of_net.setdefault(net, []).append(bit)

    def driver(self, net):
        drivers = [(name, pin) for name, pin, direction in self.pins_of_net.get(net, []) if direction == "output"]
        drivers += [("port", bit) for bit in self.ports_of_net.get(net, []) if self.ports[bit] == "input"]
        return drivers

    def loads(self, net, exclude=None):
        loads = [(name, pin) for name, pin, direction in self.pins_of_net.get(net, [])
                 if direction == "input" and name != exclude]
        loads += [("port", bit) for bit in self.ports_of_net.get(net, []) if self.ports[bit] == "output"]
        return loads

    def role(self, name):
        return self.roles.get(self.instances.get(name))

    def inputs(self, name):
        return [(pin, net) for pin, (net, direction) in self.pins_of_instance.get(name, {}).items()
                if direction == "input"]


# Power intent

class PowerIntent:
    """Records what the UPF declares. Commands the check does not know stop the read."""

    def __init__(self, design):
        self.design = design
        self.design_top = None
        self.domains = {}
        self.primary_power = {}
        self.strategies = {}
        self.supply_sets = {}
        self.port_supplies = {"driver": {}, "receiver": {}}
        self.commands = 0
        self.error = None
        self.found = {}

    def options(self, command, args, flags, values):
        """Split UPF arguments into positional words and options."""
        words, given = [], {}
        index = 0
        while index < len(args):
            arg = args[index]
            if arg in flags:
                given[arg] = True
            elif arg in values:
                if index + 1 >= len(args):
                    raise Failure(f"{command}: {arg} has no value")
                index += 1
                given.setdefault(arg, []).append(args[index])
            elif arg.startswith("-"):
                raise Failure(f"{command}: option {arg} is not read by this check")
            else:
                words.append(arg)
            index += 1
        return words, given

    def command(self, name, flags, values):
        names = 0 if name == "set_port_attributes" else 1

        def run(*args):
            try:
                self.commands += 1
                positional, given = self.options(name, args, flags, values)
                if len(positional) != names:
                    raise Failure(f"{name}: {len(positional)} names where {names or 'none'} expected")
                action = getattr(self, "do_" + name, None)
                return action(positional, given) if action else ""
            except Exception as failure:
                self.error = str(failure) if isinstance(failure, Failure) else f"{name}: {failure!r}"
                raise
        return run

    def do_upf_version(self, words, given):
        if words[0] not in ("2.0", "2.1"):
            raise Failure(f"upf_version {words[0]} is not read by this check")
        return ""

    def do_set_design_top(self, words, given):
        self.design_top = words[0]
        return ""

    def do_create_power_domain(self, words, given):
        elements = [item for value in given.get("-elements", []) for item in self.tcl.splitlist(value)]
        self.domains[words[0]] = {"scope": "-include_scope" in given, "elements": elements}
        return ""

    def do_set_domain_supply_net(self, words, given):
        if "-primary_power_net" not in given:
            raise Failure(f"set_domain_supply_net {words[0]}: no -primary_power_net")
        self.primary_power[words[0]] = given["-primary_power_net"][-1]
        return ""

    def do_create_supply_set(self, words, given):
        functions = {}
        for value in given.get("-function", []):
            pair = self.tcl.splitlist(value)
            if len(pair) != 2:
                raise Failure(f"create_supply_set {words[0]}: -function {value} is not a function and a net")
            functions[pair[0]] = pair[1]
        if "power" not in functions or "ground" not in functions:
            raise Failure(f"create_supply_set {words[0]}: no power or ground function")
        self.supply_sets[words[0]] = functions
        return ""

    def supply_power(self, name):
        """Power net of a supply set, or of a domain's primary supply set."""
        if name in self.supply_sets:
            return self.supply_sets[name]["power"]
        domain, _, handle = name.rpartition(".")
        if handle == "primary" and domain in self.primary_power:
            return self.primary_power[domain]
        raise Failure(f"supply set {name} is not defined")

    def do_set_port_attributes(self, words, given):
        ports = [item for value in given.get("-ports", []) for item in self.tcl.splitlist(value)]
        if not ports:
            raise Failure("set_port_attributes: no -ports")
        kinds = [kind for kind in ("driver", "receiver") if f"-{kind}_supply" in given]
        if not kinds:
            raise Failure("set_port_attributes: no -driver_supply or -receiver_supply")
        for kind in kinds:
            supply = given[f"-{kind}_supply"][-1]
            power = self.supply_power(supply)
            for port in ports:
                earlier = self.port_supplies[kind].get(port)
                if earlier and earlier[1] != power:
                    raise Failure(f"set_port_attributes: {port} has the {kind} supplies {earlier[0]} and {supply}")
                self.port_supplies[kind][port] = (supply, power)
        return ""

    def do_set_isolation(self, words, given):
        strategy = {key.lstrip("-"): value[-1] if isinstance(value, list) else value
                    for key, value in given.items()}
        strategy["elements"] = [item for value in given.get("-elements", []) for item in self.tcl.splitlist(value)]
        strategy["instance"] = [tuple(self.tcl.splitlist(pair)) for value in given.get("-instance", [])
                                for pair in self.tcl.splitlist(value)]
        for pair in strategy["instance"]:
            if len(pair) != 2:
                raise Failure(f"set_isolation {words[0]}: -instance entry {pair} is not an instance and a port")
        self.strategies[words[0]] = strategy
        return ""

    def do_find_objects(self, words, given):
        if words[0] not in (".", "/", self.design.top.name):
            raise Failure(f"find_objects: scope {words[0]} is not read by this check")
        if given.get("-object_type", [""])[-1] != "inst" or "-pattern" not in given:
            raise Failure("find_objects: only -object_type inst with a -pattern is read by this check")
        pattern = given["-pattern"][-1]

        # Flat names use . for the hierarchy, so a name with a dot sits below the scope
        found = sorted(name for name in self.design.instances
                       if "." not in name and fnmatch.fnmatchcase(name, pattern))
        self.found[pattern] = found
        return tuple(found)

    def read(self, path):
        try:
            import tkinter
        except ImportError:
            raise Failure("Python has no tkinter, so the UPF cannot be evaluated")
        if not os.path.isfile(path):
            raise Failure(f"no UPF {path}")
        self.tcl = tkinter.Tcl()
        # Flags and valued options of each command that is read
        known = {
            "upf_version": ((), ()),
            "set_design_top": ((), ()),
            "create_power_domain": (("-include_scope",), ("-elements",)),
            "create_supply_port": ((), ("-direction", "-domain")),
            "create_supply_net": (("-reuse", "-resolve"), ("-domain",)),
            "create_supply_set": ((), ("-function",)),
            "connect_supply_net": ((), ("-ports",)),
            "set_domain_supply_net": ((), ("-primary_power_net", "-primary_ground_net")),
            "add_port_state": ((), ("-state",)),
            "create_pst": ((), ("-supplies",)),
            "add_pst_state": ((), ("-pst", "-state")),
            "set_isolation": (("-no_isolation",), (
                "-domain", "-elements", "-isolation_power_net", "-isolation_ground_net", "-clamp_value",
                "-isolation_signal", "-isolation_sense", "-location", "-instance")),
            "set_level_shifter": (("-no_shift",), ("-domain", "-applies_to")),
            "set_port_attributes": ((), ("-ports", "-driver_supply", "-receiver_supply")),
            "find_objects": ((), ("-pattern", "-object_type")),
        }
        for name, (flags, values) in known.items():
            self.tcl.createcommand(name, self.command(name, flags, values))
        try:
            self.tcl.eval(f"source {{{os.path.abspath(path)}}}")
        except tkinter.TclError as error:
            where = self.tcl.eval("set ::errorInfo").strip().splitlines()
            where = [line.strip() for line in where if "line" in line and "file" in line]
            raise Failure(f"{self.error or error} {where[-1] if where else path}")


# Checks

def netlist_name(name):
    # Flattened names in the netlist use . where the UPF uses /
    return name.replace("/", ".")


def split_pin(name):
    instance, _, pin = name.rpartition("/")
    return netlist_name(instance), pin


def base_port(pin):
    return pin.split("[", 1)[0]


class Checker:
    def __init__(self, design, modules, intent, array_domain):
        self.design = design
        self.modules = modules
        self.intent = intent
        self.array_domain = array_domain
        self.misses = {}
        self.counts = {}
        self.traces = {}

    def miss(self, rule, text):
        self.misses.setdefault(rule, []).append(text)

    def count(self, rule, amount=1):
        self.counts[rule] = self.counts.get(rule, 0) + amount

    def describe(self, name):
        if name == "port":
            return "a top port"
        return f"{self.design.instances.get(name, '?')} {name}"

    def port_supply(self, bit):
        """Supply at the far end of a top port, and where the UPF gives it."""
        kind = "receiver" if self.design.ports[bit] == "output" else "driver"
        declared = self.intent.port_supplies[kind].get(base_port(bit))
        if declared:
            return declared[1], f"{kind} supply {declared[0]}"
        return self.intent.primary_power.get(self.scope_domain), f"primary supply of {self.scope_domain}"

    def domain_of(self, instance):
        parts = instance.split(".")
        for length in range(len(parts), 0, -1):
            domain = self.element_domain.get(".".join(parts[:length]))
            if domain:
                return domain
        return self.scope_domain

    def domains(self):
        rule = "domain elements"
        intent, design = self.intent, self.design
        if intent.design_top != design.top.name:
            self.miss(rule, f"set_design_top {intent.design_top}, netlist top {design.top.name}")
        scopes = [name for name, domain in intent.domains.items() if domain["scope"]]
        if len(scopes) != 1:
            self.miss(rule, f"{len(scopes)} domains take the top scope")
        self.scope_domain = scopes[0] if scopes else None
        if self.array_domain not in intent.domains:
            self.miss(rule, f"no domain {self.array_domain}")
        for domain in intent.domains:
            if domain not in intent.primary_power:
                self.miss(rule, f"{domain} has no primary power net")
        self.element_domain = {}
        hierarchy = set()
        for name in design.instances:
            parts = name.split(".")
            hierarchy.update(".".join(parts[:length]) for length in range(1, len(parts)))
        for domain, entry in intent.domains.items():
            for element in entry["elements"]:
                name = netlist_name(element)
                self.count(rule)
                if name in self.element_domain:
                    self.miss(rule, f"{element} is in {self.element_domain[name]} and {domain}")
                self.element_domain[name] = domain
                if name not in design.instances and name not in hierarchy:
                    self.miss(rule, f"{element} of {domain} is not in the netlist")
        members = {}
        for name in design.instances:
            domain = self.domain_of(name)
            members[domain] = members.get(domain, 0) + 1
        note("instances by domain: " + ", ".join(f"{domain} {count}" for domain, count in sorted(members.items(), key=str)))
        for pattern, found in intent.found.items():
            note(f"find_objects {pattern}: {len(found)} instances")

    def trace(self, net):
        """Top input port that drives a net through buffers and inverters, and the inversions on the way."""
        path = []
        inversions = 0
        while True:
            if net in self.traces:
                port, more, reason = self.traces[net]
                result = (port, inversions + more if port else None, reason)
                break
            path.append((net, inversions))
            drivers = self.design.driver(net)
            if len(drivers) != 1:
                result = (None, None, f"{len(drivers)} drivers on {net}")
                break
            name, pin = drivers[0]
            if name == "port":
                result = (pin, inversions, None)
                break
            role = self.design.role(name)
            inputs = self.design.inputs(name)
            if role not in ("buffer", "inverter") or len(inputs) != 1:
                result = (None, None, f"{self.describe(name)} drives {net}")
                break
            inversions += role == "inverter"
            net = inputs[0][1]
            if any(net == seen for seen, _ in path):
                result = (None, None, f"loop through {net}")
                break
        port, total, reason = result
        for seen, before in path:
            self.traces[seen] = (port, total - before if port else None, reason)
        return result

    def chain(self, net, source, limit=16):
        """Buffers and inverters from a source net to a net, nearest the source first."""
        chain = []
        while net != source and len(chain) < limit:
            drivers = self.design.driver(net)
            if len(drivers) != 1 or drivers[0][0] == "port":
                return None
            name = drivers[0][0]
            inputs = self.design.inputs(name)
            if self.design.role(name) not in ("buffer", "inverter") or len(inputs) != 1:
                return None
            chain.insert(0, name)
            net = inputs[0][1]
        return chain if net == source else None

    def isolation(self):
        rule = "isolation cells"
        intent, design = self.intent, self.design
        self.clamp_of = {}
        self.unclamped = set()
        self.unisolated_ports = {}
        for strategy_name, strategy in intent.strategies.items():
            domain = strategy.get("domain")
            if domain not in intent.domains:
                self.miss(rule, f"{strategy_name}: no domain {domain}")
                continue

            # Expand each element port to its bits
            element_bits = set()
            port_bits = set()
            for element in strategy["elements"]:
                if "/" not in element and element in design.top.directions:
                    port_bits.update(design.top.bits(element))
                    continue
                instance, port = split_pin(element)
                cell = design.instances.get(instance)
                if cell not in self.modules:
                    self.miss(rule, f"{strategy_name}: {element} is neither a top port nor a port of a block "
                              f"in the netlist")
                    continue
                if self.modules[cell].directions.get(port) != "output":
                    self.miss(rule, f"{strategy_name}: {element} is not an output of {cell}")
                    continue
                if self.domain_of(instance) != domain:
                    self.miss(rule, f"{strategy_name}: {element} is not in {domain}")
                element_bits.update((instance, bit) for bit in self.modules[cell].bits(port))

            # Top ports are judged by their supplies under the port rule
            if port_bits:
                if not strategy.get("no_isolation"):
                    self.miss(rule, f"{strategy_name}: top ports are checked only under -no_isolation")
                elif domain != self.scope_domain:
                    self.miss(rule, f"{strategy_name}: the top ports belong to {self.scope_domain}, not {domain}")
                self.unisolated_ports[strategy_name] = port_bits
                self.count("top port bits without isolation", len(port_bits))
            if strategy.get("no_isolation"):
                if strategy["instance"]:
                    self.miss(rule, f"{strategy_name}: -no_isolation with -instance")
                self.unclamped.update(element_bits)
                if element_bits:
                    self.count("unclamped outputs listed", len(element_bits))
                continue

            # Only clamps to 0 by an AND with the enable are recognized
            signal = strategy.get("isolation_signal")
            sense = strategy.get("isolation_sense", "high")
            power = strategy.get("isolation_power_net")
            if strategy.get("clamp_value") != "0" or sense not in ("high", "low"):
                self.miss(rule, f"{strategy_name}: clamp value {strategy.get('clamp_value')} "
                          f"with sense {sense} is not checked by this script")
                continue
            if design.ports.get(signal) != "input":
                self.miss(rule, f"{strategy_name}: isolation signal {signal} is not a top input")
                continue
            if strategy.get("location", "self") != "parent":
                self.miss(rule, f"{strategy_name}: location {strategy.get('location')}, the clamps are in the parent")
            if not strategy["instance"]:
                self.miss(rule, f"{strategy_name}: no -instance list, and the flow inserts no clamps")
            wanted_inversions = 1 if sense == "high" else 0

            listed = set()
            used_clamps = set()
            buffers = set()
            for clamp_upf, pin_upf in strategy["instance"]:
                self.count(rule)
                clamp = netlist_name(clamp_upf)
                slice_pin = split_pin(pin_upf)
                if slice_pin not in element_bits:
                    self.miss(rule, f"{clamp_upf}: {pin_upf} is not a bit of the elements of {strategy_name}")
                    continue
                if slice_pin in listed or clamp in used_clamps:
                    self.miss(rule, f"{clamp_upf}: {pin_upf} or the clamp is listed twice")
                listed.add(slice_pin)
                used_clamps.add(clamp)
                self.clamp_of[slice_pin] = clamp_upf
                if clamp not in design.instances:
                    self.miss(rule, f"{clamp_upf} is not in the netlist")
                    continue
                if design.role(clamp) != "and2":
                    self.miss(rule, f"{clamp_upf} is a {design.instances[clamp]}, not a two-input AND")
                    continue
                if intent.primary_power.get(self.domain_of(clamp)) != power:
                    self.miss(rule, f"{clamp_upf} is in {self.domain_of(clamp)}, not on {power}")
                slice_net = design.pins_of_instance.get(slice_pin[0], {}).get(slice_pin[1], (None,))[0]
                if slice_net is None:
                    self.miss(rule, f"{clamp_upf}: {pin_upf} is not connected")
                    continue

                # Tell the enable from the data input by where each comes from
                inputs = design.inputs(clamp)
                traces = {pin: self.trace(net) for pin, net in inputs}
                enables = [pin for pin, (port, inversions, _) in traces.items()
                           if port == signal and inversions % 2 == wanted_inversions]
                if len(inputs) != 2 or len(enables) != 1:
                    found = "; ".join(f"{pin} from {reason or f'{port} with {inversions} inversions'}"
                                      for pin, (port, inversions, reason) in sorted(traces.items()))
                    self.miss(rule, f"{clamp_upf}: no input takes the {'inverted ' if wanted_inversions else ''}"
                              f"{signal} ({found})")
                    continue
                data_net = [net for pin, net in inputs if pin != enables[0]][0]
                if data_net == slice_net:
                    self.count("clamps wired as stated")
                    continue
                chain = self.chain(data_net, slice_net)
                if chain:
                    self.count("clamps behind top buffers")
                    buffers.update(chain)
                    self.miss(rule, f"{clamp_upf}: {pin_upf} reaches the clamp through "
                              f"{' and '.join(self.describe(name) for name in chain)}")
                else:
                    drivers = [self.describe(driver[0]) for driver in design.driver(data_net)]
                    self.miss(rule, f"{clamp_upf}: data input is driven by {', '.join(drivers) or 'nothing'}, "
                              f"not by {pin_upf}")
            if buffers:
                self.count("top buffers before clamps", len(buffers))
            for instance, bit in sorted(element_bits - listed):
                self.miss(rule, f"{strategy_name}: no clamp listed for {instance}/{bit}")

    def port_supplies(self):
        rule = "port supplies"
        design, intent = self.design, self.intent
        self.count(rule, 0)
        for kind, direction in (("driver", "input"), ("receiver", "output")):
            for port, (supply, _) in sorted(intent.port_supplies[kind].items()):
                found = design.top.directions.get(port)
                if found is None:
                    self.miss(rule, f"{port} has the {kind} supply {supply} but is not a port of {design.top.name}")
                elif found != direction:
                    self.miss(rule, f"{port} is an {found}, and a {kind} supply applies to {direction}s")
                else:
                    self.count(rule, design.top.width(port))

        # A port without isolation must meet only cells on its own supply
        for strategy_name, bits in self.unisolated_ports.items():
            for bit in sorted(bits):
                power, source = self.port_supply(bit)
                net = design.port_net[bit]
                if design.ports[bit] == "input":
                    cells = [name for name, _ in design.loads(net) if name != "port"]
                else:
                    cells = [name for name, _ in design.driver(net) if name != "port"]
                crossings = [name for name in cells
                             if intent.primary_power.get(self.domain_of(name)) != power]
                for name in crossings[:1]:
                    domain = self.domain_of(name)
                    self.miss(rule, f"{strategy_name}: {bit} is on {power} ({source}) and meets "
                              f"{self.describe(name)} of {domain} on {intent.primary_power.get(domain)}")
                if not crossings:
                    self.count("port bits on the supply of their cells")

    def outputs(self):
        rule = "array outputs"
        design = self.design
        for name in design.instances:
            domain = self.domain_of(name)
            if domain == self.scope_domain:
                continue
            is_block = design.instances[name] in self.modules
            for pin, (net, direction) in design.pins_of_instance.get(name, {}).items():
                if direction != "output":
                    continue
                self.count(rule)
                loads = design.loads(net, exclude=name)
                outside = [load for load in loads if load[0] != "port" and self.domain_of(load[0]) != domain]
                ports = [bit for kind, bit in loads if kind == "port"]

                # A port whose receiver is on this domain's supply is no crossing
                supply = self.intent.primary_power.get(domain)
                crossing_ports = [bit for bit in ports if self.port_supply(bit)[0] != supply]
                key = (name, pin)
                if key in self.clamp_of:
                    clamp = self.clamp_of[key]
                    extra = [self.describe(load[0]) for load in outside if load[0] != netlist_name(clamp)] + ports
                    if extra:
                        self.miss(rule, f"{name}/{pin} reaches {', '.join(extra[:3])} besides its clamp {clamp}")
                    else:
                        self.count("clamped outputs")
                    continue
                extra = [self.describe(load[0]) for load in outside] + crossing_ports
                if not extra:
                    self.count("unclamped outputs inside the array" if not ports else "unclamped outputs to ports")
                elif key in self.unclamped or not is_block:
                    self.miss(rule, f"{name}/{pin} has no clamp and drives {', '.join(extra[:3])}")
                else:
                    self.miss(rule, f"{name}/{pin} drives {', '.join(extra[:3])} and has no isolation strategy")

    def array_nets(self):
        rule = "cluster and NoC cells"
        design = self.design
        cells = set()
        nets = set()
        block_pins = 0
        supply = self.intent.primary_power.get(self.array_domain)
        ports = [bit for bit in design.ports if supply and self.port_supply(bit)[0] == supply]
        if not ports:
            self.miss(rule, f"no top port has {supply} as its driver or receiver supply")

        # Follow each port through buffers and inverters to the blocks
        for bit in ports:
            frontier = [design.port_net[bit]]
            while frontier:
                net = frontier.pop()
                if net in nets:
                    continue
                nets.add(net)
                for name, pin, direction in design.pins_of_net.get(net, []):
                    if design.instances[name] in self.modules:
                        block_pins += 1
                        continue
                    if name in cells:
                        continue
                    cells.add(name)
                    if design.role(name) in ("buffer", "inverter"):
                        frontier += [other for other, _ in design.pins_of_instance[name].values()]
        note(f"{len(ports)} port bits on {supply}, {len(nets)} nets, {block_pins} block pins, "
             f"{len(cells)} top cells")
        self.count(rule, 0)
        for name in sorted(cells):
            self.count(rule)
            if self.domain_of(name) != self.array_domain:
                self.miss(rule, f"{self.describe(name)} is on a cluster or NoC net in {self.domain_of(name)}")

        # Cells put in the array by name must sit on those nets
        for element, domain in self.element_domain.items():
            if domain == self.array_domain and element in design.instances \
                    and design.instances[element] not in self.modules and element not in cells:
                self.miss(rule, f"{self.describe(element)} is in {domain} but on no cluster or NoC net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="final top netlist written by OpenROAD")
    parser.add_argument("--block", action="append", default=[], help="Verilog with the ports of a hard block")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--array-domain", default="PD_ARR")
    parser.add_argument("--list", type=int, default=12, help="misses listed for each rule")
    args = parser.parse_args()
    started = time.time()

    if not args.liberty:
        raise Failure("no Liberty files given")
    cells = read_liberty(args.liberty)
    note(f"{len(cells)} cells from {len(args.liberty)} Liberty files")

    modules = {}
    for path in args.block:
        modules.update(VerilogReader(path).read())
    blocks = set(modules)
    netlist = VerilogReader(args.netlist).read()
    note(f"{args.netlist}: {len(netlist)} modules in {time.time() - started:.0f} s")
    tops = [module for name, module in netlist.items() if name not in blocks and module.instances]
    if len(tops) != 1:
        raise Failure(f"{len(tops)} modules with instances in {args.netlist}, expected the top alone")
    for name, module in netlist.items():
        if module is not tops[0]:
            modules[name] = module
    design = Design(tops[0], modules, cells)
    note(f"top {design.top.name}: {len(design.instances)} instances, {len(design.pins_of_net)} nets, "
         f"{len(design.ports)} port bits, physical only: {', '.join(sorted(design.unknown)) or 'none'}")
    for name in modules:
        placed = sum(cell == name for cell in design.instances.values())
        note(f"block {name}: {placed} instances")

    intent = PowerIntent(design)
    intent.read(args.upf)
    note(f"{args.upf}: {intent.commands} UPF commands, domains {', '.join(intent.domains)}, "
         f"strategies {', '.join(intent.strategies)}")

    checker = Checker(design, modules, intent, args.array_domain)
    checker.domains()
    checker.isolation()
    checker.port_supplies()
    checker.outputs()
    checker.array_nets()

    rules = ["domain elements", "isolation cells", "port supplies", "array outputs", "cluster and NoC cells"]
    print()
    print(f"{'rule':28} {'checked':>8} {'misses':>7}")
    for rule in rules:
        print(f"{rule:28} {checker.counts.get(rule, 0):8} {len(checker.misses.get(rule, [])):7}")
    print()
    for name, amount in sorted(checker.counts.items()):
        if name not in rules:
            print(f"{name:40} {amount:8}")
    misses = sum(len(items) for items in checker.misses.values())
    for rule in rules:
        items = checker.misses.get(rule, [])
        if items:
            print(f"\n{rule}: {len(items)} misses")
            for item in items[:args.list]:
                print(f"  {item}")
            if len(items) > args.list:
                print(f"  and {len(items) - args.list} more")
    print()
    if misses:
        failed = ", ".join(f"{rule} {len(checker.misses[rule])}" for rule in rules if rule in checker.misses)
        print(f"FAIL upf-check: {misses} misses ({failed})")
        return 1
    print(f"PASS upf-check: {checker.counts.get('clamps wired as stated', 0)} clamps, "
          f"{checker.counts.get('port supplies', 0)} port bits with a declared supply, "
          f"{checker.counts.get('array outputs', 0)} array outputs, "
          f"{checker.counts.get('cluster and NoC cells', 0)} cells on cluster and NoC nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL upf-check: {failure}")
        sys.exit(1)
