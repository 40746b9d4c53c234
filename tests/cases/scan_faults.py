#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_faults.py
# Broken copies of the netlist for the scan shift check
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Each fault names the message that the check must give for it.
FAULTS = {
    "swap": "flops are on no chain",
    "tie":  "breaks after",
    "gate": "shift wrongly",
}


def statement(text, name):
    """Span of the instance statement called name."""
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"scan faults: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_connection(text, span, pin):
    match = re.compile(r"\." + pin + r"\(\s*((?:\\\S+\s)?[^()]*?)\s*\)").search(text, *span)
    if not match:
        raise SystemExit(f"scan faults: no pin {pin} in {text[span[0]:span[1]].split()[0]}")
    return match


def replace_pin(text, name, pin, connection):
    match = pin_connection(text, statement(text, name), pin)
    return text[:match.start(1)] + connection + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    with open(options.chains) as handle:
        chains = json.load(handle)["chains"]
    chain = chains[3]["flops"]

    # Two scan inputs of one chain swapped, which closes the flops between
    # them into a loop
    if options.fault == "swap":
        first, second = chain[100], chain[300]
        first_si = pin_connection(text, statement(text, first), "SI").group(1)
        second_si = pin_connection(text, statement(text, second), "SI").group(1)
        text = replace_pin(text, first, "SI", second_si)
        text = replace_pin(text, second, "SI", first_si)
        print(f"scan faults: swapped the scan inputs of {first} and {second}")

    # One scan input tied low
    elif options.fault == "tie":
        victim = chain[200]
        text = replace_pin(text, victim, "SI", "1'b0")
        print(f"scan faults: tied the scan input of {victim} low")

    # The test pin of one clock gate tied low, so its flops stop shifting
    # whenever the functional enable is low
    else:
        match = re.search(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\(", text, re.M)
        if not match:
            raise SystemExit("scan faults: no clock gate in the netlist")
        gate = match.group(1)
        text = replace_pin(text, gate, "SE", "1'b0")
        print(f"scan faults: tied the test pin of {gate} low")

    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"scan faults: expect \"{FAULTS[options.fault]}\"")
    return 0


if __name__ == "__main__":
    sys.exit(main())
