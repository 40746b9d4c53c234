#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Simulation models of the kit's cells from Liberty
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys

# ============================================================================
# Liberty reading
# ============================================================================

# Only the groups and attributes that give a cell its logic are read. Timing
# and power tables are skipped, which keeps the whole kit to about 2 s.
GROUP_NAMES = r"cell|pin|bus|pg_pin|ff|latch|type|statetable"
ATTRIBUTE_NAMES = (r"direction|function|state_function|internal_node|next_state|clocked_on"
                   r"|enable|data_in|clear|preset|clock_gating_integrated_cell"
                   r"|clock_gate_\w+_pin|bus_type|bit_from|bit_to")
LINE = re.compile(
    rb"^[ \t]*(?:(" + GROUP_NAMES.encode() + rb")[ \t]*\(([^)]*)\)"
    rb"|(" + ATTRIBUTE_NAMES.encode() + rb")[ \t]*:[ \t]*([^;\n]*))", re.M)


class LibertyError(Exception):
    pass


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path, cells, bus_types):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        data = handle.read()

    cell = None
    target = None
    for match in LINE.finditer(data):
        group, argument, attribute, value = (
            part.decode() if part is not None else None for part in match.groups())
        if group:
            names = [unquote(word) for word in argument.split(",")]
            if group == "type":
                target = bus_types.setdefault(names[0], {})
            elif group == "cell":
                cell = {"pins": {}, "order": [], "state": None, "gate": None}
                cells[names[0]] = cell
                target = cell
            elif cell is None:
                target = None
            elif group in ("pin", "bus", "pg_pin"):
                if "[" in names[0]:
                    target = None
                    continue
                pin = {"kind": group}
                cell["pins"][names[0]] = pin
                cell["order"].append(names[0])
                target = pin
            elif group in ("ff", "latch"):
                cell["state"] = {"kind": group, "names": names}
                target = cell["state"]
            else:
                target = None
            continue
        if target is None:
            continue
        if attribute == "clock_gating_integrated_cell":
            cell["gate"] = unquote(value)
        else:
            target[attribute] = unquote(value)


# ============================================================================
# Boolean functions
# ============================================================================

# Liberty binds ! and ' first, then ^, then * & and plain adjacency, then + |.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read function '{text}'")
        name, constant, operator = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        else:
            tokens.append(("op", operator))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.index != len(self.tokens):
            raise LibertyError(f"cannot read function '{self.text}'")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or value in ("!", "(")):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", value)
        if value == "(":
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in '{self.text}'")
            return tree
        raise LibertyError(f"cannot read function '{self.text}'")


def parse_function(text):
    return Parser(text).parse()


def verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {symbol} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    return set().union(*(names_in(branch) for branch in tree[1:] if isinstance(branch, tuple)))


# ============================================================================
# Models
# ============================================================================

def pin_width(pin, bus_types):
    if pin["kind"] != "bus":
        return 1
    bus_type = bus_types.get(pin.get("bus_type", ""))
    if not bus_type:
        raise LibertyError(f"bus type {pin.get('bus_type')} is not defined")
    return abs(int(bus_type["bit_from"]) - int(bus_type["bit_to"])) + 1


def edge(expression):
    tree = parse_function(expression)
    if tree[0] == "name":
        return f"posedge {tree[1]}", tree
    if tree[0] == "not" and tree[1][0] == "name":
        return f"negedge {tree[1][1]}", tree
    raise LibertyError(f"clock expression '{expression}' is not a single pin")


def model_cell(name, cell, bus_types):
    """Verilog text of one cell and the facts that the chain trace needs."""
    pins = cell["pins"]
    ports = []
    declarations = []
    facts = {"inputs": [], "outputs": [], "kind": "logic"}
    for pin_name in cell["order"]:
        pin = pins[pin_name]
        if pin["kind"] == "pg_pin":
            ports.append(pin_name)
            declarations.append(f"  input {pin_name};")
            continue
        direction = pin.get("direction")
        if direction not in ("input", "output"):
            continue
        width = pin_width(pin, bus_types)
        size = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(pin_name)
        declarations.append(f"  {direction} {size}{pin_name};")
        facts["inputs" if direction == "input" else "outputs"].append(pin_name)
        if width > 1:
            facts.setdefault("widths", {})[pin_name] = width

    body = []
    state = cell["state"]
    outputs = facts["outputs"]
    functions = {}
    for pin_name in outputs:
        text = pins[pin_name].get("function") or pins[pin_name].get("state_function")
        if text:
            functions[pin_name] = parse_function(text)

    # Sequential state
    state_values = None
    if cell["gate"]:
        gate = cell["gate"]
        role = {}
        for pin_name in cell["order"]:
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                              "clock_gate_out_pin"):
                if pins[pin_name].get(attribute) == "true":
                    role[attribute] = pin_name
        node = next((pins[p]["internal_node"] for p in cell["order"] if "internal_node" in pins[p]), "IQ")
        clock = role.get("clock_gate_clock_pin")
        enable = role.get("clock_gate_enable_pin")
        test = role.get("clock_gate_test_pin")
        output = role.get("clock_gate_out_pin")
        if not gate.startswith("latch_posedge") or not (clock and enable and output):
            return None, None
        # The enable is latched while the clock is low, so it cannot cut a
        # high phase short. A precontrol test pin joins it ahead of the latch.
        latched = f"{enable} | {test}" if test and gate.endswith("precontrol") else enable
        body.append(f"  reg {node};")
        body.append(f"  always_latch if (!{clock}) {node} <= {latched};")
        if gate.endswith("postcontrol") and test:
            functions[output] = parse_function(f"{clock} * ({node} + {test})")
        elif output not in functions:
            functions[output] = parse_function(f"{clock} * {node}")
        facts["kind"] = "gate"
        facts["gate"] = {"clock": clock, "output": output}
    elif state:
        true_name, complement = (state["names"] + [""])[:2]
        body.append(f"  reg {true_name};")
        if complement:
            body.append(f"  wire {complement} = ~{true_name};")
        if state["kind"] == "ff":
            trigger, clock_tree = edge(state["clocked_on"])
            next_tree = parse_function(state["next_state"])
            triggers = [trigger]
            actions = []
            for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if attribute in state:
                    asynchronous, _ = edge(state[attribute])
                    triggers.append(asynchronous)
                    actions.append((verilog(parse_function(state[attribute])), value))
            body.append(f"  always @({' or '.join(triggers)})")
            for position, (condition, value) in enumerate(actions):
                keyword = "if" if position == 0 else "else if"
                body.append(f"    {keyword} ({condition}) {true_name} <= {value};")
            prefix = "    else " if actions else "    "
            body.append(f"{prefix}{true_name} <= {verilog(next_tree)};")
            facts["kind"] = "flop"
            facts["clock"] = sorted(names_in(clock_tree))[0]
            state_values = (true_name, complement, next_tree)
        else:
            enable_tree = parse_function(state["enable"])
            data_tree = parse_function(state["data_in"])
            body.append(f"  always_latch if ({verilog(enable_tree)}) {true_name} <= {verilog(data_tree)};")
            facts["kind"] = "latch"
            data_pins = sorted(names_in(data_tree))
            if len(data_pins) == 1 and len(outputs) == 1 and outputs[0] in functions:
                values = {true_name: 0}
                inverting = []
                for bit in (0, 1):
                    values[true_name] = evaluate(data_tree, {data_pins[0]: bit})
                    if complement:
                        values[complement] = 1 - values[true_name]
                    inverting.append(evaluate(functions[outputs[0]], values) != bit)
                if inverting[0] == inverting[1]:
                    facts["latch"] = {"data": data_pins[0], "output": outputs[0],
                                      "invert": int(inverting[0])}

    # Outputs
    for pin_name in outputs:
        if pin_name in functions:
            body.append(f"  assign {pin_name} = {verilog(functions[pin_name])};")
    if outputs and not functions:
        facts["kind"] = "box"

    # Single-input cells that a chain may pass through
    if facts["kind"] == "logic" and len(facts["inputs"]) == 1 and len(outputs) == 1 and outputs[0] in functions:
        source = facts["inputs"][0]
        results = [evaluate(functions[outputs[0]], {source: bit}) for bit in (0, 1)]
        if results in ([0, 1], [1, 0]):
            facts["buffer"] = {"input": source, "output": outputs[0], "invert": results[0]}

    # Scan flop polarity from SI to the output
    if state_values and {"SI", "SE"} <= set(facts["inputs"]) and len(outputs) == 1:
        true_name, complement, next_tree = state_values
        inverting = set()
        for bit in (0, 1):
            values = {pin_name: 0 for pin_name in facts["inputs"]}
            values.update(SE=1, SI=bit)
            stored = evaluate(next_tree, values)
            values[true_name] = stored
            if complement:
                values[complement] = 1 - stored
            inverting.add(evaluate(functions[outputs[0]], values) != bit)
        if len(inverting) == 1:
            facts["scan"] = {"input": "SI", "enable": "SE", "output": outputs[0],
                             "invert": int(inverting.pop())}

    lines = [f"module {name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""]
    return "\n".join(lines), facts


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    cells = {}
    bus_types = {}
    try:
        for path in options.liberty:
            read_liberty(path, cells, bus_types)
        models = []
        facts = {}
        skipped = []
        for name in sorted(cells):
            text, cell_facts = model_cell(name, cells[name], bus_types)
            if text is None:
                skipped.append(name)
                continue
            models.append(text)
            facts[name] = cell_facts
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1

    if not facts:
        print("cell models: no cells read", file=sys.stderr)
        return 1

    with open(options.verilog, "w") as handle:
        handle.write("\n".join(models))
    with open(options.facts, "w") as handle:
        json.dump({"cells": facts, "unmodelled": skipped}, handle, indent=1, sort_keys=True)
    print(f"cell models: {len(facts)} cells from {len(options.liberty)} Liberty files"
          + (f", {len(skipped)} left out ({', '.join(skipped[:4])})" if skipped else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
