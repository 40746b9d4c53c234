#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# late_select.py
# Broken wrapper whose read select loads a cycle late
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# The select register of the pair takes the read's source bit from a copy of
# the read enable and address one edge old, so the 2:1 select follows the
# read data one cycle late.
ORIGINAL = """    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_source <= read_address[6];
      end
    end
"""

BROKEN = """    logic late_enable;
    logic late_source;

    always_ff @(posedge clk) begin
      late_enable <= read_enable;
      late_source <= read_address[6];
      if (late_enable) begin
        read_source <= late_source;
      end
    end
"""


def main():
    parser = argparse.ArgumentParser(description="Write the wrapper with its read select loaded late.")
    parser.add_argument("--wrapper", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.wrapper.read_text()
    count = text.count(ORIGINAL)
    if count != 1:
        print(f"late_select: the select register of {args.wrapper} matched {count} times, not once")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text.replace(ORIGINAL, BROKEN))
    return 0


if __name__ == "__main__":
    sys.exit(main())
