# ---------------------------------------------------------------------------
# eco.mk  Sample-pin stage of release 1.2 on release 1.1's routed block
# ---------------------------------------------------------------------------

ECO_DIR      := build/$(DESIGN)_eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/sample_pin_stage.patch eco/bench.patch
ECO_LOCKED   := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The locked RTL, bench and model are copied and patched, so that the frozen
# design still builds from rtl/.
ECO_SRC_HASH := $(call chain_hash,,$(ECO_LOCKED) $(ECO_PATCHES))
ECO_SRC_DONE := $(ECO_SRC)/.inputs-$(ECO_SRC_HASH)

.PHONY: eco-sources
eco-sources: $(ECO_SRC_DONE)

$(ECO_SRC_DONE):
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The netlist is the reference of the equivalence checks. The layout is
# not built from it.
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_HASH := $(call chain_hash,$(RTL_FILES),$(RTL_FILES) eco/sample_pin_stage.patch tools/synth.tcl tools/tools.mk $(SDC_FILES))
ECO_SYNTH_DONE := $(ECO_DIR)/synth/.inputs-$(ECO_SYNTH_HASH)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DONE)

$(ECO_SYNTH_DONE): | $(ECO_SRC_DONE)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_DIR)/synth/files.f
	$(call synth_command,$(ECO_DIR)/synth,constraints/$(DESIGN)_func.sdc,$(ECO_DIR)/synth/files.f) \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The stage starts from release 1.1's routed database, and the unchanged
# finish script writes the ECO's layout, netlist, parasitics and GDS.
ECO_LAYOUT_HASH := $(call chain_hash,$(ECO_HASH),eco/pin_stage.tcl flow/hold_cells.tcl flow/shift_hold.tcl flow/modes.tcl tools/route_checks.tcl $(LAYOUT_LATE))
ECO_LAYOUT_DONE := $(ECO_DIR)/eco/.inputs-$(ECO_LAYOUT_HASH)
ECO_FINISH_HASH := $(call chain_hash,$(ECO_LAYOUT_HASH),flow/finish.tcl scripts/stream_gds.py $(LAYOUT_LATE))
ECO_FINISH_DONE := $(ECO_DIR)/finish/.inputs-$(ECO_FINISH_HASH)

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LAYOUT_DONE)
eco-gds:    $(ECO_FINISH_DONE)

$(ECO_LAYOUT_DONE): | $(ECO_DONE)
	rm -rf $(ECO_DIR)/eco
	mkdir -p $(ECO_DIR)/eco
	BUILD_DIR=$(ECO_DIR) ECO_START_DIR=$(BUILD_DIR) $(call layout_command,eco/pin_stage.tcl) \
	    > $(ECO_DIR)/eco/eco.log 2>&1 || (tail -20 $(ECO_DIR)/eco/eco.log; exit 1)
	touch $@

$(ECO_FINISH_DONE): | $(ECO_LAYOUT_DONE)
	rm -rf $(ECO_DIR)/finish
	mkdir -p $(ECO_DIR)/finish
	BUILD_DIR=$(ECO_DIR) $(call layout_command,flow/finish.tcl) \
	    > $(ECO_DIR)/finish/finish.log 2>&1 || (tail -20 $(ECO_DIR)/finish/finish.log; exit 1)
	touch $@
include eco/checks.mk

# ---------------------------------------------------------------------------
# Hand-off views of the ECO
# ---------------------------------------------------------------------------
# As for release 1.1, with each Liberty corner in a session of its own
ECO_VIEWS_DIR  := $(ECO_DIR)/views
ECO_VIEWS_HASH := $(call chain_hash,$(ECO_FINISH_HASH),flow/views.tcl flow/sdc_view.tcl flow/timing_view.tcl scripts/check_lef.py)
ECO_VIEWS_DONE := $(ECO_VIEWS_DIR)/.inputs-$(ECO_VIEWS_HASH)

.PHONY: eco-views
eco-views: $(ECO_VIEWS_DONE)

$(ECO_VIEWS_DONE): | $(ECO_FINISH_DONE)
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_DIR)/finish/$(DESIGN).gds $(ECO_VIEWS_DIR)/$(DESIGN).gds
	BUILD_DIR=$(ECO_DIR) $(call layout_command,flow/views.tcl) > $(ECO_VIEWS_DIR)/views.log 2>&1 \
	    || (tail -20 $(ECO_VIEWS_DIR)/views.log; exit 1)
	for mode in $(VIEW_MODES); do \
	    BUILD_DIR=$(ECO_DIR) VIEW_MODE=$$mode $(call layout_command,flow/sdc_view.tcl) > $(ECO_VIEWS_DIR)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$$corner $(call layout_command,flow/timing_view.tcl) \
	        > $(ECO_VIEWS_DIR)/timing_$$corner.log 2>&1 || { tail -20 $(ECO_VIEWS_DIR)/timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_lef.py --lef $(ECO_VIEWS_DIR)/$(DESIGN).lef --netlist $(ECO_VIEWS_DIR)/$(DESIGN).v \
	    --def $(ECO_DIR)/finish/$(DESIGN).def --settings flow/settings.tcl
	touch $@

# ---------------------------------------------------------------------------
# Equivalence of the ECO
# ---------------------------------------------------------------------------
# The two jobs of release 1.1, with the patched RTL, its synthesis and the
# ECO's routed netlist
.PHONY: eco-equivalence eco-equivalence-steps
eco-equivalence: $(ECO_FINISH_DONE) $(ECO_SYNTH_DONE)
	$(MAKE) eco-equivalence-steps BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    EQUIVALENCE_NETLIST=$(ECO_DIR)/finish/$(DESIGN).v

eco-equivalence-steps:
	$(equivalence_steps)

# ---------------------------------------------------------------------------
# Continuous integration of the ECO
# ---------------------------------------------------------------------------
# Release 1.2 is the delivered block, so its configuration takes the
# function checks with coverage and mutants, the early sign-off and the
# floorplan and scan check with its own chain table.
.PHONY: eco-ci eco-early
eco-ci:
	$(MAKE) eco-gds
	$(MAKE) eco-checks ECO_CHECKS="check_route check_floorplan"
	$(MAKE) eco-early
	$(MAKE) eco-equivalence
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/$(DESIGN)_eco.function

# Constraints and taps of the ECO's placed and routed database
eco-early: $(ECO_LAYOUT_DONE)
	signoff run signoff/$(DESIGN)_eco.toml --early $(ECO_DIR)/eco/$(DESIGN).def \
	    --out build/signoff/$(DESIGN)_eco.early

# ---------------------------------------------------------------------------
# Picture of the ECO's routed block
# ---------------------------------------------------------------------------
.PHONY: eco-picture
eco-picture: $(ECO_FINISH_DONE)
	BUILD_DIR=$(ECO_DIR) PICTURE_STAGE=finish QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(ECO_DIR)/finish/picture.log 2>&1 || (tail -5 $(ECO_DIR)/finish/picture.log; exit 1)
	convert $(ECO_DIR)/finish/picture_large.png -resize 900x -strip -colors 16 PNG8:doc/images/routed.png
