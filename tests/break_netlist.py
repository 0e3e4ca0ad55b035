#!/usr/bin/env python3
"""Netlist faults for the gate-level check tests"""

import argparse
import re
import sys

OPEN_NET = "gate_test_open"


def chain_flops(path, number):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = int(header.group(1))
            elif line.startswith("  ") and current == number:
                flops.append(line.strip().replace("\\", ""))
    if not flops:
        sys.exit(f"no chain {number} in {path}")
    return flops


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        sys.exit(f"no instance {name} in the netlist")
    return start, text.index(");", start) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"instance {name} has no pin {pin}")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"instance {name} has no pin {pin}")
    return text[:start] + block + text[end:]


def add_open_net(text):
    header_end = text.index(";", text.index("module ")) + 1
    return text[:header_end] + f"\n wire {OPEN_NET};" + text[header_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain file, for the chain faults")
    parser.add_argument("--bypass", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                        help="take flop FLOP (from 1) off CHAIN by giving its successor the flop's scan input")
    parser.add_argument("--open-scan", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                        help="leave the scan input of flop FLOP (from 1) of CHAIN open")
    parser.add_argument("--open-output", metavar="PORT", help="leave the input of the cell that drives PORT open")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.bypass:
        chain, flop = arguments.bypass
        flops = chain_flops(arguments.chains, chain)
        removed, successor = flops[flop - 1], flops[flop]
        text = reconnect(text, successor, "SI", pin_net(text, removed, "SI"))
        print(f"chain {chain}: {successor} takes the scan input of {removed}")

    if arguments.open_scan:
        chain, flop = arguments.open_scan
        name = chain_flops(arguments.chains, chain)[flop - 1]
        text = add_open_net(reconnect(text, name, "SI", OPEN_NET))
        print(f"chain {chain}: scan input of {name} left open")

    if arguments.open_output:
        match = re.search(rf"^ \w+ (\S+) +\(\.A\([^()]*\),\s*\.Y\({re.escape(arguments.open_output)}\)\);", text, re.M)
        if match is None:
            sys.exit(f"no buffer drives {arguments.open_output}")
        text = add_open_net(reconnect(text, match.group(1).lstrip("\\"), "A", OPEN_NET))
        print(f"{arguments.open_output}: input of its driver {match.group(1)} left open")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
