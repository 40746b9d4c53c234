#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain trace, shift patterns and output compare
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

CHAINS = 16
LENGTH_SPREAD = 0.10
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCKS = ("clk_core", "clk_fabric")


class CheckError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.X | re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "other":
            raise CheckError(f"unparsed text '{value}' at line {text.count(chr(10), 0, match.start()) + 1}")
        if kind == "escaped":
            plain = value[1:]
            kind, value = "name", plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else value
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {text} holds unknown bits")
    value = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = tokenize(self.text)
        self.index = 0
        self.start = 0
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []
        self.module = None
        self.parse()

    # Token stream
    def where(self):
        position = self.tokens[min(self.start, len(self.tokens) - 1)][2]
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self):
        return self.tokens[self.index][:2] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token == (None, None) or (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind or "more text"
            raise CheckError(f"unparsed line at {self.where()}: expected {wanted}, found {token[1]}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    # Statements
    def parse(self):
        if not self.tokens:
            raise CheckError(f"netlist {self.path} is empty")
        modules = 0
        while self.peek()[0] is not None:
            self.take("name", "module")
            modules += 1
            if modules > 1:
                raise CheckError(f"netlist {self.path} holds more than one module; a flat netlist is expected")
            self.module = self.take("name")
            if self.accept("("):
                while not self.accept(")"):
                    self.take("name")
                    self.accept(",")
            self.take("symbol", ";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("name", "endmodule")

    def bit_range(self):
        if not self.accept("["):
            return None
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return msb, lsb

    def statement(self):
        self.start = self.index
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "tri"):
            self.take()
            if self.peek()[1] == "wire":
                self.take()
            bits = self.bit_range()
            while True:
                name = self.take("name")
                if bits:
                    self.vectors[name] = bits
                if keyword == "input":
                    self.inputs.append(name)
                elif keyword == "output":
                    self.outputs.append(name)
                elif keyword == "inout":
                    raise CheckError(f"unparsed line at {self.where()}: inout port {name}")
                if not self.accept(","):
                    break
            self.take("symbol", ";")
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("symbol", "=")
            right = self.expression()
            self.take("symbol", ";")
            if len(left) != len(right):
                raise CheckError(f"unparsed line at {self.where()}: assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
        elif self.peek()[0] == "name":
            self.instance()
        else:
            raise CheckError(f"unparsed line at {self.where()}: {keyword}")

    def instance(self):
        cell = self.take("name")
        if self.peek()[1] == "#":
            raise CheckError(f"unparsed line at {self.where()}: parameters on {cell}")
        name = self.take("name")
        pins = {}
        self.take("symbol", "(")
        while not self.accept(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take("symbol", ")")
            self.accept(",")
        self.take("symbol", ";")
        self.instances.append((name, cell, pins))

    def expression(self):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if not self.accept(","):
                    break
            self.take("symbol", "}")
            return bits
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take("name")
        if self.accept("["):
            high = int(self.take("number"))
            low = high
            if self.accept(":"):
                low = int(self.take("number"))
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return self.expand(name)

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, netlist, facts):
        self.netlist = netlist
        self.cells = facts["cells"]
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)

        self.drivers = {}
        self.sinks = {}
        self.ports_out = {}
        self.physical = set()
        unknown = {}
        for port in netlist.inputs:
            for bit in netlist.expand(port):
                self.drivers[self.find(bit)] = ("port", bit)
        for port in netlist.outputs:
            for bit in netlist.expand(port):
                self.ports_out.setdefault(self.find(bit), []).append(bit)

        for index, (name, cell, pins) in enumerate(netlist.instances):
            facts_of = self.cells.get(cell)
            if facts_of is None:
                if pins:
                    unknown.setdefault(cell, name)
                else:
                    self.physical.add(cell)
                continue
            widths = facts_of.get("widths", {})
            for pin, bits in pins.items():
                if pin in facts_of["outputs"]:
                    for bit in bits:
                        self.drivers[self.find(bit)] = (index, pin)
                elif pin in facts_of["inputs"]:
                    for bit in bits:
                        self.sinks.setdefault(self.find(bit), []).append((index, pin))
                elif pin not in ("VDD", "VSS"):
                    raise CheckError(f"{name} ({cell}) has no pin {pin}")
                if bits and len(bits) != widths.get(pin, 1):
                    raise CheckError(f"{name} ({cell}) pin {pin} takes {widths.get(pin, 1)} bits, given {len(bits)}")
        if unknown:
            listed = ", ".join(f"{cell} ({name})" for cell, name in sorted(unknown.items())[:5])
            raise CheckError(f"no model for {len(unknown)} cell types: {listed}")

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin, [])
        return self.find(bits[0]) if bits else None

    def name(self, index):
        return self.netlist.instances[index][0]

    def facts(self, index):
        return self.cells[self.netlist.instances[index][1]]

    # Forward through buffers, inverters and latches to the next scan
    # inputs and scan outputs
    def successors(self, net):
        stops = []
        queue = [(net, 0, (), 0)]
        seen = set()
        while queue:
            net, invert, latches, buffers = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.ports_out.get(net, []):
                if port.startswith(SCAN_OUT + "["):
                    stops.append(("port", port, invert, latches, buffers))
            for index, pin in self.sinks.get(net, []):
                facts = self.facts(index)
                if "scan" in facts and pin == facts["scan"]["input"]:
                    stops.append(("flop", index, invert, latches, buffers))
                elif "buffer" in facts and pin == facts["buffer"]["input"]:
                    queue.append((self.pin_net(index, facts["buffer"]["output"]),
                                  invert ^ facts["buffer"]["invert"], latches, buffers + 1))
                elif "latch" in facts and pin == facts["latch"]["data"]:
                    queue.append((self.pin_net(index, facts["latch"]["output"]),
                                  invert ^ facts["latch"]["invert"], latches + (index,), buffers))
        return stops

    # Back through buffers, inverters and clock gates to a port
    def source(self, net, memo):
        path = []
        while net is not None and net not in memo:
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                result = "undriven"
                break
            if driver[0] == "port":
                result = driver[1]
                break
            index, pin = driver
            facts = self.facts(index)
            if "buffer" in facts and pin == facts["buffer"]["output"]:
                net = self.pin_net(index, facts["buffer"]["input"])
            elif "gate" in facts and pin == facts["gate"]["output"]:
                net = self.pin_net(index, facts["gate"]["clock"])
            else:
                result = f"{self.name(index)}/{pin}"
                break
            if len(path) > 10000:
                result = "a loop"
                break
        else:
            result = memo.get(net, "undriven")
        for step in path:
            memo[step] = result
        return result


# ============================================================================
# Trace
# ============================================================================

def trace(design):
    faults = []
    chains = []
    owner = {}
    clock_memo = {}
    enable_memo = {}

    for chain in range(CHAINS):
        record = {"chain": chain, "flops": [], "invert": 0, "buffers": 0, "lockups": [], "clocks": []}
        chains.append(record)
        net = design.find(f"{SCAN_IN}[{chain}]")
        invert = 0
        last = SCAN_IN + f"[{chain}]"
        domain = None
        latch_since_flop = False
        while True:
            stops = design.successors(net)
            if len(stops) == 0:
                faults.append(f"chain {chain} breaks after {last}: its output reaches no scan input or scan output")
                break
            if len(stops) > 1:
                targets = ", ".join(design.name(stop[1]) if stop[0] == "flop" else stop[1] for stop in stops[:3])
                faults.append(f"chain {chain} forks after {last} into {targets}")
                break
            kind, target, step_invert, latches, buffers = stops[0]
            invert ^= step_invert
            record["buffers"] += buffers
            if latches:
                record["lockups"].extend(design.name(latch) for latch in latches)
                latch_since_flop = True
            if kind == "port":
                if target != f"{SCAN_OUT}[{chain}]":
                    faults.append(f"chain {chain} ends on {target}")
                break
            name = design.name(target)
            if target in owner:
                faults.append(f"chain {chain} reaches {name} again, which is already on chain {owner[target]}")
                break
            owner[target] = chain
            facts = design.facts(target)

            # A zero-delay simulation cannot show a missing lockup latch, so the
            # domain change is checked here.
            clock = design.source(design.pin_net(target, facts["clock"]), clock_memo)
            if clock not in CLOCKS:
                faults.append(f"{name} is clocked from {clock}, not from a clock port")
            elif domain is not None and clock != domain and not latch_since_flop:
                faults.append(f"chain {chain} passes from {domain} to {clock} at {name} without a lockup latch")
            if not record["clocks"] or record["clocks"][-1][0] != clock:
                record["clocks"].append([clock, 0])
            record["clocks"][-1][1] += 1
            domain = clock
            latch_since_flop = False

            enable = design.source(design.pin_net(target, facts["scan"]["enable"]), enable_memo)
            if enable != SCAN_ENABLE:
                faults.append(f"{name} takes its scan enable from {enable}, not from {SCAN_ENABLE}")

            record["flops"].append(name)
            invert ^= facts["scan"]["invert"]
            net = design.pin_net(target, facts["scan"]["output"])
            last = name
        record["invert"] = invert

    # Every flop on a chain
    loose = []
    for index, (name, cell, _) in enumerate(design.netlist.instances):
        facts = design.cells.get(cell)
        if not facts or facts["kind"] != "flop":
            continue
        if "scan" not in facts:
            faults.append(f"{name} ({cell}) is no scan flop")
        elif index not in owner:
            loose.append(name)
    if loose:
        faults.append(f"{len(loose)} flops are on no chain, among them {', '.join(loose[:3])}")

    # Length balance
    lengths = [len(record["flops"]) for record in chains]
    if all(lengths):
        shortest, longest = min(lengths), max(lengths)
        if longest - shortest > LENGTH_SPREAD * shortest:
            faults.append(f"chain lengths {shortest} to {longest} differ by more than {LENGTH_SPREAD:.0%}")
    return chains, faults


def chain_count(netlist):
    widths = {}
    for port in (SCAN_IN, SCAN_OUT):
        bits = netlist.vectors.get(port)
        present = port in netlist.inputs + netlist.outputs
        widths[port] = abs(bits[0] - bits[1]) + 1 if bits else int(present)
    if widths[SCAN_IN] != CHAINS or widths[SCAN_OUT] != CHAINS:
        raise CheckError(f"{widths[SCAN_IN]} scan inputs and {widths[SCAN_OUT]} scan outputs, {CHAINS} chains expected")


# ============================================================================
# Patterns
# ============================================================================

# PRBS-23 (x^23 + x^18 + 1), seeded apart for each chain so that two
# chains swapped at their ports cannot give the same stream.
def prbs(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def patterns(longest):
    streams = []
    for chain in range(CHAINS):
        walking_one = [1] + [0] * longest
        walking_zero = [0] + [1] * longest
        random = prbs(0x5A5A5 + 7919 * (chain + 1), 2 * longest)
        streams.append(walking_one + walking_zero + random)
    return streams


# ============================================================================
# Commands
# ============================================================================

def command_trace(options):
    try:
        with open(options.facts) as handle:
            facts = json.load(handle)
        netlist = Netlist(options.netlist)
        chain_count(netlist)
        design = Design(netlist, facts)
        chains, faults = trace(design)
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    # Cells without Liberty (taps, fillers) stand in the netlist unconnected
    # and simulate as empty modules.
    with open(options.physical, "w") as handle:
        for cell in sorted(design.physical):
            handle.write(f"module {cell} ();\nendmodule\n\n")

    flops = sum(len(record["flops"]) for record in chains)
    with open(options.report, "w") as report:
        report.write(f"netlist {options.netlist}\n")
        report.write(f"{len(netlist.instances)} instances, {flops} flops on {CHAINS} chains\n\n")
        report.write(f"{'chain':<6} {'flops':>6} {'buffers':>8} {'invert':>6}  {'clocks':<28} lockup\n")
        for record in chains:
            clocks = ", ".join(f"{clock} {count}" for clock, count in record["clocks"])
            report.write(f"{record['chain']:<6} {len(record['flops']):>6} {record['buffers']:>8} "
                         f"{record['invert']:>6}  {clocks:<28} {' '.join(record['lockups'])}\n")
    with open(options.chains, "w") as handle:
        json.dump({"netlist": options.netlist, "chains": chains}, handle, indent=1)

    if faults:
        for fault in faults[:20]:
            print(f"SCAN SHIFT FAIL: {fault}")
        if len(faults) > 20:
            print(f"SCAN SHIFT FAIL: {len(faults) - 20} more faults")
        return 1

    lengths = [len(record["flops"]) for record in chains]
    streams = patterns(max(lengths))
    with open(options.stimulus, "w") as handle:
        for cycle in range(len(streams[0])):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    print(f"scan trace: {CHAINS} chains, {min(lengths)} to {max(lengths)} flops, {flops} in all, "
          f"{len(streams[0])} shift cycles")
    return 0


def read_capture(path, cycles):
    try:
        with open(path) as handle:
            lines = handle.read().split()
    except OSError as error:
        raise CheckError(f"no simulation output {path}: {error.strerror}")
    if not lines or lines[-1] != "done":
        raise CheckError(f"the simulation stopped before its last shift cycle ({path})")
    words = lines[:-1]
    if len(words) != cycles:
        raise CheckError(f"the simulation gave {len(words)} shift cycles, {cycles} expected")
    for number, word in enumerate(words):
        if len(word) != CHAINS or not re.fullmatch(r"[01xXzZ]+", word):
            raise CheckError(f"unparsed simulation output at cycle {number}: {word}")
    return words


def best_match(sent, seen):
    """Delay and inversion that explain most of what a chain gave out."""
    cycles = len(sent)
    sent_bits = sum(bit << cycle for cycle, bit in enumerate(sent))
    seen_bits = sum((bit == "1") << cycle for cycle, bit in enumerate(seen))
    known = sum((bit in "01") << cycle for cycle, bit in enumerate(seen))
    best = None
    for delay in range(1, cycles):
        window = known & ~((1 << (delay - 1)) - 1)
        total = window.bit_count()
        if total < 64:
            break
        differ = ((sent_bits << (delay - 1)) ^ seen_bits) & window
        for invert in (0, 1):
            agree = total - differ.bit_count() if not invert else differ.bit_count()
            if best is None or agree / total > best[0]:
                best = (agree / total, delay, invert)
    return best


def command_compare(options):
    try:
        with open(options.chains) as handle:
            chains = json.load(handle)["chains"]
        lengths = [len(record["flops"]) for record in chains]
        streams = patterns(max(lengths))
        cycles = len(streams[0])
        words = read_capture(options.capture, cycles)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    rows = []
    failed = 0
    for record in chains:
        chain = record["chain"]
        length = len(record["flops"])
        column = CHAINS - 1 - chain
        seen = [word[column] for word in words]
        sent = streams[chain]
        checked = 0
        wrong = 0
        unknown = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = sent[cycle + 1 - length] ^ record["invert"]
            checked += 1
            if seen[cycle] not in "01":
                unknown += 1
            elif int(seen[cycle]) == expected:
                continue
            wrong += 1
            first = cycle if first is None else first
        rows.append((chain, length, record["invert"], checked, wrong, unknown))
        if wrong:
            failed += 1
            message = (f"chain {chain}: {wrong} of {checked} bits differ ({unknown} unknown), "
                       f"first after shift cycle {first + 1}")
            match = best_match(sent, seen)
            if match and match[0] > 0.99:
                message += (f"; the output follows the input by {match[1]} cycles"
                            f"{', inverted' if match[2] else ''}, the trace gives {length}"
                            f"{', inverted' if record['invert'] else ''}")
            print(f"SCAN SHIFT FAIL: {message}")

    with open(options.report, "a") as report:
        report.write(f"\nshift simulation, {cycles} cycles\n\n")
        report.write(f"{'chain':<6} {'flops':>6} {'invert':>6} {'checked':>8} {'wrong':>6} {'unknown':>8}\n")
        for row in rows:
            report.write(f"{row[0]:<6} {row[1]:>6} {row[2]:>6} {row[3]:>8} {row[4]:>6} {row[5]:>8}\n")

    if failed:
        print(f"SCAN SHIFT FAIL: {failed} of {CHAINS} chains shift wrongly")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row[3] for row in rows)} bits compared")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--facts", required=True)
    trace_parser.add_argument("--chains", required=True)
    trace_parser.add_argument("--stimulus", required=True)
    trace_parser.add_argument("--physical", required=True)
    trace_parser.add_argument("--report", required=True)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--chains", required=True)
    compare_parser.add_argument("--capture", required=True)
    compare_parser.add_argument("--report", required=True)

    options = parser.parse_args()
    if options.command == "trace":
        return command_trace(options)
    return command_compare(options)


if __name__ == "__main__":
    sys.exit(main())
