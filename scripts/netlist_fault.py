#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.DOTALL)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def plain_name(name):
    return name.replace("\\", "").strip()


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = plain_name(match.group(3))
        pins = dict(CONNECTION.findall(match.group(4)))
        instances[name] = (match, pins)
    return instances


def driver_of(instances, net):
    for name, (match, pins) in instances.items():
        for pin, connected in pins.items():
            if pin in OUTPUT_PINS and connected == net:
                return name, match.group(2), pins
    return None


def reconnect(text, instances, name, pin, net):
    match, pins = instances[name]
    if pin not in pins:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    body, count = re.subn(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(pins[pin])), f".{pin}({net})", match.group(0))
    if count != 1:
        sys.exit(f"netlist_fault: pin {pin} of {name} found {count} times")
    print(f"netlist_fault: {name}.{pin} moved from {pins[pin]} to {net}")
    return text[:match.start()] + body + text[match.end():]


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a flat netlist with one deliberate fault, to show that a check fails.")
    parser.add_argument("kind", choices=["tie", "bypass"],
                        help="tie: drive one pin with a constant; "
                             "bypass: take the scan flop ahead of INSTANCE out of its chain")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--instance", required=True, help="instance name, with or without escapes")
    parser.add_argument("--pin", default="SI")
    parser.add_argument("--value", default="1'b0")
    arguments = parser.parse_args()

    with open(arguments.netlist_in) as handle:
        text = handle.read()
    instances = read_instances(text)
    target = plain_name(arguments.instance)
    if target not in instances:
        sys.exit(f"netlist_fault: no instance {target}")

    if arguments.kind == "tie":
        text = reconnect(text, instances, target, arguments.pin, arguments.value)
    else:
        # Buffers and inverters that repair put into the chain are walked through to the scan flop ahead.
        net = instances[target][1]["SI"]
        while True:
            driver = driver_of(instances, net)
            if driver is None:
                sys.exit(f"netlist_fault: nothing drives {net}")
            driver_name, master, pins = driver
            if "SI" in pins:
                break
            if not master.startswith(("BUF", "INV")) or "A" not in pins:
                sys.exit(f"netlist_fault: {net} is driven by {master} {driver_name}, not by a scan flop")
            net = pins["A"]
        print(f"netlist_fault: {driver_name} leaves the chain")
        text = reconnect(text, instances, target, "SI", pins["SI"])

    with open(arguments.netlist_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
