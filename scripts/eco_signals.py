#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_signals.py  Find an ECO's signals by function in a netlist
# -----------------------------------------------------------------------------
"""Simulate a flat gate netlist on random patterns and name its nets whose
function equals a wanted expression of ports and register outputs.

Every port and every output of a register, latch, macro or block is a free
variable. Each wanted signal is given as NAME=EXPRESSION in Python syntax
over those variables (nets by their netlist names, written as v("name"),
eq("bus", high, low, value) for a field compare, and q("instance") for a
register's output),
and is found in either polarity. The result is a Tcl file with one line per
signal:

    set eco_signal(NAME) {NET 1}     ;# 1: the net is the signal, 0: its complement
    set eco_copies(NAME) {{NET 1} {NET 0} ...}   ;# every net that carries it

A signal that no net carries, or an unparsed cell, fails the run.
"""

import argparse
import random
import re
import sys

PATTERNS = 2048


def parse_liberty(paths):
    """Output functions of the combinational cells, by cell and pin"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == "output":
                    cells[cell][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a pin dictionary"""
    if re.search(r'\b(IQ|IQN)\b', text):
        return None
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'p["\1"]', text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b0\b', "0", expression)
    expression = re.sub(r'(?<![\w"])1(?![\w"])', "MASK", expression)
    return compile(expression, text, "eval")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def parse_netlist(path):
    """Instances with their master and pin connections, and assigns"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = unescape(net)
        instances.append((master, unescape(name), pins))
    assigns = [(unescape(left), unescape(right))
               for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M)]
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--signal", action="append", required=True, help="NAME=EXPRESSION")
    parser.add_argument("--focus", action="append", default=[],
                        help="VAR=VALUES: draw this variable from a comma-separated list half of the time")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = parse_liberty(args.liberty)
    instances, assigns = parse_netlist(args.netlist)
    if not instances:
        sys.exit(f"eco_signals: no instance in {args.netlist}")

    mask = (1 << PATTERNS) - 1
    rng = random.Random(args.seed)

    # Drivers of every net
    driven = {}
    compiled = {}
    for master, name, pins in instances:
        if master not in functions:
            continue
        for pin, text in functions[master].items():
            if pin in pins:
                code = compile_function(text)
                if code is not None:
                    driven[pins[pin]] = (master, name, pins, code)
    for left, right in assigns:
        driven[left] = ("assign", left, {"A": right}, compile("p['A']", "assign", "eval"))

    # Free variables, drawn at random, some from lists of values
    values = {}
    focus = {}
    for entry in args.focus:
        variable, _, choices = entry.partition("=")
        focus[variable] = [int(choice, 0) for choice in choices.split(",")]

    def bus_patterns(bus, width):
        words = []
        for _ in range(PATTERNS):
            if bus in focus and rng.random() < 0.5:
                words.append(rng.choice(focus[bus]))
            else:
                words.append(rng.getrandbits(width))
        for bit in range(width):
            value = 0
            for index, word in enumerate(words):
                if (word >> bit) & 1:
                    value |= 1 << index
            values[f"{bus}[{bit}]"] = value

    for entry in focus:
        match = re.match(r"(.+)\[(\d+):(\d+)\]$", entry)
        if not match:
            sys.exit(f"eco_signals: focus {entry} is not BUS[HIGH:LOW]")
    for entry in list(focus):
        match = re.match(r"(.+)\[(\d+):(\d+)\]$", entry)
        bus, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        words = focus.pop(entry)
        focus[bus] = [word << low for word in words]
        bus_patterns(bus, high + 1)

    sys.setrecursionlimit(100000)
    evaluating = set()

    def value_of(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        if net not in driven:
            values[net] = rng.getrandbits(PATTERNS)
            return values[net]
        if net in evaluating:
            sys.exit(f"eco_signals: combinational loop at {net}")
        evaluating.add(net)
        master, name, pins, code = driven[net]
        inputs = {pin: value_of(other) for pin, other in pins.items() if other != net}
        inputs["MASK"] = mask
        result = eval(code, {"p": inputs, "MASK": mask}) & mask
        evaluating.discard(net)
        values[net] = result
        return result

    def v(name):
        return value_of(name)

    outputs = {name: pins for master, name, pins in instances}

    def q(instance):
        if instance not in outputs or "Q" not in outputs[instance]:
            sys.exit(f"eco_signals: no register {instance} with a Q pin")
        return value_of(outputs[instance]["Q"])

    def eq(bus, high, low, number):
        result = mask
        for bit in range(low, high + 1):
            one = value_of(f"{bus}[{bit}]")
            result &= one if (number >> (bit - low)) & 1 else one ^ mask
        return result

    wanted = {}
    for entry in args.signal:
        name, _, expression = entry.partition("=")
        wanted[name] = eval(expression, {"v": v, "q": q, "eq": eq, "MASK": mask}) & mask

    # Every driven net against every wanted signature
    found = {name: [] for name in wanted}
    for net in sorted(set(driven) | set(values)):
        value = value_of(net)
        for name, signature in wanted.items():
            if value == signature:
                found[name].append((net, 1))
            elif value == signature ^ mask:
                found[name].append((net, 0))

    missing = [name for name, nets in found.items() if not nets]
    for name, signature in wanted.items():
        if signature in (0, mask):
            sys.exit(f"eco_signals: {name} is constant on the patterns; focus its inputs")
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_signals.py; do not edit\n")
        for name, nets in found.items():
            nets.sort(key=lambda entry: (-entry[1], entry[0]))
            for net, polarity in nets[:1]:
                out.write(f"set eco_signal({name}) {{{{{net}}} {polarity}}}\n")
            copies = " ".join(f"{{{{{net}}} {polarity}}}" for net, polarity in nets)
            out.write(f"set eco_copies({name}) {{{copies}}}\n")
            print(f"eco_signals: {name}: {len(nets)} nets, "
                  + ", ".join(f"{net}{'' if polarity else ' (complement)'}" for net, polarity in nets[:6]))
    if missing:
        sys.exit(f"eco_signals: no net carries {', '.join(missing)}")


if __name__ == "__main__":
    main()
