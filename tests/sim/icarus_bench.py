#!/usr/bin/env python3
"""Icarus copy of the testbench"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cases", default="tests/cases")
arguments = parser.parse_args()
source, target = arguments.source, arguments.target
text = open(source).read()

# Point the test data reads at the given folder, since the simulation runs
# from the repository whatever source root the bench comes from
cases = os.path.abspath(arguments.cases)
text, reads = re.subn(r'\$readmemh\("tests/cases/', f'$readmemh("{cases}/', text)
if reads == 0:
    sys.exit("icarus bench: no $readmemh of tests/cases/ found")

# Rewrite bit and part selects of function results as casts of a shift,
# which Icarus accepts and which keep the width and the single call
select = re.compile(r"\b(\w+\([^()]*\))\[(\d+)(?::(\d+))?\]")


def cast(match):
    call, high, low = match.group(1), int(match.group(2)), match.group(3)
    low = high if low is None else int(low)
    return f"{high - low + 1}'(({call}) >> {low})"


text, selects = select.subn(cast, text)

# Rewrite variable selects of struct members the same way
member_part = re.compile(r"\b(\w+\.\w+)\[([^\]:]*?)\s*\+:\s*(\d+)\]")
member_bit = re.compile(r"\b(\w+\.\w+)\[([^\]:]*[A-Za-z_][^\]:]*)\]")
text, parts = member_part.subn(lambda m: f"{m.group(3)}'({m.group(1)} >> ({m.group(2)}))", text)
text, bits = member_bit.subn(lambda m: f"1'({m.group(1)} >> ({m.group(2)}))", text)
selects += parts + bits

# Turn the case statement on the test name into an if chain, since Icarus
# compares a string task argument as a vector of width zero
def string_case(match):
    indent, body = match.group(1), match.group(2)
    lines = []
    for item in body.splitlines():
        label = re.match(r'\s*"(\w+)":\s*(.*;)\s*$', item)
        other = re.match(r"\s*default:\s*(.*;)\s*$", item)
        if label:
            keyword = "if" if not lines else "else if"
            lines.append(f'{indent}{keyword} (name == "{label.group(1)}") {label.group(2)}')
        elif other:
            lines.append(f"{indent}else {other.group(1)}")
        elif item.strip():
            sys.exit(f"icarus bench: unexpected line in the test name case: {item}")
    return "\n".join(lines) + "\n"


text, cases = re.subn(r"( *)case \(name\)\n(.*?)\n\s*endcase\n", string_case, text, flags=re.S)
if cases != 1:
    sys.exit(f"icarus bench: {cases} case statements on the test name, expected one")

# Split a conditional between two string functions into an if, which Icarus
# would otherwise evaluate as a vector and crash on
strings = set(re.findall(r"^\s+string (\w+);", text, flags=re.M))
conditional = re.compile(r"^(\s+)(\w+) = ([^?;]+?) \? (\w+\([^;]*?\)) : (\w+\([^;]*?\));$", flags=re.M)


def split_conditional(match):
    indent, name, condition, first, second = match.groups()
    if name not in strings:
        return match.group(0)
    global conditionals
    conditionals += 1
    return (f"{indent}if ({condition})\n{indent}  {name} = {first};\n"
            f"{indent}else\n{indent}  {name} = {second};")


conditionals = 0
text = conditional.sub(split_conditional, text)

# Hoist the declarations of inner blocks to the top of a function that
# returns from inside a block, since Icarus crashes on a return out of a
# block with variables of its own; each declaration becomes an assignment
declaration = re.compile(r"^(\s+)((?:logic|bit|int|longint)\b[^=;]*?)\s*(\w+)(?:\s*=\s*(.*))?;\s*$")


def hoist(match):
    header, body, footer = match.group(1), match.group(2), match.group(3)
    lines = body.split("\n")
    if not any(re.match(r"^ {6,}return\b", line) for line in lines):
        return match.group(0)
    hoisted = []
    kept = []
    for line in lines:
        found = declaration.match(line) if re.match(r"^ {6,}\S", line) else None
        if found:
            indent, kind, name, value = found.groups()
            if any(re.search(rf"\b{name}\b", entry) for entry in hoisted):
                sys.exit(f"icarus bench: {name} declared twice in one function")
            hoisted.append(f"    {kind} {name};")
            if value is not None:
                kept.append(f"{indent}{name} = {value};")
        else:
            kept.append(line)
    global hoisted_count
    hoisted_count += len(hoisted)
    return header + "\n".join(hoisted + kept) + footer


hoisted_count = 0
text = re.sub(r"(  function [^\n]*\n)(.*?)(\n  endfunction)", hoist, text, flags=re.S)

# Pack the plain structs, whose members are all integral
text, structs = re.subn(r"\btypedef struct \{", "typedef struct packed {", text)

open(target, "w").write(f"// Icarus copy of {source}, written by tests/sim/icarus_bench.py\n" + text)
print(f"icarus bench: {selects} selects, {structs} struct, {cases} test name case, {conditionals} string "
      f"conditional and {hoisted_count} declarations rewritten into {target}, {reads} test data files read "
      f"from {arguments.cases}")
