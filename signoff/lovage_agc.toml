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

# Shift mode times scan_en, so the data input of the flag's second stage is
# live there too, and the raw core reset reaches it through the first stage.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reg_bus.u_core_reset_flag.stage"]
modes  = ["shift"]
reason = "the core-in-reset flag is set asynchronously by rst_core_n and released through its own two fabric stages; in shift mode the second stage's data input is no longer held off by scan_en"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bus.request", "u_reg_bus.acknowledge"]
reason = "level request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bus.held_*"]
reason = "held address, data and read snapshot, stable while the request or acknowledge is high"

# ---------------------------------------------------------------------------
# Faults of the own checks
# ---------------------------------------------------------------------------
# Each bad input is planted in the copy of the project and its build that the
# command runs in. Generators write a file beside their target and move it
# into place, so that a linked build file is replaced and never written.
# The reset run synthesizes the planted RTL before it simulates the netlist.
[[fault]]
name    = "reset_xcheck_valid_without_reset"
patch   = "tests/faults/res_valid_no_reset.patch"
command = "make reset-xcheck"
says    = "res0_valid is x"
needs   = ["build/lovage_agc/synth/lovage_agc.v"]

[[fault]]
name    = "scan_shift_input_tied"
build   = "python3 tests/faults/scan_si_tied.py --netlist build/lovage_agc/finish/lovage_agc.v --chains build/lovage_agc/cts/scan_chains.tsv --output build/lovage_agc/finish/tied.v && mv build/lovage_agc/finish/tied.v build/lovage_agc/finish/lovage_agc.v"
command = "make scan-shift"
says    = "scan-shift: FAIL exit 1"
needs   = ["build/lovage_agc/finish/lovage_agc.v", "build/lovage_agc/cts/scan_chains.tsv"]

# The clean and the planted run each build the whole bench, about 20 minutes
# together, so this fault is planted only at a release.
[[fault]]
name    = "idle_toggles_engine_gates_open"
patch   = "tests/faults/engine_gates_open.patch"
command = "make idle-toggles"
says    = "idle_toggles: FAIL"
release = true

[[fault]]
name    = "gated_share_lane_bypassed"
build   = "python3 tests/faults/lane_gates_bypassed_def.py build/lovage_agc/finish/lovage_agc.def build/lovage_agc/finish/lovage_agc.def"
command = "make gated-share"
says    = "cell_shares: FAIL gated share"
needs   = ["build/lovage_agc/finish/lovage_agc.def"]

[[fault]]
name    = "slvt_share_rvt_renamed"
build   = "python3 tests/faults/slvt_heavy_def.py build/lovage_agc/finish/lovage_agc.def build/lovage_agc/finish/slvt.def && mv build/lovage_agc/finish/slvt.def build/lovage_agc/finish/lovage_agc.def"
command = "make slvt-share"
says    = "cell_shares: FAIL SLVT share"
needs   = ["build/lovage_agc/finish/lovage_agc.def"]

[[fault]]
name    = "check_clock_upper_tree_rvt"
build   = "make -f Makefile -f tests/faults/upper_tree_rvt.mk upper-tree-rvt"
command = "make check_clock"
says    = "result           FAIL"
needs   = ["build/lovage_agc/eco/lovage_agc.odb"]

[[fault]]
name    = "check_floorplan_sram_unmirrored"
build   = "python3 tests/faults/macro_unmirrored_def.py build/lovage_agc/place_detail/lovage_agc.def build/lovage_agc/place_detail/lovage_agc.def"
command = "make check_floorplan"
says    = "gen_link[0].u_capture.gen_chain[0].u_ram.u_macro is N, not FN"
needs   = ["build/lovage_agc/place_detail/lovage_agc.def", "build/lovage_agc/scan_stitch/scan_chains.tsv"]

[[fault]]
name    = "check_route_router_violations"
build   = "python3 tests/faults/router_violations_log.py build/lovage_agc/eco/eco.log build/lovage_agc/eco/eco.log"
command = "make check_route"
says    = "check_route: FAIL 1 items"

# The routed block misses both power ratios (signoff/pending), so this fault
# judges a constructed case that passes, with its idle and full-load reports
# swapped.
[[fault]]
name    = "power_ratios_idle_and_workload_swapped"
build   = "cd tests/faults/power_case && mv idle.power.log swapped.log && mv workload.power.log idle.power.log && mv swapped.log workload.power.log"
command = "make -f Makefile -f tests/faults/power_case.mk power-case"
says    = "power_ratios: FAIL ratio above its limit: idle one_link"
