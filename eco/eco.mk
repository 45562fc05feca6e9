# ---------------------------------------------------------------------------
# eco.mk  Sample-pin stage of release 1.2 on release 1.1's routed block
# ---------------------------------------------------------------------------

ECO_DIR      := build/$(DESIGN)_eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/sample_pin_stage.patch $(wildcard eco/bench.patch)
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
