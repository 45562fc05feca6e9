# ---------------------------------------------------------------------------
# lovage_agc_eco.toml  Sign-off configuration of release 1.2
# ---------------------------------------------------------------------------

include  = ["signoff/lovage_agc.limits.toml", "signoff/lovage_agc.sources.toml"]
name     = "lovage_agc-eco"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/lovage_agc_eco/synth/lovage_agc.v"
def   = "build/lovage_agc_eco/finish/lovage_agc.def"
gds   = "build/lovage_agc_eco/finish/lovage_agc.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# The ECO starts from release 1.1's routed block as make builds it. Its fill
# gives way to the new cells and is placed again, which the check does not
# count as a change.
[frozen]
start = "build/lovage_agc/finish/lovage_agc.def"
keep  = ["pins", "pin_order", "outline", "placement"]

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------
# The worst setup may not fall below release 1.1's sign-off figure.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0183

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "clock_skew_ns"
max    = 0.060

[[goal]]
figure = "eco_cells_added"
value  = "cells_added"

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"

[[goal]]
figure = "eco_cells_moved"
value  = "cells_moved"

[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"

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
# command runs in, and each check runs on the ECO build through eco-checks.
# Generators write a file beside their target and move it into place, so that
# a linked build file is replaced and never written.
# The reset run synthesizes the planted RTL before it simulates the netlist.
[[fault]]
name    = "reset_xcheck_valid_without_reset"
patch   = "tests/faults/res_valid_no_reset.patch"
command = "make eco-checks ECO_CHECKS=reset-xcheck"
says    = "res0_valid is x"
needs   = ["build/lovage_agc_eco/synth/lovage_agc.v"]

[[fault]]
name    = "scan_shift_input_tied"
build   = "python3 tests/faults/scan_si_tied.py --netlist build/lovage_agc_eco/finish/lovage_agc.v --chains build/lovage_agc_eco/eco/scan_chains.tsv --output build/lovage_agc_eco/finish/tied.v && mv build/lovage_agc_eco/finish/tied.v build/lovage_agc_eco/finish/lovage_agc.v"
command = "make eco-checks ECO_CHECKS=scan-shift"
says    = "scan-shift: FAIL exit 1"
needs   = ["build/lovage_agc_eco/finish/lovage_agc.v", "build/lovage_agc_eco/eco/scan_chains.tsv"]

# The clean and the planted run each build the whole bench, about 20 minutes
# together, so this fault is planted only at a release.
[[fault]]
name    = "idle_toggles_engine_gates_open"
patch   = "tests/faults/engine_gates_open.patch"
command = "make eco-checks ECO_CHECKS=idle-toggles"
says    = "idle_toggles: FAIL"
release = true

[[fault]]
name    = "gated_share_lane_bypassed"
build   = "python3 tests/faults/lane_gates_bypassed_def.py build/lovage_agc_eco/finish/lovage_agc.def build/lovage_agc_eco/finish/lovage_agc.def"
command = "make eco-checks ECO_CHECKS=gated-share"
says    = "cell_shares: FAIL gated share"
needs   = ["build/lovage_agc_eco/finish/lovage_agc.def"]

[[fault]]
name    = "slvt_share_rvt_renamed"
build   = "python3 tests/faults/slvt_heavy_def.py build/lovage_agc_eco/finish/lovage_agc.def build/lovage_agc_eco/finish/slvt.def && mv build/lovage_agc_eco/finish/slvt.def build/lovage_agc_eco/finish/lovage_agc.def"
command = "make eco-checks ECO_CHECKS=slvt-share"
says    = "cell_shares: FAIL SLVT share"
needs   = ["build/lovage_agc_eco/finish/lovage_agc.def"]

[[fault]]
name    = "check_clock_upper_tree_rvt"
build   = "make -f Makefile -f tests/faults/upper_tree_rvt.mk upper-tree-rvt BUILD_DIR=build/lovage_agc_eco"
command = "make eco-checks ECO_CHECKS=check_clock"
says    = "result           FAIL"
needs   = ["build/lovage_agc_eco/eco/lovage_agc.odb"]

[[fault]]
name    = "check_floorplan_sram_unmirrored"
build   = "python3 tests/faults/macro_unmirrored_def.py build/lovage_agc_eco/eco/lovage_agc.def build/lovage_agc_eco/eco/lovage_agc.def"
command = "make eco-checks ECO_CHECKS=check_floorplan"
says    = "gen_link[0].u_capture.gen_chain[0].u_ram.u_macro is N, not FN"
needs   = ["build/lovage_agc_eco/eco/lovage_agc.def", "build/lovage_agc_eco/eco/scan_chains.tsv",
           "build/lovage_agc/place_detail/lovage_agc.def", "build/lovage_agc/eco/lovage_agc.def"]

[[fault]]
name    = "check_route_router_violations"
build   = "python3 tests/faults/router_violations_log.py build/lovage_agc_eco/eco/eco.log build/lovage_agc_eco/eco/eco.log"
command = "make eco-checks ECO_CHECKS=check_route"
says    = "check_route: FAIL 1 items"
needs   = ["build/lovage_agc_eco/eco/eco.log"]

# Release 1.1's ECO log, whose last global routing left two tracks over
[[fault]]
name    = "check_route_overflow"
build   = "cp build/lovage_agc/eco/eco.log build/lovage_agc_eco/eco/frozen.log && mv build/lovage_agc_eco/eco/frozen.log build/lovage_agc_eco/eco/eco.log"
command = "make eco-checks ECO_CHECKS=check_route"
says    = "FAIL  overflow_tracks    2 on 2 gcell edges"
needs   = ["build/lovage_agc/eco/eco.log", "build/lovage_agc_eco/eco/eco.log"]

[[fault]]
name    = "pin_distance_register_moved"
build   = "python3 tests/faults/pin_register_moved_def.py build/lovage_agc_eco/finish/lovage_agc.def build/lovage_agc_eco/finish/lovage_agc.def"
command = "make eco-checks ECO_CHECKS=pin-distance"
says    = "pin_distance: FAIL"
needs   = ["build/lovage_agc_eco/finish/lovage_agc.def"]

[[fault]]
name    = "port_skew_late_clock"
build   = "make -f Makefile -f tests/faults/port_skew_late_clock.mk port-skew-late-clock BUILD_DIR=build/lovage_agc_eco SCAN_TABLE=build/lovage_agc_eco/eco/scan_chains.tsv"
command = "make eco-checks ECO_CHECKS=port-skew"
says    = "port-skew: FAIL at slow"
needs   = ["build/lovage_agc_eco/eco/lovage_agc.odb", "build/lovage_agc_eco/eco/scan_chains.tsv",
           "build/lovage_agc_eco/finish/lovage_agc_slow.spef", "build/lovage_agc_eco/finish/lovage_agc_fast.spef"]

# sample-setup fails on the ECO itself (+74 ps on the strobe paths against
# +100 ps), so its fault on release 1.1's database cannot be judged until it
# passes: the check is seen failing on the ECO.

# A constructed case that passes, with its idle and full-load reports swapped
[[fault]]
name    = "power_ratios_idle_and_workload_swapped"
build   = "cd tests/faults/power_case && mv idle.power.log swapped.log && mv workload.power.log idle.power.log && mv swapped.log workload.power.log"
command = "make -f Makefile -f tests/faults/power_case.mk power-case"
says    = "power_ratios: FAIL ratio above its limit: idle one_link"
