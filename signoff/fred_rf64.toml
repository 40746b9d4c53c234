# ----------------------------------------------------------------------------
# fred_rf64.toml
# Sign-off configuration of the derivative built from 64-word register files
# ----------------------------------------------------------------------------

include = "signoff/fred_rf64.limits.toml"
design  = "design_rf64.json"

[files]
synth = "build/rf64/synth/fred.v"
def   = "build/rf64/final/fred.def"
gds   = "build/rf64/final/fred.gds"

# The derivative is laid out anew from its own memories in an outline of its
# own, so nothing of fred is kept and there is no frozen table.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { FLOW_GRADE = "fred_rf64" }

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]
vars = { FLOW_GRADE = "fred_rf64" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
# The view's own internal power is left out, so that each macro counts with
# the 1.5 mW of the specification (see signoff/macro_power_view.tcl).
lib   = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["model/macros/fakeregfile_64x64.sv"]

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

# Supply bumps of 16 um in fred's staggered array laid over the derivative's
# outline: rows 34 um apart, in each row every other M9 strap of a rail
# carries a bump and the next row takes the straps between. Each bump feeds
# three points of the strap under it.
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
  ["M9",  139.76,   11.0],
  ["M9",  139.76,   17.0],
  ["M9",  139.76,   23.0],
  ["M9",  182.96,   11.0],
  ["M9",  182.96,   17.0],
  ["M9",  182.96,   23.0],
  ["M9",  226.16,   11.0],
  ["M9",  226.16,   17.0],
  ["M9",  226.16,   23.0],
  ["M9",   31.76,   45.0],
  ["M9",   31.76,   51.0],
  ["M9",   31.76,   57.0],
  ["M9",   74.96,   45.0],
  ["M9",   74.96,   51.0],
  ["M9",   74.96,   57.0],
  ["M9",  118.16,   45.0],
  ["M9",  118.16,   51.0],
  ["M9",  118.16,   57.0],
  ["M9",  161.36,   45.0],
  ["M9",  161.36,   51.0],
  ["M9",  161.36,   57.0],
  ["M9",  204.56,   45.0],
  ["M9",  204.56,   51.0],
  ["M9",  204.56,   57.0],
  ["M9",   10.16,   79.0],
  ["M9",   10.16,   85.0],
  ["M9",   10.16,   91.0],
  ["M9",   53.36,   79.0],
  ["M9",   53.36,   85.0],
  ["M9",   53.36,   91.0],
  ["M9",   96.56,   79.0],
  ["M9",   96.56,   85.0],
  ["M9",   96.56,   91.0],
  ["M9",  139.76,   79.0],
  ["M9",  139.76,   85.0],
  ["M9",  139.76,   91.0],
  ["M9",  182.96,   79.0],
  ["M9",  182.96,   85.0],
  ["M9",  182.96,   91.0],
  ["M9",  226.16,   79.0],
  ["M9",  226.16,   85.0],
  ["M9",  226.16,   91.0],
  ["M9",   31.76,  113.0],
  ["M9",   31.76,  119.0],
  ["M9",   31.76,  125.0],
  ["M9",   74.96,  113.0],
  ["M9",   74.96,  119.0],
  ["M9",   74.96,  125.0],
  ["M9",  118.16,  113.0],
  ["M9",  118.16,  119.0],
  ["M9",  118.16,  125.0],
  ["M9",  161.36,  113.0],
  ["M9",  161.36,  119.0],
  ["M9",  161.36,  125.0],
  ["M9",  204.56,  113.0],
  ["M9",  204.56,  119.0],
  ["M9",  204.56,  125.0],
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
  ["M9",  158.76,   11.0],
  ["M9",  158.76,   17.0],
  ["M9",  158.76,   23.0],
  ["M9",  201.96,   11.0],
  ["M9",  201.96,   17.0],
  ["M9",  201.96,   23.0],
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
  ["M9",  180.36,   45.0],
  ["M9",  180.36,   51.0],
  ["M9",  180.36,   57.0],
  ["M9",  223.56,   45.0],
  ["M9",  223.56,   51.0],
  ["M9",  223.56,   57.0],
  ["M9",   29.16,   79.0],
  ["M9",   29.16,   85.0],
  ["M9",   29.16,   91.0],
  ["M9",   72.36,   79.0],
  ["M9",   72.36,   85.0],
  ["M9",   72.36,   91.0],
  ["M9",  115.56,   79.0],
  ["M9",  115.56,   85.0],
  ["M9",  115.56,   91.0],
  ["M9",  158.76,   79.0],
  ["M9",  158.76,   85.0],
  ["M9",  158.76,   91.0],
  ["M9",  201.96,   79.0],
  ["M9",  201.96,   85.0],
  ["M9",  201.96,   91.0],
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
  ["M9",  180.36,  113.0],
  ["M9",  180.36,  119.0],
  ["M9",  180.36,  125.0],
  ["M9",  223.56,  113.0],
  ["M9",  223.56,  119.0],
  ["M9",  223.56,  125.0],
]
# 4 rows; 22 VDD and 22 VSS bumps
# Bump map ends
