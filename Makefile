# ---------------------------------------------------------------------------
# Makefile  Build, views and sign-off of lovage_agc
# ---------------------------------------------------------------------------

DESIGN    := lovage_agc
THREADS   ?= 8
BUILD_DIR ?= build/$(DESIGN)
PYTHON    ?= python3

include tools/tools.mk

export THREADS BUILD_DIR

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Packages come first, since the units import them.
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_common.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

# A stage runs again only when the content of its inputs, or of an earlier
# stage's inputs, has changed. Each stage's stamp is named by that hash.
content_hash = $(firstword $(shell cat $(1) /dev/null | sha256sum))
chain_hash   = $(firstword $(shell echo $(1) $(call content_hash,$(2)) | sha256sum))

SYNTH_HASH        := $(call chain_hash,$(RTL_FILES),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES))
FLOORPLAN_HASH    := $(call chain_hash,$(SYNTH_HASH),flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES))
PDN_HASH          := $(call chain_hash,$(FLOORPLAN_HASH),flow/pdn.tcl $(FLOW_COMMON))
SCAN_SWAP_HASH    := $(call chain_hash,$(PDN_HASH),flow/scan_swap.tcl $(FLOW_COMMON))
PLACE_GLOBAL_HASH := $(call chain_hash,$(SCAN_SWAP_HASH),flow/place_global.tcl $(FLOW_COMMON) $(SDC_FILES))
SCAN_STITCH_HASH  := $(call chain_hash,$(PLACE_GLOBAL_HASH),flow/scan_stitch.tcl $(FLOW_COMMON))
PLACE_DETAIL_HASH := $(call chain_hash,$(SCAN_STITCH_HASH),flow/place_detail.tcl $(FLOW_COMMON) $(SDC_FILES))

stamp = $(BUILD_DIR)/$(1)/.inputs-$(2)

SYNTH_DONE        := $(call stamp,synth,$(SYNTH_HASH))
FLOORPLAN_DONE    := $(call stamp,floorplan,$(FLOORPLAN_HASH))
PDN_DONE          := $(call stamp,pdn,$(PDN_HASH))
SCAN_SWAP_DONE    := $(call stamp,scan_swap,$(SCAN_SWAP_HASH))
PLACE_GLOBAL_DONE := $(call stamp,place_global,$(PLACE_GLOBAL_HASH))
SCAN_STITCH_DONE  := $(call stamp,scan_stitch,$(SCAN_STITCH_HASH))
PLACE_DETAIL_DONE := $(call stamp,place_detail,$(PLACE_DETAIL_HASH))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: all synth floorplan pdn place picture picture-routed check_floorplan early equivalence ci-flow ci-function ci clean

all: place

synth:     $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
pdn:       $(PDN_DONE)
place:     $(PLACE_DETAIL_DONE)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(SYNTH_DONE):
	rm -rf $(BUILD_DIR)/synth
	mkdir -p $(BUILD_DIR)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/files.f
	$(call synth_command,$(BUILD_DIR)/synth,constraints/$(DESIGN)_func.sdc,$(BUILD_DIR)/synth/files.f) \
	    > $(BUILD_DIR)/synth/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(call layout_stage,NAME) runs flow/NAME.tcl into $(BUILD_DIR)/NAME.
define layout_stage
	rm -rf $(BUILD_DIR)/$(1)
	mkdir -p $(BUILD_DIR)/$(1)
	$(call layout_command,flow/$(1).tcl) > $(BUILD_DIR)/$(1)/$(1).log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$(1)/$(1).log; exit 1)
	touch $@
endef

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	$(call layout_stage,floorplan)

$(PDN_DONE): | $(FLOORPLAN_DONE)
	$(call layout_stage,pdn)

$(SCAN_SWAP_DONE): | $(PDN_DONE)
	$(call layout_stage,scan_swap)

$(PLACE_GLOBAL_DONE): | $(SCAN_SWAP_DONE)
	$(call layout_stage,place_global)

$(SCAN_STITCH_DONE): | $(PLACE_GLOBAL_DONE)
	$(call layout_stage,scan_stitch)

$(PLACE_DETAIL_DONE): | $(SCAN_STITCH_DONE)
	$(call layout_stage,place_detail)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# Drawn large by OpenROAD and scaled to 900 pixels in 16 colours.
picture: $(PLACE_DETAIL_DONE)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(BUILD_DIR)/place_detail/picture.log 2>&1 || (tail -5 $(BUILD_DIR)/place_detail/picture.log; exit 1)
	convert $(BUILD_DIR)/place_detail/picture_large.png -resize 900x -strip -colors 16 PNG8:doc/images/placed.png

picture-routed: $(FINISH_DONE)
	PICTURE_STAGE=finish QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(BUILD_DIR)/finish/picture.log 2>&1 || (tail -5 $(BUILD_DIR)/finish/picture.log; exit 1)
	convert $(BUILD_DIR)/finish/picture_large.png -resize 900x -strip -colors 16 PNG8:doc/images/routed.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
PLACED_DEF     := $(BUILD_DIR)/place_detail/$(DESIGN).def
PLACED_NETLIST := $(BUILD_DIR)/place_detail/$(DESIGN).v

FLOORPLAN_CHAINS ?= $(BUILD_DIR)/scan_stitch/scan_chains.tsv
FLOORPLAN_CHAIN_MAX ?= 0
FLOORPLAN_START ?=

check_floorplan: $(PLACE_DETAIL_DONE)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) \
	    --settings flow/settings.tcl --chains $(FLOORPLAN_CHAINS) --chain-max $(FLOORPLAN_CHAIN_MAX) $(FLOORPLAN_START)

# Constraints and taps of the placed design in every mode and corner. It fails
# on an unconstrained endpoint or a constraint that matches nothing.
early: $(PLACE_DETAIL_DONE)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out build/signoff/$(DESIGN).early

# The netlist of the routed database against the RTL
EQUIVALENCE_NETLIST := $(BUILD_DIR)/finish/$(DESIGN).v

equivalence: $(FINISH_DONE)
	$(equivalence_steps)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The steps run in this order and the first that fails stops the target.
# Release 1.1's block is built and proved as the start of the ECO, and
# eco-ci holds the delivered block, release 1.2, to the route, floorplan and
# scan, early sign-off, equivalence, coverage and mutant checks.
ci-flow:
	$(MAKE) gds
	$(MAKE) check_floorplan
	$(MAKE) equivalence

# Lock, design, bench, coverage and mutant checks of release 1.1's
# configuration, outside CI. Open items stand in signoff/pending.
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/$(DESIGN).function

ci: check-tools
	$(MAKE) ci-flow
	$(MAKE) eco-ci

clean:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Clock tree, routing and hand-off views
# ---------------------------------------------------------------------------
export PYTHON

LAYOUT_LATE := flow/corners.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(SDC_FILES)

CTS_HASH    := $(call chain_hash,$(PLACE_DETAIL_HASH),flow/cts.tcl flow/scan_order.tcl flow/hold_cells.tcl flow/modes.tcl flow/shift_hold.tcl tools/clock_routing.tcl $(LAYOUT_LATE))
ROUTE_HASH  := $(call chain_hash,$(CTS_HASH),flow/route.tcl tools/route_checks.tcl $(LAYOUT_LATE))
ECO_HASH    := $(call chain_hash,$(ROUTE_HASH),flow/eco.tcl flow/clock_trim.tcl flow/modes.tcl flow/shift_hold.tcl tools/route_checks.tcl $(LAYOUT_LATE))
FINISH_HASH := $(call chain_hash,$(ECO_HASH),flow/finish.tcl scripts/stream_gds.py $(LAYOUT_LATE))

CTS_DONE    := $(call stamp,cts,$(CTS_HASH))
ROUTE_DONE  := $(call stamp,route,$(ROUTE_HASH))
ECO_DONE    := $(call stamp,eco,$(ECO_HASH))
FINISH_DONE := $(call stamp,finish,$(FINISH_HASH))
VIEWS_HASH  := $(call chain_hash,$(FINISH_HASH),flow/views.tcl flow/sdc_view.tcl flow/timing_view.tcl scripts/check_lef.py)
VIEWS_DONE  := $(call stamp,views,$(VIEWS_HASH))

.PHONY: cts route eco gds views check_clock check_route signoff

cts:   $(CTS_DONE)
route: $(ROUTE_DONE)
eco:   $(ECO_DONE)
gds:   $(FINISH_DONE)

$(CTS_DONE): | $(PLACE_DETAIL_DONE)
	$(call layout_stage,cts)

$(ROUTE_DONE): | $(CTS_DONE)
	$(call layout_stage,route)

# Setup, hold and router repair on the extracted routed database
$(ECO_DONE): | $(ROUTE_DONE)
	$(call layout_stage,eco)

$(FINISH_DONE): | $(ECO_DONE)
	$(call layout_stage,finish)

# Hand-off views of the routed block: the merged GDS of the finish stage, the
# abstract, netlists and parasitics, the constraints of each mode, and the
# Liberty view of each corner in a session of its own
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast

views: $(VIEWS_DONE)

$(VIEWS_DONE): | $(FINISH_DONE)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/finish/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds
	$(call layout_command,flow/views.tcl) > $(VIEWS_DIR)/views.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/views.log; exit 1)
	for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode $(call layout_command,flow/sdc_view.tcl) > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(call layout_command,flow/timing_view.tcl) > $(VIEWS_DIR)/timing_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS_DIR)/$(DESIGN).lef --netlist $(VIEWS_DIR)/$(DESIGN).v \
	    --def $(BUILD_DIR)/finish/$(DESIGN).def --settings flow/settings.tcl
	touch $@

# Port setup, hold and clock-to-output of each Liberty view against the
# routed block timed at the same corner and table point, one corner a session.
LIBCMP_DIR := $(VIEWS_DIR)/compare

.PHONY: liberty-compare
liberty-compare: $(VIEWS_DONE)
	rm -rf $(LIBCMP_DIR)
	mkdir -p $(LIBCMP_DIR)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    $(PYTHON) scripts/liberty_compare.py points --lib $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	        --output $(LIBCMP_DIR)/$$corner.points.tsv || exit 1; \
	    VIEW_CORNER=$$corner COMPARE_POINTS=$(LIBCMP_DIR)/$$corner.points.tsv COMPARE_BLOCK=$(LIBCMP_DIR)/$$corner.block.tsv \
	        $(call layout_command,scripts/liberty_compare.tcl) > $(LIBCMP_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(LIBCMP_DIR)/$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/liberty_compare.py judge --points $(LIBCMP_DIR)/$$corner.points.tsv \
	        --block $(LIBCMP_DIR)/$$corner.block.tsv || status=1; \
	done; \
	exit $$status

# Wiring, router rules and slack of the last routing stage. Misses fail unless
# signoff/pending lists them.
ROUTE_LOG ?= $(BUILD_DIR)/eco/eco.log

check_route: $(ECO_DONE)
	$(PYTHON) scripts/check_route.py --log $(ROUTE_LOG) --pending signoff/pending $(ROUTE_LOG_FORMAT)

# Insertion delay and skew of clk_core on the final routed database at the slow corner
CLOCK_CHECK_DB ?= $(BUILD_DIR)/eco/$(DESIGN).odb

check_clock: $(ECO_DONE)
	CLOCK_REPORT_DB=$(CLOCK_CHECK_DB) CLOCK_REPORT_FILE=$(BUILD_DIR)/eco/clock_check.rpt \
	    $(call layout_command,scripts/clock_report.tcl)

# Clock arrival at the sinks at the slow and fast corners, one corner a session,
# for the integration notes, with the reference registers of the functional
# SDC view
.PHONY: clock-arrivals
clock-arrivals: $(VIEWS_DONE)
	mkdir -p build/checks
	pins="$$(grep -o 'reference_pin \[get_pins {[^}]*}' $(VIEWS_DIR)/$(DESIGN)_func.sdc | sed 's/.*{//; s/}$$//' | sort -u | tr '\n' ' ')"; \
	test -n "$$pins" || { echo "clock-arrivals: no reference pin in $(VIEWS_DIR)/$(DESIGN)_func.sdc"; exit 1; }; \
	for corner in slow fast; do \
	    ARRIVAL_CORNER=$$corner ARRIVAL_FILE=build/checks/clock_arrivals_$$corner.txt ARRIVAL_PINS="$$pins" \
	        $(call layout_command,scripts/clock_arrivals.tcl) > build/checks/clock_arrivals_$$corner.log 2>&1 \
	        || { tail -20 build/checks/clock_arrivals_$$corner.log; exit 1; }; \
	done
	cat build/checks/clock_arrivals_slow.txt build/checks/clock_arrivals_fast.txt

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
include scripts/checks.mk

include scripts/power.mk

# Release 1.2: the ECO on the routed block
include eco/eco.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Release 1.1's block is built to GDS and views, then the ECO of release 1.2
# on it. The sign-off command runs on the ECO's configuration and writes its
# figures to runs/signoff.csv, and every own check runs on the ECO's build.
# Every check runs even after a failure, and any failure fails the target.
# signoff-1.1 runs release 1.1's sign-off as it was recorded.
SIGNOFF_JOBS ?= 4
OWN_CHECKS   := check_floorplan check_route check_clock reset-xcheck gain-table scan-shift idle-toggles \
                gated-share slvt-share power-ratios

.PHONY: signoff-1.1
signoff:
	$(MAKE) gds views
	$(MAKE) eco-gds eco-views eco-synth
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_eco --record || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

signoff-1.1:
	$(MAKE) gds views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Feed points of the IR check where the assumed chip grid crosses the M7 straps
.PHONY: power-sources
power-sources: $(PDN_DONE)
	$(PYTHON) scripts/power_sources.py --def $(BUILD_DIR)/pdn/$(DESIGN).def --layer M7 --pitch 43.2 \
	    --offset VDD=10.8 --offset VSS=32.4 --output signoff/$(DESIGN).sources.toml
