#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proofs.py
# Miters and sby jobs of the equivalent mutants
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path


class HarnessError(Exception):
    pass


# ============================================================================
# Mutants
# ============================================================================

@dataclass
class Edit:
    name: str
    level: str
    draw: str
    number: str
    module: str
    instance: str
    original: str
    changed: str
    meaning: str


# The text edits are applied to a copy of the module, which the miter then
# places beside the unchanged module. Mutant numbers are those of the
# sign-off's mutants.csv for each level.
MUTANTS = [
    Edit("empty_flag", "fred", "default", "20 (fred_eco 21)", "fred_release", "g_dest[3].u_release",
         "any_valid = any_valid | (|entry_valid[q]);",
         "any_valid = any_valid | (|entry_valid[(q == 2) ? 0 : q]);",
         "empty flag reads queue 0 twice and queue 2 never"),
    Edit("oldest_reset", "fred_eco", "seed 2", "90", "fred_release", "g_dest[1].u_release",
         "oldest_match[q] <= '0;",
         "oldest_match[q] <= oldest_match_next[q];",
         "oldest_match keeps its next state at a reset edge"),
    Edit("slot_pointer", "fred", "seed 2", "17 (fred_eco 18)", "fred_board", "g_dest[0].u_board",
         "slot_ptr[slot]   <= '0;",
         "slot_ptr[(slot == 44) ? 40 : slot] <= '0;",
         "reset write of the pointer of slot 44 lands on slot 40"),
]

# Real faults, each built into the harness of the mutant it names
FAULTS = [
    Edit("entry_reset", "fred_eco", "", "", "fred_release", "g_dest[1].u_release",
         "entry_valid[q]  <= '0;",
         "entry_valid[q]  <= entry_valid_next[q];",
         "entry_valid keeps its next state at a reset edge"),
    Edit("empty_last", "fred", "", "", "fred_release", "g_dest[3].u_release",
         "empty       = !any_valid;",
         "empty       = !any_valid && !release_last[0];",
         "empty flag falls for good once queue 0 has released"),
]

FAULT_HARNESS = {"entry_reset": "oldest_reset", "empty_last": "empty_flag"}

LEVEL_RTL = {"fred": "rtl", "fred_eco": "build/eco/src/rtl"}
LEVEL_MODEL = {"fred": "model", "fred_eco": "build/eco/src/model"}


# ============================================================================
# Source text
# ============================================================================

def apply_edit(text, edit):
    count = text.count(edit.original)
    if count != 1:
        raise HarnessError(f"{edit.name}: '{edit.original}' found {count} times in {edit.module}, expected exactly 1")
    return text.replace(edit.original, edit.changed)


def rename_module(text, old, new):
    pattern = re.compile(rf"^module\s+{old}\b", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        raise HarnessError(f"module {old} not found exactly once")
    return pattern.sub(f"module {new}", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise HarnessError(f"unbalanced parentheses after offset {start}")


def named_connections(text):
    ports = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return ports
        end = closing_paren(text, match.end() - 1)
        ports[match.group(1)] = " ".join(text[match.end():end].split())
        position = end + 1


# Each clock gate becomes an enable of the flops on its gated clock. A gate
# passes an edge when enable or test_enable is high at that edge, and the
# flops behind it then load, so the gated clock is renamed to an enable net
# and every always_ff on it moves to the gate's own clock.
GATE = re.compile(r"fred_clock_gate\s+(\w+)\s*\(")


def gates_to_enables(text, module):
    gated = []
    while True:
        match = GATE.search(text)
        if not match:
            break
        end = closing_paren(text, match.end() - 1)
        tail = re.compile(r"\s*;").match(text, end + 1)
        if not tail:
            raise HarnessError(f"{module}: no ';' after clock gate {match.group(1)}")
        ports = named_connections(text[match.end():end])
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            raise HarnessError(f"{module}: clock gate {match.group(1)} has ports {sorted(ports)}")
        gated_clk = ports["gated_clk"]
        if not re.fullmatch(r"\w+", gated_clk):
            raise HarnessError(f"{module}: gated clock '{gated_clk}' is not a plain net")
        enable = f"{gated_clk}_enable"
        assignment = f"assign {enable} = ({ports['enable']}) || ({ports['test_enable']});"
        text = text[:match.start()] + assignment + text[tail.end():]

        header = re.compile(rf"always_ff\s*@\s*\(\s*posedge\s+{gated_clk}\s*\)")
        text, headers = header.subn(f"always_ff @(posedge {ports['clk']}) if ({enable})", text)
        if headers == 0:
            raise HarnessError(f"{module}: no always_ff on gated clock {gated_clk}")
        text, declarations = re.subn(rf"\blogic(\s+){gated_clk}\s*;", rf"logic\g<1>{enable};", text)
        if declarations != 1 or re.search(rf"\b{gated_clk}\b", text):
            raise HarnessError(f"{module}: gated clock {gated_clk} is used beyond its flops")
        gated.append(match.group(1))
    return text, gated


# ============================================================================
# Ports
# ============================================================================

@dataclass
class Port:
    direction: str
    name: str
    packed: str
    unpacked: str

    def declaration(self, name):
        packed = f" {self.packed}" if self.packed else ""
        unpacked = f" {self.unpacked}" if self.unpacked else ""
        return f"logic{packed} {name}{unpacked};"

    def elements(self, name):
        if not self.unpacked:
            return [name]
        size = int(self.unpacked.strip("[] "))
        return [f"{name}[{index}]" for index in range(size)]


PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*(\[\s*\d+\s*\])?\s*,?\s*(//.*)?$")


def module_ports(text, module):
    match = re.compile(rf"^module\s+{module}\b.*?\(\s*$(.*?)^\);", re.MULTILINE | re.DOTALL).search(text)
    if not match:
        raise HarnessError(f"port list of {module} not found")
    ports = []
    for line in match.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        port = PORT.match(line)
        if not port:
            raise HarnessError(f"{module}: port line not understood: {line.strip()}")
        ports.append(Port(port.group(1), port.group(3), port.group(2) or "", port.group(4) or ""))
    return ports


def instance(module, name, ports, bindings):
    lines = [f"  {module} {name} ("]
    for index, port in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"    .{port.name:<17}({bindings.get(port.name, port.name)}){comma}")
    lines.append("  );")
    return "\n".join(lines)


def comparisons(ports, left, right, skip=()):
    lines = []
    for port in ports:
        if port.direction != "output" or port.name in skip:
            continue
        for a, b in zip(port.elements(left + port.name), port.elements(right + port.name)):
            label = re.sub(r"\W+", "_", b.replace("mutant_", "", 1)).strip("_")
            lines.append(f"    {label}: assert ({a} == {b});")
    return lines


# ============================================================================
# Miters
# ============================================================================

# Free inputs are ports of the miter, because an undriven variable reads as
# x and would be tied off with the other undefined bits. Unpacked arrays come
# in packed and are split inside.
def miter_head(inputs):
    ports = ["    input logic clk", "    input logic reset"]
    splits = []
    for port in inputs:
        if port.unpacked:
            size = int(port.unpacked.strip("[] "))
            ports.append(f"    input logic [{size - 1}:0]{port.packed} free_{port.name}")
            splits.append("  " + port.declaration(port.name))
            splits += [f"  assign {port.name}[{index}] = free_{port.name}[{index}];" for index in range(size)]
        else:
            packed = f"{port.packed} " if port.packed else ""
            ports.append(f"    input logic {packed}{port.name}")
    return "\n".join(["module miter", "  import fred_pkg::*;", "(", ",\n".join(ports), ");", "", *splits, ""])


MITER_RESET = """
  // Reset in the first cycle, every register from zero
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end
"""


def declare(ports, prefix="", only=None, skip=()):
    lines = []
    for port in ports:
        if port.name in skip or (only and port.direction != only):
            continue
        lines.append("  " + port.declaration(prefix + port.name))
    return lines


def release_pair_miter(release):
    # Both copies on the same free inputs, every output compared
    head = miter_head([p for p in release if p.direction == "input" and p.name not in ("clk", "reset")])
    body = declare(release, "original_", only="output")
    body += declare(release, "mutant_", only="output")
    original = {p.name: "original_" + p.name for p in release if p.direction == "output"}
    mutant = {p.name: "mutant_" + p.name for p in release if p.direction == "output"}
    checks = comparisons(release, "original_", "mutant_")
    return "\n".join([head, *body, MITER_RESET,
                      instance("fred_release", "u_original", release, original), "",
                      instance("fred_release_mutant", "u_mutant", release, mutant), "",
                      "  always_comb begin", *checks, "  end", "", "endmodule", ""])


def destination_empty_miter(release, stage):
    # One staging unit feeds both release units and takes the original's pops.
    # The flag is compared only as QUEUE_EMPTY takes it, ANDed with the
    # staging unit's own empty flag.
    stage_outputs = {"empty": "stage_empty"}
    shared = [p for p in stage if p.direction == "input" and p.name not in ("clk", "reset", "pop")]
    shared += [p for p in release if p.direction == "input"
               and p.name not in ("clk", "reset", "test_enable", "read_valid", "read_queue", "read_data")]
    head = miter_head(shared)
    body = declare(stage, only="output", skip={"empty"})
    body += ["  logic stage_empty;"]
    body += declare(release, "original_", only="output")
    body += declare(release, "mutant_", only="output")
    original = {p.name: "original_" + p.name for p in release if p.direction == "output"}
    mutant = {p.name: "mutant_" + p.name for p in release if p.direction == "output"}
    stage_outputs["pop"] = "original_pop"
    checks = comparisons(release, "original_", "mutant_", skip={"empty"})
    checks.append("    queue_empty: assert ((stage_empty & original_empty) == (stage_empty & mutant_empty));")
    return "\n".join([head, *body, MITER_RESET,
                      instance("fred_stage", "u_stage", stage, stage_outputs), "",
                      instance("fred_release", "u_original", release, original), "",
                      instance("fred_release_mutant", "u_mutant", release, mutant), "",
                      "  always_comb begin", *checks, "  end", "", "endmodule", ""])


def slot_pointer_miter(release, board):
    # Each scoreboard drives its own release unit, as in a destination. The
    # ring words and pointers differ between the two sides, so only the
    # outputs that leave the pair are compared.
    links = [p.name for p in board if p.name in {q.name for q in release} and p.name not in ("clk", "reset", "empty")]
    shared = [p for p in board + release if p.direction == "input" and p.name not in ("clk", "reset", *links)]
    head = miter_head(shared)
    body = []
    sides = []
    for side, module_board, module_release in (("original", "fred_board", "fred_release"),
                                               ("mutant", "fred_board_mutant", "fred_release")):
        prefix = side + "_"
        body += declare(board, prefix + "board_", only="output", skip=set(links))
        body += declare(release, prefix + "release_", only="output", skip=set(links))
        body += [f"  {p.declaration(prefix + p.name)}" for p in board if p.name in links]
        board_bindings = {p.name: prefix + p.name for p in board if p.name in links}
        board_bindings.update({p.name: prefix + "board_" + p.name for p in board
                               if p.direction == "output" and p.name not in links})
        release_bindings = {p.name: prefix + p.name for p in release if p.name in links}
        release_bindings.update({p.name: prefix + "release_" + p.name for p in release
                                 if p.direction == "output" and p.name not in links})
        sides += [instance(module_board, f"u_{side}_board", board, board_bindings), "",
                  instance(module_release, f"u_{side}_release", release, release_bindings), ""]
    checks = comparisons(board, "original_board_", "mutant_board_", skip=set(links))
    checks += comparisons(release, "original_release_", "mutant_release_", skip=set(links))
    released = [p for p in release if p.name in links and p.direction == "output"]
    checks += comparisons(released, "original_", "mutant_")
    return "\n".join([head, *body, MITER_RESET, *sides,
                      "  always_comb begin", *checks, "  end", "", "endmodule", ""])


# ============================================================================
# Two designs
# ============================================================================

# For the equivalence checker each side is a module proof_unit of its own,
# with the mutant or the unchanged unit inside. Array ports are packed, so
# that both netlists have plain vector ports.
def unit_port(port, name):
    size = f"[{int(port.unpacked.strip('[] ')) - 1}:0]" if port.unpacked else ""
    return " ".join(filter(None, ["   ", port.direction, "logic", size + port.packed, name]))


def proof_unit(units, exported, extra_outputs=(), extra_lines=()):
    ports, lines = [], []
    for port, name in exported:
        ports.append(unit_port(port, name))
        if port.unpacked:
            lines.append("  " + port.declaration("unit_" + name))
            for element, outer in zip(port.elements("unit_" + name), port.elements(name)):
                lines.append(f"  assign {outer} = {element};" if port.direction == "output"
                             else f"  assign {element} = {outer};")
    ports += [f"    output logic {name}" for name in extra_outputs]
    return "\n".join(["module proof_unit", "  import fred_pkg::*;", "(", ",\n".join(ports), ");", "",
                      *lines, *extra_lines, "", *units, "", "endmodule", ""])


def unit_binding(exported):
    return {name: ("unit_" + name if port.unpacked else name) for port, name in exported}


def release_pair_units(release, side):
    exported = [(p, p.name) for p in release]
    module = "fred_release" if side == "golden" else "fred_release_mutant"
    bindings = unit_binding(exported)
    return proof_unit([instance(module, "u_release", release, bindings)], exported)


def destination_empty_units(release, stage, side):
    stage_inputs = [p for p in stage if p.direction == "input" and p.name != "pop"]
    release_inputs = [p for p in release if p.direction == "input"
                      and p.name not in ("clk", "reset", "test_enable", "read_valid", "read_queue", "read_data")]
    release_outputs = [p for p in release if p.direction == "output" and p.name != "empty"]
    room = [p for p in stage if p.name == "room"]
    exported = [(p, p.name) for p in stage_inputs + release_inputs + release_outputs + room]
    bindings = unit_binding(exported)
    stage_bindings = dict(bindings, pop=bindings["pop"], empty="stage_empty")
    release_bindings = dict(bindings, empty="release_empty")
    module = "fred_release" if side == "golden" else "fred_release_mutant"
    wiring = ["  " + p.declaration(p.name) for p in stage if p.name in ("read_valid", "read_queue", "read_data")]
    wiring += ["  logic release_empty;", "  assign queue_empty = stage_empty & release_empty;"]
    return proof_unit([instance("fred_stage", "u_stage", stage, stage_bindings), "",
                       instance(module, "u_release", release, release_bindings)],
                      exported, ("stage_empty", "queue_empty"), wiring)


def slot_pointer_units(release, board, side):
    links = {p.name for p in board if p.name in {q.name for q in release}} - {"clk", "reset", "empty"}
    board_ports = [p for p in board if p.name not in links and p.name != "empty"]
    release_ports = [p for p in release if p.name not in links and p.name not in ("clk", "reset", "empty")]
    exported = [(p, p.name) for p in board_ports + release_ports]
    bindings = unit_binding(exported)
    wiring = ["  " + p.declaration(p.name) for p in board if p.name in links]
    module = "fred_board" if side == "golden" else "fred_board_mutant"
    return proof_unit([instance(module, "u_board", board, dict(bindings, empty="board_empty")), "",
                       instance("fred_release", "u_release", release, dict(bindings, empty="release_empty"))],
                      exported, ("board_empty", "release_empty"), wiring)


# ============================================================================
# Harness
# ============================================================================

FREE_MACRO = """module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] free_data;

  assign rdata_out = free_data;

endmodule
"""


def unit_copy(rtl, module, edit=None, suffix=""):
    text = (rtl / f"{module}.sv").read_text()
    text, gated = gates_to_enables(text, module)
    if edit:
        text = apply_edit(text, edit)
    if suffix:
        text = rename_module(text, module, module + suffix)
    return text, gated


ENGINES = {
    "empty_flag":   "abc scorr; pdr",
    "oldest_reset": "abc pdr",
    "slot_pointer": "abc pdr",
}


def build(name, fault, out, root, macro_lib=None):
    mutant = next((m for m in MUTANTS if m.name == name), None)
    if mutant is None:
        raise HarnessError(f"no mutant named {name}")
    edit = mutant
    if fault:
        edit = next((f for f in FAULTS if f.name == fault), None)
        if edit is None or FAULT_HARNESS.get(fault) != name:
            raise HarnessError(f"no fault {fault} for the harness of {name}")

    rtl = root / LEVEL_RTL[mutant.level]
    model = root / LEVEL_MODEL[mutant.level]
    if not (rtl / "fred_pkg.sv").is_file():
        raise HarnessError(f"{rtl} holds no RTL (for fred_eco run make eco-sources)")
    out.mkdir(parents=True, exist_ok=True)

    files = {"fred_pkg.sv": (rtl / "fred_pkg.sv").read_text()}
    notes = []
    release_text, gated = unit_copy(rtl, "fred_release")
    files["fred_release.sv"] = release_text
    notes.append(f"fred_release: clock gates {', '.join(gated)} as enables")
    release = module_ports(release_text, "fred_release")

    if edit.module == "fred_release":
        files["fred_release_mutant.sv"], _ = unit_copy(rtl, "fred_release", edit, "_mutant")

    if name == "oldest_reset":
        miter = release_pair_miter(release)
        sides = {side: release_pair_units(release, side) for side in ("golden", "candidate")}
    elif name == "empty_flag":
        stage_text, gated = unit_copy(rtl, "fred_stage")
        files["fred_stage.sv"] = stage_text
        notes.append(f"fred_stage: clock gates {', '.join(gated)} as enables")
        files["fred_sram_1r1w.sv"] = (rtl / "fred_sram_1r1w.sv").read_text()
        files["fakeregfile_128x64.sv"] = FREE_MACRO
        notes.append("fakeregfile_128x64: read data left free")
        stage = module_ports(stage_text, "fred_stage")
        miter = destination_empty_miter(release, stage)
        sides = {side: destination_empty_units(release, stage, side) for side in ("golden", "candidate")}
    else:
        board_text, gated = unit_copy(rtl, "fred_board")
        files["fred_board.sv"] = board_text
        files["fred_board_mutant.sv"], _ = unit_copy(rtl, "fred_board", edit, "_mutant")
        files["fred_sram_1r1w.sv"] = (rtl / "fred_sram_1r1w.sv").read_text()
        files["fakeregfile_128x64.sv"] = (model / "macros" / "fakeregfile_128x64.sv").read_text()
        notes.append("fakeregfile_128x64: the RTL model of the macro, from zero")
        board = module_ports(board_text, "fred_board")
        miter = slot_pointer_miter(release, board)
        sides = {side: slot_pointer_units(release, board, side) for side in ("golden", "candidate")}
    files["miter.sv"] = miter
    for side, text in sides.items():
        files[f"{side}.sv"] = text

    header = f"// Generated by checks/mutant_proofs/mutant_proofs.py from {rtl.relative_to(root)}\n"
    for file_name, text in files.items():
        (out / file_name).write_text(header + text)

    # The undefined bits of the RTL (reads past the end of an array and the
    # macro's read during a write) are tied to zero alike in both copies.
    # Only the free macro's read data becomes a free input.
    free = ["setundef -undriven -anyseq fakeregfile_128x64"] if name == "empty_flag" else []
    units = ["fred_pkg.sv"] + sorted(f for f in files if f not in ("fred_pkg.sv", "miter.sv", "golden.sv", "candidate.sv"))
    order = units + ["miter.sv"]
    sby = [
        "[options]",
        "mode prove",
        "",
        "[engines]",
        ENGINES[name] if not fault else "abc pdr",
        "",
        "[script]",
        f"read_slang {' '.join(order)} --top miter",
        "hierarchy -top miter",
        *free,
        "prep -flatten -top miter",
        "memory_map",
        "setundef -zero -init",
        "",
        "[files]",
        *order,
        "",
    ]
    (out / "proof.sby").write_text("\n".join(sby))

    # Netlists of both sides for the equivalence checker. The free macro is
    # left as a box of the kit's library instead, which the checker compares
    # at its pins.
    boxed = name == "empty_flag"
    if boxed and not macro_lib:
        raise HarnessError(f"{name}: the macro's library is needed (--macro-lib)")
    for side in ("golden", "candidate"):
        sources = [f for f in units if not (boxed and f == "fakeregfile_128x64.sv")] + [f"{side}.sv"]
        script = [
            *([f"read_liberty -lib {macro_lib}"] if boxed else []),
            f"read_slang {' '.join(sources)} --top proof_unit",
            "hierarchy -top proof_unit",
            "prep -flatten -top proof_unit",
            "memory_map",
            "opt_clean",
            "techmap",
            "opt -fast",
            "setundef -zero",
            "opt_clean",
            f"write_verilog -noexpr -noattr in/{side}.v",
            "",
        ]
        (out / f"{side}.ys").write_text("\n".join(script))
    (out / "harness.txt").write_text("\n".join([
        f"proof    {name}",
        f"level    {mutant.level}",
        f"edit     {edit.name} in {edit.module} ({edit.instance})",
        f"original {edit.original}",
        f"changed  {edit.changed}",
        f"meaning  {edit.meaning}",
        *notes, ""]))


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--proof", help="mutant name from the table")
    parser.add_argument("--fault", help="real fault built into the proof's harness instead of the mutant")
    parser.add_argument("--out", type=Path, help="folder of the harness")
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--macro-lib", help="Liberty file of the macro, kept as a box where its data is free")
    parser.add_argument("--list", action="store_true", help="print the table and stop")
    arguments = parser.parse_args()

    if arguments.list:
        for edit in MUTANTS + FAULTS:
            print(f"{edit.name:<13} {edit.level:<9} {edit.draw:<8} {edit.number:<17} {edit.module:<13} "
                  f"{edit.instance:<20} {edit.meaning}")
        return 0
    if not arguments.proof or not arguments.out:
        parser.error("--proof and --out are needed")
    try:
        build(arguments.proof, arguments.fault, arguments.out, arguments.root.resolve(), arguments.macro_lib)
    except (HarnessError, OSError) as error:
        print(f"HARNESS FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
