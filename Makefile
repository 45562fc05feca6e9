# ---------------------------------------------------------------------------
# Makefile  Build of lovage_agc from RTL to placement
# ---------------------------------------------------------------------------

DESIGN    := lovage_agc
THREADS   ?= 4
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
.PHONY: all synth floorplan pdn place check_floorplan clean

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
# Checks
# ---------------------------------------------------------------------------
check_floorplan: $(PLACE_DETAIL_DONE)
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place_detail/$(DESIGN).def \
	    --settings flow/settings.tcl --chains $(BUILD_DIR)/scan_stitch/scan_chains.tsv

clean:
	rm -rf $(BUILD_DIR)
