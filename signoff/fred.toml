# ----------------------------------------------------------------------------
# fred.toml
# Sign-off configuration of the frozen design
# ----------------------------------------------------------------------------

include = "signoff/fred.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/fred.v"
def   = "build/flow/final/fred.def"
gds   = "build/flow/final/fred.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
