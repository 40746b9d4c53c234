#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_faults.py
# Broken copies of the patched RTL for the fabric reset checks
# ----------------------------------------------------------------------------

import argparse
import os
import shutil

# Each case lists its edits as (file, text, replacement) and names the
# message that the first error of the fabric_reset run must hold, as an
# extended regular expression.
CASES = {
    # Bit 1 of the write data is dropped once the synchronized fabric reset
    # shows the fall. Writes addressed before the fall, and a write taken at
    # edge 1, have their data held before that, so only the write taken at
    # edge 2 lands with a third value. The value stays under the larger
    # limit, to keep the window checks quiet.
    "data_after_fall": (
        [("fred.sv",
          "    .wdata          (wdata),\n",
          "    .wdata          (fabric_running ? wdata : wdata & ~32'h0000_0002),\n")],
        "THROTTLE write of {word} taken at fabric edge [123] after the reset fell: read {word}, expected {word} or {word}",
    ),

    # The reset reaches the start of the slave one edge late and the
    # bridge's request logic two edges late, both on the fall only. The
    # slave alone late still lets the bridge drop the write at edge 4, so
    # both are needed for it to land. The slave's response registers keep
    # their reset, so hreadyout stays high through the reset.
    "start_in_reset": (
        [("fred_ahb.sv",
          "  assign start     = addressed & ~refused & ~reset;\n",
          "  logic reset_q;\n"
          "\n"
          "  always_ff @(posedge clk) begin\n"
          "    reset_q <= reset;\n"
          "  end\n"
          "\n"
          "  assign start     = addressed & ~refused & ~(reset & reset_q);\n"),
         ("fred_bridge.sv",
          "  always_ff @(posedge clk_fabric) begin\n"
          "    if (fabric_reset) begin\n",
          "  logic [1:0] reset_late_q;\n"
          "\n"
          "  always_ff @(posedge clk_fabric) begin\n"
          "    reset_late_q <= {reset_late_q[0], fabric_reset};\n"
          "  end\n"
          "\n"
          "  always_ff @(posedge clk_fabric) begin\n"
          "    if (fabric_reset & (&reset_late_q)) begin\n")],
        "THROTTLE write presented at fabric edge 4 after the reset fell: read {word}, expected {word}",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched RTL")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--output", required=True, help="folder of the broken copy")
    options = parser.parse_args()

    edits, expected = CASES[options.case]

    # Fresh copy of every source
    if os.path.isdir(options.output):
        shutil.rmtree(options.output)
    os.makedirs(options.output)
    names = sorted(name for name in os.listdir(options.source) if name.endswith(".sv"))
    if not names:
        raise SystemExit(f"reset faults: no sources in {options.source}")
    for name in names:
        shutil.copy(os.path.join(options.source, name), options.output)

    # Edits, each matched exactly once
    for name, text, replacement in edits:
        path = os.path.join(options.output, name)
        if not os.path.isfile(path):
            raise SystemExit(f"reset faults: {options.case}: {name} not in {options.source}")
        with open(path) as handle:
            source = handle.read()
        count = source.count(text)
        if count != 1:
            first = text.strip().splitlines()[0]
            raise SystemExit(f"reset faults: {options.case}: \"{first}\" found {count} times in {name}, expected once")
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
        print(f"reset faults: {options.case}: {name} edited")

    print(f"reset faults: expect \"{expected.format(word='[0-9a-f]{8}')}\"")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
