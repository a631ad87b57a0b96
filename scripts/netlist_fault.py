#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    pattern = re.compile(rf"^\s*\S+\s+(?:\\{re.escape(name)}\s|{re.escape(name)}\s*\()", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist_fault: {len(matches)} instances named {name}")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", statement)
    if match is None:
        sys.exit(f"netlist_fault: no pin {pin} in {statement[:80]!r}")
    return match


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    match = pin_net(statement, pin)
    old = match.group(1)
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:], old


def declare(text, net):
    first = re.search(r"^\s*wire\b", text, re.MULTILINE)
    if first is None:
        sys.exit("netlist_fault: no wire declarations")
    return text[:first.start()] + f"\n wire {net};" + text[first.start():]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one connection changed.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--open", nargs=2, metavar=("INSTANCE", "PIN"), help="leave a pin on an undriven net")
    group.add_argument("--tie-low", nargs=2, metavar=("INSTANCE", "PIN"), help="tie a pin to 0")
    group.add_argument("--swap", nargs=3, metavar=("FIRST", "SECOND", "PIN"), help="swap the nets of a pin")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.open:
        name, pin = args.open
        text, old = set_pin(text, name, pin, "fault_open")
        text = declare(text, "fault_open")
        print(f"netlist_fault: {name}.{pin} taken off {old.strip()} and left open")
    elif args.tie_low:
        name, pin = args.tie_low
        text, old = set_pin(text, name, pin, "1'b0")
        print(f"netlist_fault: {name}.{pin} taken off {old.strip()} and tied low")
    else:
        first, second, pin = args.swap
        text, first_net = set_pin(text, first, pin, "fault_swap")
        text, second_net = set_pin(text, second, pin, first_net)
        text, _ = set_pin(text, first, pin, second_net)
        print(f"netlist_fault: {first}.{pin} now on {second_net.strip()}, {second}.{pin} on {first_net.strip()}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
