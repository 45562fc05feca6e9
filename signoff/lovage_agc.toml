# ---------------------------------------------------------------------------
# lovage_agc.toml  Sign-off configuration of the lovage_agc block
# ---------------------------------------------------------------------------

include  = ["signoff/lovage_agc.limits.toml", "signoff/lovage_agc.sources.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/lovage_agc/synth/lovage_agc.v"
def   = "build/lovage_agc/finish/lovage_agc.def"
gds   = "build/lovage_agc/finish/lovage_agc.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lovage_agc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lovage_agc_shift.sdc"]

# ---------------------------------------------------------------------------
# Sample buffers
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[15]"]
reason = "bursts are taken as single transfers and protection is ignored, htrans[1] alone tells an active transfer, and no register field holds bit 15"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "raw resets reach only their synchronizers and the core-in-reset flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bus.request", "u_reg_bus.acknowledge"]
reason = "level request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bus.held_*"]
reason = "held address, data and read snapshot, stable while the request or acknowledge is high"
