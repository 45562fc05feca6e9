# ---------------------------------------------------------------------------
# tools.mk  Tool binaries and their command lines
# ---------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis: $(call synth_command,OUT_DIR,SDC,FILE_LIST)
synth_command = $(GATESYN) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Layout stage: $(call layout_command,SCRIPT)
layout_command = $(LAYPNR) -threads $(THREADS) -exit $(1)

# Installed tools, checked before a CI run
.PHONY: check-tools
check-tools:
	@for program in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$program >/dev/null 2>&1 || { echo "missing program: $$program"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The proof runs in two jobs. eqcheck_synth.yaml proves the synthesized netlist
# against the RTL with the stages and hints of synthesis. eqcheck_placed.yaml
# proves the routed netlist against the synthesized one register by register.
# The placed netlist against the RTL in one job found no relation for the
# scan flops within 1,500 s.
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path of the build folder with its inputs in
# in/. scan_out leaves the reference and copies of both netlists, and the
# jobs hold scan_en at 0.
EQUIVALENCE_DIR  = $(shell realpath -m $(BUILD_DIR))/equivalence
EQUIVALENCE_LIBS = $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                     OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib, \
                     $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# $(call without_scan_out,NETLIST,COPY)
define without_scan_out
	perl -0777 -pe 's{(module\s+\w+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$ports$$tail"}se; s/^(\s*)output(\s*\[\d+:0\]\s*)scan_out;/$$1wire$$2scan_out;/m' \
	    $(1) > $(2)
	grep -q '^ *wire \[[0-9]*:0\] scan_out;' $(2) || (echo "scan_out was not taken off $(2)"; exit 1)
endef

# $(call equivalence_job,NAME)
define equivalence_job
	cp tools/eqcheck_$(1).yaml $(EQUIVALENCE_DIR)/$(1).yaml
	cd $(EQUIVALENCE_DIR) && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1 \
	    || (grep -v 'search is at work' $(EQUIVALENCE_DIR)/$(1).out | tail -8; exit 1)
	grep 'Verdict' $(EQUIVALENCE_DIR)/$(1).out
endef

define equivalence_steps
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in/lib
	for lib in $(EQUIVALENCE_LIBS); do \
	    case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(EQUIVALENCE_DIR)/in/lib/$$(basename $$lib .gz) || exit 1; \
	done
	$(GATESYN) ref --top $(DESIGN) --threads $(THREADS) \
	    --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --lib $(EQUIVALENCE_DIR)/in/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
	    --lib $(EQUIVALENCE_DIR)/in/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
	    --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/reference.findings \
	    -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || (tail -5 $(EQUIVALENCE_DIR)/reference.log; exit 1)
	$(call without_scan_out,$(BUILD_DIR)/synth/$(DESIGN).v,$(EQUIVALENCE_DIR)/in/synthesized.v)
	$(call without_scan_out,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR)/in/final.v)
	cp -r $(BUILD_DIR)/synth/hints $(EQUIVALENCE_DIR)/in/hints
	$(call equivalence_job,synth)
	$(call equivalence_job,final)
endef
