# ---------------------------------------------------------------------------
# checks.mk  Own checks and power of the ECO build
# ---------------------------------------------------------------------------

ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECKS     = $(OWN_CHECKS) pin-distance port-skew sample-setup

# The ECO's segments use the 10% spare of the chains, so its chains are held
# to the specification's 500 flops (Lovage-AGC Plan, section 10.6). Its
# utilization counts the start's placement and the cells that it added.
# The ECO starts from release 1.1's routed block, so the stamps of the flow's
# earlier stages never stand in its folder. The recursive calls take them as
# made (-o) and read the ECO's own files instead. The reset run takes the
# synthesis of the patched RTL, which it builds when the sources change.
ECO_CHECK_FLAGS = -o $(ECO_DIR)/place_detail/.inputs-$(PLACE_DETAIL_HASH) -o $(ECO_DIR)/eco/.inputs-$(ECO_HASH) \
    BUILD_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_CHECK_DIR) \
    CHECK_RTL_DIR=$(ECO_SRC)/rtl CHECK_BENCH_DIR=$(ECO_SRC)/tb CHECK_MODEL_DIR=$(ECO_SRC)/model \
    PLACED_DEF=$(ECO_DIR)/eco/$(DESIGN).def FLOORPLAN_CHAINS=$(ECO_DIR)/eco/scan_chains.tsv FLOORPLAN_CHAIN_MAX=500 \
    FLOORPLAN_START="--placed-start $(BUILD_DIR)/place_detail/$(DESIGN).def --routed-start $(BUILD_DIR)/eco/$(DESIGN).def" \
    SCAN_TABLE=$(ECO_DIR)/eco/scan_chains.tsv ROUTE_LOG=$(ECO_DIR)/eco/eco.log \
    CLOCK_CHECK_DB=$(ECO_DIR)/eco/$(DESIGN).odb GAIN_TABLE_PLUSARGS=+gain_latency=9 \
    XCHECK_SYNTH_DIR=$(ECO_DIR)/synth XCHECK_SYNTH_DONE=$(ECO_SYNTH_DONE)

.PHONY: eco-checks eco-power

# Every check runs even after a failure, and any failure fails the target.
eco-checks: $(ECO_SRC_DONE)
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) $(ECO_CHECK_FLAGS) $$check || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Standard-cell and sample-buffer power of each run at both corners, as
# make power gives them for release 1.1
eco-power: $(ECO_SRC_DONE)
	$(MAKE) $(ECO_CHECK_FLAGS) power
