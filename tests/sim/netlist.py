#!/usr/bin/env python3
"""Netlist queries for the gate-level simulations"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
TRACE_DOMAIN = "u_trace_domain"
CLAMP = re.compile(r"^u_isolation_clamp(?:_scan)?\.bit_clamp\[(\d+)\]\.u_cell$")
TEST_GATE = re.compile(r"^u_scan_output_gate\.bit_clamp\[(\d+)\]\.u_cell$")


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []
        self.ports = {}
        self.aliases = []


def plain(token):
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    statement = []
    line = 1
    position = 0
    start = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        line += text.count("\n", position, match.start())
        position = match.start()
        if not statement:
            start = line
        statement.append(token)
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
        elif token == ";":
            if statement[0] == "module":
                module = Module(plain(statement[1]))
            elif module is not None:
                parse_statement(module, statement[:-1], start)
            statement = []
    return modules


def parse_statement(module, tokens, line):
    head = tokens[0]
    if head in ("input", "output", "inout"):
        width = 1
        names = [plain(token) for token in tokens[1:] if token not in (",", "wire", "reg")]
        if "[" in tokens:
            close = tokens.index("]")
            high, low = int(tokens[tokens.index("[") + 1]), int(tokens[close - 1])
            width = abs(high - low) + 1
            names = [plain(token) for token in tokens[close + 1:] if token != ","]
        for name in names:
            module.ports[name] = (head, width)
        return
    if head == "assign":
        equal = tokens.index("=")
        module.aliases.append((join_net(tokens[1:equal]), join_net(tokens[equal + 1:])))
        return
    if head in KEYWORDS:
        return
    cell = plain(head)
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            if depth == 0:
                break
        position += 1
    name = plain(tokens[position])
    pins = {}
    body = tokens[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index] == ".":
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = join_net(body[index + 3:end])
            index = end + 1
        else:
            index += 1
    module.instances.append(Instance(cell, name, pins, line))


def join_net(tokens):
    if not tokens:
        return ""
    if len(tokens) == 1:
        return plain(tokens[0])
    if tokens[0] == "{":
        return "{" + " ".join(plain(token) for token in tokens[1:-1]) + "}"
    return "".join(plain(token) for token in tokens)


def top_module(modules, design):
    if design not in modules:
        sys.exit(f"netlist: no module {design}")
    return modules[design]


def walk(modules, module, path, trace):
    """Yield every leaf instance with its hierarchical path and domain"""
    for instance in module.instances:
        inside = trace or instance.name == TRACE_DOMAIN or instance.name.startswith(TRACE_DOMAIN + "/")
        if instance.cell in modules:
            yield from walk(modules, modules[instance.cell], path + [instance.name], inside)
        else:
            yield instance, path + [instance.name], inside


def reference(prefix, path):
    return prefix + "." + ".".join(escaped(part) for part in path)


# Clamp inputs: the one that the trace domain drives, through buffers, and the enable
# The resizer may swap a clamp's two inputs, so they are found by their drivers.
def clamp_inputs(top, clamps):
    drivers = {}
    for instance in top.instances:
        for pin, net in instance.pins.items():
            if net and is_output(instance.cell, pin):
                drivers[net] = instance

    def from_trace(net):
        while net in drivers:
            instance = drivers[net]
            if instance.name.startswith(TRACE_DOMAIN + "/"):
                return True
            if not instance.cell.startswith(("BUF", "HB")) or "A" not in instance.pins:
                return False
            net = instance.pins["A"]
        return False

    inputs = {}
    for name, instance, _ in clamps:
        data = [pin for pin in ("A", "B") if from_trace(instance.pins[pin])]
        if len(data) != 1:
            sys.exit(f"netlist: clamp {name} has {len(data)} inputs driven from {TRACE_DOMAIN}, not one")
        inputs[name] = (data[0], "B" if data[0] == "A" else "A")
    return inputs


# Power-off forces of the trace domain
def write_power(arguments):
    modules = read_netlist(arguments.netlist)
    top = top_module(modules, arguments.design)
    clamps = []
    flops = []
    memories = []
    for instance, path, inside in walk(modules, top, [], False):
        if len(path) == 1 and CLAMP.match(instance.name):
            clamps.append((instance.name, instance, path))
        elif inside and SEQUENTIAL.match(instance.cell):
            flops.append((instance, path))
        elif inside and instance.cell.startswith("fakeram_"):
            memories.append((instance, path))
    clamps.sort(key=lambda entry: entry[0])
    if not clamps or not flops or not memories:
        sys.exit(f"netlist: {len(clamps)} clamps, {len(flops)} trace flops and {len(memories)} trace memories found")
    missing = [entry[2][0] for entry in clamps if "A" not in entry[1].pins or "B" not in entry[1].pins]
    if missing:
        sys.exit(f"netlist: clamps without both inputs: {missing[:4]}")
    inputs = clamp_inputs(top, clamps)
    swapped = sum(data == "B" for data, _ in inputs.values())

    prefix = arguments.prefix
    out = open(arguments.output, "w")
    out.write(f"// Trace domain power-off forces for {arguments.netlist}, written by tests/sim/netlist.py\n\n")
    out.write(f"localparam integer TRACE_CLAMPS = {len(clamps)};\n")
    out.write(f"localparam integer TRACE_FLOPS = {len(flops)};\n")
    out.write(f"localparam integer TRACE_MEMORIES = {len(memories)};\n\n")

    out.write("task force_trace_outputs;\n  begin\n")
    for name, instance, path in clamps:
        out.write(f"    force {reference(prefix, path)}.{inputs[name][0]} = 1'bx;\n")
    out.write("  end\nendtask\n\n")
    out.write("task release_trace_outputs;\n  begin\n")
    for name, instance, path in clamps:
        out.write(f"    release {reference(prefix, path)}.{inputs[name][0]};\n")
    out.write("  end\nendtask\n\n")

    # A change on a cell's timing-check notifier sets its state unknown
    out.write("task corrupt_trace_state;\n  integer row;\n  begin\n")
    for instance, path in flops:
        cell = reference(prefix, path)
        out.write(f"    {cell}.notifier = {cell}.notifier !== 1'b1;\n")
    for instance, path in memories:
        memory = reference(prefix, path)
        out.write(f"    for (row = 0; row < {memory}.WORD_DEPTH; row = row + 1)\n")
        out.write(f"      {memory}.mem[row] = 'x;\n")
        out.write(f"    {memory}.rd_out = 'x;\n")
    out.write("  end\nendtask\n\n")

    output_pins = {"DFF": "QN", "SDF": "QN", "DHL": "Q", "DLL": "Q"}
    out.write("function integer unknown_trace_outputs;\n  input dummy;\n  begin\n    unknown_trace_outputs = 0;\n")
    for name, instance, path in clamps:
        data = inputs[name][0]
        out.write(f"    unknown_trace_outputs = unknown_trace_outputs + ({reference(prefix, path)}.{data} === 1'bx);\n")
    out.write("  end\nendfunction\n\n")
    out.write("function integer unknown_trace_flops;\n  input dummy;\n  begin\n    unknown_trace_flops = 0;\n")
    for instance, path in flops:
        pin = output_pins[instance.cell[:3]]
        out.write(f"    unknown_trace_flops = unknown_trace_flops + ({reference(prefix, path)}.{pin} === 1'bx);\n")
    out.write("  end\nendfunction\n\n")
    out.write("task force_trace_flops;\n  begin\n")
    for instance, path in flops:
        out.write(f"    force {reference(prefix, path)}.{output_pins[instance.cell[:3]]} = 1'bx;\n")
    out.write("  end\nendtask\n\n")
    out.write("task release_trace_flops;\n  begin\n")
    for instance, path in flops:
        out.write(f"    release {reference(prefix, path)}.{output_pins[instance.cell[:3]]};\n")
    out.write("  end\nendtask\n")
    out.close()
    print(f"netlist: {len(clamps)} isolation clamps ({swapped} with data on pin B), {len(flops)} trace flops and "
          f"{len(memories)} trace memories found in {arguments.netlist}")


# Scan chains
def connectivity(module):
    loads = {}
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.aliases:
        if root(left) != root(right):
            alias[root(left)] = root(right)
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if not net or net.startswith("{"):
                continue
            if not is_output(instance.cell, pin):
                loads.setdefault(root(net), []).append((instance, pin))
    return root, loads


def is_output(cell, pin):
    return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rd_out")


def next_element(root, loads, net, out_net):
    """Find the one scan element behind a net, through buffers, inverters and clamps"""
    found = []
    queue = [(net, 0, 0)]
    seen = set()
    while queue:
        net, inversions, clamps = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net == out_net:
            found.append(("port", None, inversions, clamps))
        for instance, pin in loads.get(net, []):
            cell = instance.cell
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", instance, inversions, clamps))
            elif pin == "D" and cell.startswith("DLL"):
                found.append(("latch", instance, inversions, clamps))
            elif pin == "A" and (re.match(r"^(BUF|HB|INV)", cell) or CLAMP.match(instance.name)
                                 or TEST_GATE.match(instance.name)):
                out = instance.pins.get("Y", "")
                if out:
                    queue.append((root(out), inversions + cell.startswith("INV"),
                                  clamps + bool(CLAMP.match(instance.name))))
    return found


def trace_chain(root, loads, in_port, out_port):
    net = root(in_port)
    out_net = root(out_port)
    flops = []
    latches = 0
    inversions = 0
    clamps = 0
    while True:
        found = next_element(root, loads, net, out_net)
        if len(found) != 1:
            raise ValueError(f"{in_port}: net {net} leads to {len(found)} scan elements after {len(flops)} flops")
        kind, instance, path_inversions, path_clamps = found[0]
        inversions += path_inversions
        clamps += path_clamps
        if kind == "port":
            break
        if kind == "flop":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins.get("QN", "")
        else:
            latches += 1
            net = instance.pins.get("Q", "")
        if not net:
            raise ValueError(f"{in_port}: chain ends open at {instance.name}")
        net = root(net)
    return flops, latches, inversions, clamps


def find_chains(modules, design):
    top = top_module(modules, design)
    root, loads = connectivity(top)
    chains = []
    for kind, count_port in (("aon", "scan_aon_in"), ("trace", "scan_trace_in")):
        width = top.ports.get(count_port, ("input", 0))[1]
        if width == 0:
            raise ValueError(f"no port {count_port}")
        for index in range(width):
            in_port = f"scan_{kind}_in[{index}]"
            out_port = f"scan_{kind}_out[{index}]"
            flops, latches, inversions, clamps = trace_chain(root, loads, in_port, out_port)
            chains.append((kind, index, flops, latches, inversions, clamps))
    return chains


def write_chains(arguments):
    modules = read_netlist(arguments.netlist)
    try:
        chains = find_chains(modules, arguments.design)
    except ValueError as problem:
        print(f"netlist: scan chain trace failed: {problem}")
        sys.exit(1)
    for kind, index, flops, latches, inversions, clamps in chains:
        print(f"netlist: scan_{kind}_in[{index}] -> scan_{kind}_out[{index}]: {len(flops)} flops, {latches} lockup "
              f"latches, {inversions} inversions, {clamps} clamps")

    # Compare with the stitching stage's own chain report
    problems = flop_census(modules, arguments.design, chains)
    problems += compare_report(chains, arguments.report)
    for problem in problems:
        print(f"netlist: {problem}")
    if problems:
        sys.exit(1)

    out = open(arguments.output, "w")
    out.write(f"// Scan chains of {arguments.netlist}, written by tests/sim/netlist.py\n\n")
    out.write(f"localparam integer CHAINS = {len(chains)};\n")
    out.write(f"localparam integer MAX_LENGTH = {max(len(chain[2]) for chain in chains)};\n\n")
    for field, position in (("chain_length", 2), ("chain_inverts", 4), ("chain_latches", 3), ("chain_clamps", 5)):
        out.write(f"function integer {field};\n  input integer chain;\n  begin\n    case (chain)\n")
        for number, chain in enumerate(chains):
            value = len(chain[2]) if position == 2 else chain[position]
            if field == "chain_inverts":
                value %= 2
            out.write(f"      {number}: {field} = {value};\n")
        out.write(f"      default: {field} = -1;\n    endcase\n  end\nendfunction\n\n")
    out.write("function integer chain_is_trace;\n  input integer chain;\n  begin\n")
    out.write(f"    chain_is_trace = chain >= {sum(1 for chain in chains if chain[0] == 'aon')};\n")
    out.write("  end\nendfunction\n")
    out.close()


# Every scan flop on exactly one chain; other flops, such as those with an
# asynchronous clear, which the kit has in no scan version, are listed
def flop_census(modules, design, chains):
    chained = {}
    for chain in chains:
        for name in chain[2]:
            chained[name] = chained.get(name, 0) + 1
    problems = [f"{name} is on {count} chains" for name, count in sorted(chained.items()) if count > 1]
    scan = 0
    unchained = {}
    for instance, path, _ in walk(modules, top_module(modules, design), [], False):
        if not instance.cell.startswith(("SDF", "DFF")):
            continue
        name = ".".join(path)
        if instance.cell.startswith("SDF"):
            scan += 1
            if name not in chained:
                problems.append(f"scan flop {name} ({instance.cell}) is on no chain")
        else:
            unchained.setdefault(instance.cell, []).append(name)
    print(f"netlist: {scan} scan flops, {len(chained)} of them on the chains")
    for cell, names in sorted(unchained.items()):
        shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        print(f"netlist: {len(names)} {cell} off the chains, not a scan cell: {shown}")
    if not unchained:
        print("netlist: no flop off the chains")
    return problems


def compare_report(chains, report):
    try:
        lines = open(report).read().splitlines()
    except OSError:
        return [f"no chain report {report}"]
    rows = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 6 and fields[0].startswith("scan_") and fields[3].isdigit():
            rows[fields[0]] = (int(fields[3]), int(fields[4]), int(fields[5]))
    problems = []
    for kind, index, flops, latches, inversions, clamps in chains:
        port = f"scan_{kind}_in[{index}]"
        if port not in rows:
            problems.append(f"{port} missing from {report}")
        elif rows[port] != (len(flops), latches, clamps):
            problems.append(f"{port}: traced {len(flops)} flops, {latches} latches, {clamps} clamps; "
                            f"{report} gives {rows[port][0]}, {rows[port][1]}, {rows[port][2]}")
    if not problems:
        print(f"netlist: chain lengths, lockup latches and clamps agree with {report}")
    return problems


# Planted faults
def write_fault(arguments):
    lines = open(arguments.netlist).read().split("\n")
    modules = read_netlist(arguments.netlist)
    top = top_module(modules, arguments.design)
    if arguments.open_clamp is not None:
        name = f"{arguments.clamp_instance}.bit_clamp[{arguments.open_clamp}].u_cell"
        target = [instance for instance in top.instances if instance.name == name]
        if len(target) != 1:
            sys.exit("netlist: fault target not found")
        pin = clamp_inputs(top, [(name, target[0], [name])])[name][1]
        value = "1'b1"
        story = f"clamp {name} enable tied open"
    else:
        kind, index = re.match(r"(aon|trace)(\d+)$", arguments.cut_chain).groups()
        root, loads = connectivity(top)
        flops = trace_chain(root, loads, f"scan_{kind}_in[{index}]", f"scan_{kind}_out[{index}]")[0]
        middle = flops[len(flops) // 2]
        target = [instance for instance in top.instances if instance.name == middle]
        pin = "SI"
        value = "1'b0"
        story = f"scan_{kind}_in[{index}] cut at flop {len(flops) // 2} of {len(flops)} ({middle}), its SI tied low"
    if len(target) != 1:
        sys.exit("netlist: fault target not found")
    instance = target[0]

    # Rewrite the one pin connection in the instance's own lines
    pattern = re.compile(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)")
    for number in range(instance.line - 1, min(len(lines), instance.line + 400)):
        if pattern.search(lines[number]):
            lines[number] = pattern.sub(f".{pin}({value})", lines[number], count=1)
            break
    else:
        sys.exit(f"netlist: pin {pin} of {instance.name} not found near line {instance.line}")
    open(arguments.output, "w").write("\n".join(lines))
    print(f"netlist: planted fault, {story}, written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["power", "chains", "fault"])
    parser.add_argument("netlist")
    parser.add_argument("--design", default="next_fetch_predictor")
    parser.add_argument("--prefix", default="next_fetch_predictor_tb.dut")
    parser.add_argument("--output")
    parser.add_argument("--report", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--open-clamp", type=int)
    parser.add_argument("--clamp-instance", default="u_isolation_clamp")
    parser.add_argument("--cut-chain")
    arguments = parser.parse_args()
    {"power": write_power, "chains": write_chains, "fault": write_fault}[arguments.action](arguments)


if __name__ == "__main__":
    main()
