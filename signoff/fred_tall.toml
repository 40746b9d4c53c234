# ----------------------------------------------------------------------------
# fred_tall.toml
# Sign-off configuration of the tall outline
# ----------------------------------------------------------------------------

include = "signoff/fred_tall.limits.toml"
design  = "design.json"

[files]
synth = "build/tall/synth/fred.v"
def   = "build/tall/final/fred.def"
gds   = "build/tall/final/fred.gds"

# The level is laid out anew in an outline of its own, so nothing of fred
# is kept and there is no frozen table.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { FLOW_GRADE = "fred_tall" }

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]
vars = { FLOW_GRADE = "fred_tall" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
# The view's own internal power is left out, so that each macro counts with
# the 1.5 mW of the specification (see signoff/macro_power_view.tcl).
lib   = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["model/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["scan"]
reason = "asynchronous reset pins under test, each sampled by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["u_bridge.*"]
to     = ["scan_out"]
reason = "the bridge flops of clk_fabric close one scan chain, whose output is read only in shift, when the tester drives both clocks from one source"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.*request*", "u_bridge.*acknowledge*", "u_bridge.*core_in_reset*"]
reason = "four-phase handshake of the control bridge and the core reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.*held*"]
reason = "bridge address, write data and read data, stable while the synchronized handshake is high"

# ----------------------------------------------------------------------------
# Logic added after synthesis
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the clk_core and clk_fabric parts of a scan chain"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Supply bumps of 16 um in fred's staggered array laid over the tall outline:
# rows 34 um apart, in each row every other M9 strap of a rail carries a
# bump and the next row takes the straps between. Each bump feeds three
# points of the strap under it.
# Bump map begins: written by flow/tall/bump_map.py, do not edit
[power]
sources.VDD = [
  ["M9",   10.16,   11.0],
  ["M9",   10.16,   17.0],
  ["M9",   10.16,   23.0],
  ["M9",   53.36,   11.0],
  ["M9",   53.36,   17.0],
  ["M9",   53.36,   23.0],
  ["M9",   96.56,   11.0],
  ["M9",   96.56,   17.0],
  ["M9",   96.56,   23.0],
  ["M9",   31.76,   45.0],
  ["M9",   31.76,   51.0],
  ["M9",   31.76,   57.0],
  ["M9",   74.96,   45.0],
  ["M9",   74.96,   51.0],
  ["M9",   74.96,   57.0],
  ["M9",  118.16,   45.0],
  ["M9",  118.16,   51.0],
  ["M9",  118.16,   57.0],
  ["M9",   10.16,   79.0],
  ["M9",   10.16,   85.0],
  ["M9",   10.16,   91.0],
  ["M9",   53.36,   79.0],
  ["M9",   53.36,   85.0],
  ["M9",   53.36,   91.0],
  ["M9",   96.56,   79.0],
  ["M9",   96.56,   85.0],
  ["M9",   96.56,   91.0],
  ["M9",   31.76,  113.0],
  ["M9",   31.76,  119.0],
  ["M9",   31.76,  125.0],
  ["M9",   74.96,  113.0],
  ["M9",   74.96,  119.0],
  ["M9",   74.96,  125.0],
  ["M9",  118.16,  113.0],
  ["M9",  118.16,  119.0],
  ["M9",  118.16,  125.0],
  ["M9",   10.16,  147.0],
  ["M9",   10.16,  153.0],
  ["M9",   10.16,  159.0],
  ["M9",   53.36,  147.0],
  ["M9",   53.36,  153.0],
  ["M9",   53.36,  159.0],
  ["M9",   96.56,  147.0],
  ["M9",   96.56,  153.0],
  ["M9",   96.56,  159.0],
  ["M9",   31.76,  181.0],
  ["M9",   31.76,  187.0],
  ["M9",   31.76,  193.0],
  ["M9",   74.96,  181.0],
  ["M9",   74.96,  187.0],
  ["M9",   74.96,  193.0],
  ["M9",  118.16,  181.0],
  ["M9",  118.16,  187.0],
  ["M9",  118.16,  193.0],
]
sources.VSS = [
  ["M9",   29.16,   11.0],
  ["M9",   29.16,   17.0],
  ["M9",   29.16,   23.0],
  ["M9",   72.36,   11.0],
  ["M9",   72.36,   17.0],
  ["M9",   72.36,   23.0],
  ["M9",  115.56,   11.0],
  ["M9",  115.56,   17.0],
  ["M9",  115.56,   23.0],
  ["M9",    7.56,   45.0],
  ["M9",    7.56,   51.0],
  ["M9",    7.56,   57.0],
  ["M9",   50.76,   45.0],
  ["M9",   50.76,   51.0],
  ["M9",   50.76,   57.0],
  ["M9",   93.96,   45.0],
  ["M9",   93.96,   51.0],
  ["M9",   93.96,   57.0],
  ["M9",  137.16,   45.0],
  ["M9",  137.16,   51.0],
  ["M9",  137.16,   57.0],
  ["M9",   29.16,   79.0],
  ["M9",   29.16,   85.0],
  ["M9",   29.16,   91.0],
  ["M9",   72.36,   79.0],
  ["M9",   72.36,   85.0],
  ["M9",   72.36,   91.0],
  ["M9",  115.56,   79.0],
  ["M9",  115.56,   85.0],
  ["M9",  115.56,   91.0],
  ["M9",    7.56,  113.0],
  ["M9",    7.56,  119.0],
  ["M9",    7.56,  125.0],
  ["M9",   50.76,  113.0],
  ["M9",   50.76,  119.0],
  ["M9",   50.76,  125.0],
  ["M9",   93.96,  113.0],
  ["M9",   93.96,  119.0],
  ["M9",   93.96,  125.0],
  ["M9",  137.16,  113.0],
  ["M9",  137.16,  119.0],
  ["M9",  137.16,  125.0],
  ["M9",   29.16,  147.0],
  ["M9",   29.16,  153.0],
  ["M9",   29.16,  159.0],
  ["M9",   72.36,  147.0],
  ["M9",   72.36,  153.0],
  ["M9",   72.36,  159.0],
  ["M9",  115.56,  147.0],
  ["M9",  115.56,  153.0],
  ["M9",  115.56,  159.0],
  ["M9",    7.56,  181.0],
  ["M9",    7.56,  187.0],
  ["M9",    7.56,  193.0],
  ["M9",   50.76,  181.0],
  ["M9",   50.76,  187.0],
  ["M9",   50.76,  193.0],
  ["M9",   93.96,  181.0],
  ["M9",   93.96,  187.0],
  ["M9",   93.96,  193.0],
  ["M9",  137.16,  181.0],
  ["M9",  137.16,  187.0],
  ["M9",  137.16,  193.0],
]
# 6 rows; 18 VDD and 21 VSS bumps
# Bump map ends
