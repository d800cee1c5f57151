#!/usr/bin/env python3
"""Power intent against the hand-off netlist and the layout's supplies"""

import argparse
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
from netlist import read_netlist  # noqa: E402

UPF_COMMANDS = {
    "upf_version": ((), ()),
    "create_power_domain": (("-elements",), ("-include_scope",)),
    "create_supply_port": (("-direction", "-domain"), ()),
    "create_supply_net": (("-domain",), ("-reuse",)),
    "connect_supply_net": (("-ports",), ()),
    "set_domain_supply_net": (("-primary_power_net", "-primary_ground_net"), ()),
    "set_isolation": (("-domain", "-applies_to", "-elements", "-clamp_value", "-isolation_power_net",
                       "-isolation_ground_net", "-isolation_signal", "-isolation_sense", "-location"), ()),
    "add_port_state": (("-state",), ()),
    "create_pst": (("-supplies",), ()),
    "add_pst_state": (("-pst", "-state"), ()),
}

failures = []
TCL = tkinter.Tcl()


def fail(kind, text):
    failures.append((kind, text))


# Liberty cells: each pin's direction and function, buses by their bits
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        types = {}
        bus_type = None
        for line in open(path):
            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "type":
                    bus_type = types.setdefault(name, {})
                elif kind == "cell":
                    cell = cells.setdefault(name, {})
                elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                    pin = cell.setdefault(name, {"kind": kind})
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            match = attribute.match(line)
            if match:
                key, value = match.groups()
                if stack and stack[-1] == "type" and bus_type is not None:
                    bus_type[key] = value.strip()
                elif pin is not None and stack and stack[-1] in ("pin", "bus") and len(stack) == 3:
                    if key in ("direction", "function"):
                        pin[key] = value.strip()
                    elif key == "bus_type":
                        width = abs(int(types[value.strip()]["bit_from"]) - int(types[value.strip()]["bit_to"])) + 1
                        pin["width"] = width
                continue
            for _ in range(line.count("}")):
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
    return cells


# Boolean value of a Liberty function
def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda match: match.group(1) if match.group(1) in ("not", "and", "or") else
                        str(bool(values[match.group(1)])), expression)
    return bool(eval(expression, {"__builtins__": {}}))


# UPF commands, in the order given, by a Tcl interpreter that knows only them
def read_upf(path):
    tcl = TCL
    tcl.eval("rename unknown {}")
    tcl.eval("set ::upf_commands {}")
    for command in UPF_COMMANDS:
        tcl.eval(f"proc {command} {{args}} {{lappend ::upf_commands [linsert $args 0 {command}]; return}}")
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as problem:
        fail("upf", f"{path} does not read as UPF: {problem}")
        return []
    commands = []
    for entry in tcl.splitlist(tcl.eval("set ::upf_commands")):
        words = list(tcl.splitlist(entry))
        name = words[0]
        with_value, flags = UPF_COMMANDS[name]
        options = {}
        positional = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in with_value and index + 1 < len(words):
                value = words[index + 1]
                if word == "-state" and name in ("add_port_state",):
                    options.setdefault(word, []).append(value)
                else:
                    options[word] = value
                index += 2
            elif word in flags:
                options[word] = True
                index += 1
            elif word.startswith("-"):
                fail("upf", f"{name}: option {word} is not read by this check")
                index += 1
            else:
                positional.append(word)
                index += 1
        commands.append((name, positional, options))
    return commands


class Design:
    def __init__(self, netlist, design, cells):
        modules = read_netlist(netlist)
        if list(modules) != [design]:
            fail("netlist", f"{netlist} holds modules {sorted(modules)}, not {design} alone")
        self.module = modules.get(design)
        self.instances = {}
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.nets = set()
        if self.module is None:
            return
        for left, right in self.module.aliases:
            self.join(left, right)
        for port, (direction, width) in self.module.ports.items():
            for name in ([port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]):
                net = self.root(name)
                self.nets.add(net)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", name))
                else:
                    self.loads.setdefault(net, []).append(("port", name))
        for instance in self.module.instances:
            self.instances[instance.name] = instance
            cell = cells.get(instance.cell)
            if cell is None:
                fail("netlist", f"{instance.name}: cell {instance.cell} is in no Liberty file read")
                continue
            for pin, connection in instance.pins.items():
                if pin not in cell:
                    fail("netlist", f"{instance.name}: cell {instance.cell} has no pin {pin}")
                    continue
                for bit, net in self.bits(pin, cell[pin], connection):
                    if not net:
                        continue
                    net = self.root(net)
                    self.nets.add(net)
                    direction = cell[pin].get("direction")
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance.name, bit))
                    else:
                        fail("netlist", f"{instance.name}/{bit}: direction {direction} is not handled")

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[left] = right

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, pin, library_pin, connection):
        if not connection.startswith("{"):
            return [(pin, connection)]
        parts = ["".join(part.split()) for part in connection[1:-1].split(" , ")]
        width = library_pin.get("width", 0)
        if width != len(parts):
            fail("netlist", f"pin {pin}: {len(parts)} bits connected to a bus of {width}")
        return [(f"{pin}[{len(parts) - 1 - index}]", net) for index, net in enumerate(parts)]


# A UPF name, escaped or hierarchical, split into instance and pin
def split_name(name):
    if name.startswith("\\"):
        parts = name[1:].split(None, 1)
        base = parts[0]
        pin = parts[1].strip() if len(parts) > 1 else ""
        if pin and not pin.startswith("/"):
            return None, None
        return base, pin[1:] if pin else ""
    if "/" in name:
        head, pin = name.rsplit("/", 1)
        return head, pin
    return name, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--supplies", required=True, help="instance and power net of each cell, from the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    print(f"upf: reading {len(arguments.liberty)} Liberty files")
    cells = read_liberty(arguments.liberty)
    print(f"upf: reading the netlist {arguments.netlist}")
    design = Design(arguments.netlist, arguments.design, cells)
    supplies = {}
    for line in open(arguments.supplies):
        fields = line.split()
        if len(fields) != 2:
            fail("supplies", f"unparsed line in {arguments.supplies}: {line.strip()}")
            continue
        supplies[fields[0]] = fields[1]
    print(f"upf: reading {arguments.upf}")
    commands = read_upf(arguments.upf)
    if design.module is None or not commands:
        report(arguments)

    # Domains and their elements
    domains = {}
    top_domain = None
    member = {}
    for name, positional, options in commands:
        if name == "create_power_domain":
            domain = positional[0]
            domains[domain] = {"elements": 0}
            for element in TCL.splitlist(options.get("-elements", "")):
                if element == ".":
                    if top_domain is not None:
                        fail("domains", f"{domain} and {top_domain} both take the top scope")
                    top_domain = domain
                    continue
                base, pin = split_name(element)
                if base is None or pin or base not in design.instances:
                    fail("elements", f"{domain} names {element}, which is no instance of the netlist")
                    continue
                if base in member:
                    fail("elements", f"{base} is in both {member[base]} and {domain}")
                member[base] = domain
                domains[domain]["elements"] += 1
        elif name == "set_domain_supply_net":
            if positional[0] not in domains:
                fail("domains", f"supplies set for an unknown domain {positional[0]}")
                continue
            domains[positional[0]]["power"] = options.get("-primary_power_net")
    if top_domain is None:
        fail("domains", "no domain takes the top scope")
    for domain, entry in domains.items():
        print(f"upf: domain {domain}: {'the top scope and ' if domain == top_domain else ''}{entry['elements']} "
              f"instances, primary power {entry.get('power')}")

    # Each cell on its domain's primary supply in the layout
    def domain_of(instance):
        return member.get(instance, top_domain)

    wrong = []
    for instance in design.instances:
        domain = domain_of(instance)
        power = domains.get(domain, {}).get("power")
        supply = supplies.get(instance)
        if supply is None:
            fail("supplies", f"{instance} has no supply in the layout")
        elif supply != power:
            wrong.append(f"{instance} is on {supply} in the layout but in {domain}, whose primary power is {power}")
    for text in wrong:
        fail("supplies", text)
    print(f"upf: {len(design.instances)} netlist cells compared with the layout's supplies, {len(wrong)} differ")

    # Isolation strategies
    strategies = {}
    for name, positional, options in commands:
        if name != "set_isolation":
            continue
        strategy = {"name": positional[0], "domain": options.get("-domain"), "pins": set(), "clamps": 0,
                    "applies_to": options.get("-applies_to", "outputs"), "signal": None,
                    "sense": options.get("-isolation_sense", "high"), "value": options.get("-clamp_value", "0"),
                    "power": options.get("-isolation_power_net"), "explicit": "-elements" in options}
        strategies[positional[0]] = strategy
        if strategy["domain"] not in domains:
            fail("isolation", f"{positional[0]}: no domain {strategy['domain']}")
        signal = options.get("-isolation_signal")
        base, pin = split_name(signal) if signal else (None, None)
        if base is None:
            fail("isolation", f"{positional[0]}: isolation signal {signal} cannot be read")
        elif pin:
            instance = design.instances.get(base)
            if instance is None or pin not in instance.pins:
                fail("isolation", f"{positional[0]}: isolation signal {signal} is no pin of the netlist")
            else:
                strategy["signal"] = design.root(instance.pins[pin])
        elif design.root(base) in design.nets:
            strategy["signal"] = design.root(base)
        else:
            fail("isolation", f"{positional[0]}: isolation signal {signal} is no net of the netlist")
        for element in TCL.splitlist(options.get("-elements", "")):
            base, pin = split_name(element)
            instance = design.instances.get(base) if base else None
            if instance is None or not pin or pin not in instance.pins:
                fail("isolation", f"{positional[0]} names {element}, which is no pin of the netlist")
            elif domain_of(base) != strategy["domain"]:
                fail("isolation", f"{positional[0]} names {element}, which is outside {strategy['domain']}")
            else:
                strategy["pins"].add((base, pin))

    # Follow a net back through buffers to the net that drives them
    def enable_chain(net):
        chain = [net]
        while True:
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                return chain
            instance = design.instances[drivers[0][0]]
            cell = cells[instance.cell]
            inputs = [pin for pin in instance.pins if cell.get(pin, {}).get("direction") == "input"]
            if len(inputs) != 1 or cell[drivers[0][1]].get("function") != inputs[0]:
                return chain
            net = design.root(instance.pins[inputs[0]])
            chain.append(net)

    # Every load outside the domain of a net that a domain's cell drives
    crossings = 0
    for net, drivers in design.drivers.items():
        for driver, driver_pin in drivers:
            if driver == "port":
                continue
            domain = domain_of(driver)
            if domain == top_domain:
                continue
            for load, load_pin in design.loads.get(net, []):
                if load != "port" and domain_of(load) == domain:
                    continue
                crossings += 1
                where = f"{driver}/{driver_pin} -> {load}{'' if load == 'port' else '/' + load_pin}"
                covering = [strategy for strategy in strategies.values()
                            if strategy["domain"] == domain and (driver, driver_pin) in strategy["pins"]]
                if not covering:
                    covering = [strategy for strategy in strategies.values()
                                if strategy["domain"] == domain and not strategy["explicit"]
                                and strategy["applies_to"] in ("outputs", "both")]
                if len(covering) != 1:
                    fail("clamps", f"{where}: {len(covering)} strategies cover this output")
                    continue
                strategy = covering[0]
                if load == "port":
                    fail("clamps", f"{where}: a {domain} output reaches a port with no clamp")
                    continue
                instance = design.instances[load]
                cell = cells[instance.cell]
                inputs = [pin for pin in instance.pins if cell.get(pin, {}).get("direction") == "input"]
                outputs = [pin for pin in instance.pins if cell.get(pin, {}).get("direction") == "output"]
                if len(inputs) != 2 or len(outputs) != 1 or "function" not in cell[outputs[0]]:
                    fail("clamps", f"{where}: {instance.cell} is no two-input isolation cell")
                    continue
                enable = inputs[1] if inputs[0] == load_pin else inputs[0]
                chain = enable_chain(design.root(instance.pins[enable]))
                if strategy["signal"] not in chain:
                    fail("clamps", f"{where}: the clamp's enable {load}/{enable} comes from {chain[-1]}, "
                                   f"not from {strategy['name']}'s isolation signal {strategy['signal']}")
                    continue
                active = 1 if strategy["sense"] == "high" else 0
                function = cell[outputs[0]]["function"]
                passes = all(evaluate(function, {load_pin: data, enable: 1 - active}) == bool(data) for data in (0, 1))
                clamps = all(evaluate(function, {load_pin: data, enable: active}) == (strategy["value"] == "1")
                             for data in (0, 1))
                if not (passes and clamps):
                    fail("clamps", f"{where}: {instance.cell} does not clamp to {strategy['value']} with its enable "
                                   f"{strategy['sense']}")
                    continue
                if supplies.get(load) != strategy["power"]:
                    fail("clamps", f"{where}: the clamp is on {supplies.get(load)}, not {strategy['power']}")
                    continue
                strategy["clamps"] += 1
    for strategy in strategies.values():
        print(f"upf: {strategy['name']}: {strategy['clamps']} clamps with enable {strategy['signal']}, "
              f"{len(strategy['pins'])} pins named")
        if strategy["clamps"] == 0:
            fail("isolation", f"{strategy['name']} covers no clamp of the netlist")
    print(f"upf: {crossings} loads outside their driver's domain")
    report(arguments)


def report(arguments):
    kinds = {}
    for kind, text in failures:
        kinds.setdefault(kind, []).append(text)
    for kind, texts in kinds.items():
        for text in texts[:10]:
            print(f"FAIL {kind}: {text}")
        if len(texts) > 10:
            print(f"FAIL {kind}: {len(texts) - 10} more")
    if failures:
        print(f"upf: {len(failures)} failures in {arguments.upf}")
        sys.exit(1)
    print(f"upf: {arguments.upf} matches {arguments.netlist}")
    sys.exit(0)


if __name__ == "__main__":
    main()
