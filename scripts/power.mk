# ---------------------------------------------------------------------------
# power.mk  Power of the three runs, ratios and groups
# ---------------------------------------------------------------------------

include tools/power.mk

DESIGN        ?= lovage_agc
BUILD_DIR     ?= build/$(DESIGN)
PYTHON        ?= python3
CHECK_DIR     ?= build/checks
POWER_TIMEOUT ?= 3000

# Sources of the runs. The ECO points these at its patched copies.
CHECK_RTL_DIR   ?= rtl
CHECK_BENCH_DIR ?= tb
CHECK_MODEL_DIR ?= model

.PHONY: power-ratios power

# ---------------------------------------------------------------------------
# Layout and limits
# ---------------------------------------------------------------------------
# The finished database after the ECO. The kit has a single set of extraction
# rules, so the slow and fast parasitics of that stage are the same file. An
# empty POWER_SPEF estimates parasitics from placement instead.
POWER_DEF   ?= $(BUILD_DIR)/finish/$(DESIGN).def
POWER_SPEF  ?= $(BUILD_DIR)/finish/$(DESIGN)_slow.spef
POWER_DIR   ?= $(CHECK_DIR)/power_ratios

POWER_RUNS          := workload one_link idle
POWER_CORNERS       := typical slow
POWER_SCOPE         := power_trace_tb/bench/dut
POWER_IDLE_MAX      := 18
POWER_ONE_LINK_MAX  := 48
POWER_ANNOTATED_MIN := 95

# The idle window starts after the gain loop has settled on noise and ends
# before the bench turns link 2 off at about 15 us.
POWER_IDLE_SETTLE_NS ?= 2000
POWER_IDLE_LENGTH_NS ?= 4000

POWER_BENCH = $(sort $(wildcard $(CHECK_MODEL_DIR)/*.sv)) $(sort $(wildcard $(CHECK_BENCH_DIR)/*_pkg.sv)) \
              $(CHECK_BENCH_DIR)/lovage_agc_tb.sv tests/power_trace_tb.sv
POWER_RTL   = $(sort $(wildcard $(CHECK_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv))) \
              $(sort $(wildcard $(CHECK_BENCH_DIR)/*_ASAP7_75t_*.sv)) $(CHECK_BENCH_DIR)/fakeram_256x128.sv
POWER_CELLS = $(foreach flavour,R L SL,$(POWER_DIR)/cells/asap7_cells_$(flavour).v)

# $(call power_parallel,COMMAND) runs COMMAND once for each run (as $$run)
# side by side and fails if any of them fails.
define power_parallel
	pids=""; \
	for run in $(POWER_RUNS); do \
	    ( $(1) ) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do \
	    wait $$pid || status=1; \
	done; \
	exit $$status
endef

# ---------------------------------------------------------------------------
# Traces and net activity
# ---------------------------------------------------------------------------
# The stamp is named after the layout and parasitics, so that another layout
# starts the folder afresh. Each netlist run goes on to the bench's end, so its
# trace is cut at $$dumpoff. What follows would stretch the trace to the end of
# the run.
POWER_KEY      := $(firstword $(shell echo "$(abspath $(POWER_DEF)) $(abspath $(POWER_SPEF))" | sha256sum))
POWER_ACTIVITY := $(POWER_DIR)/activity-$(POWER_KEY)
POWER_TOOLS     = tools/power.mk scripts/power_netlist.tcl scripts/kit_cell_models.sh

$(POWER_ACTIVITY): $(POWER_DEF) $(POWER_SPEF) $(POWER_RTL) $(POWER_BENCH) $(POWER_TOOLS)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)/rtl $(POWER_DIR)/netlist
	@echo "power: layout $(POWER_DEF), parasitics $(if $(POWER_SPEF),$(POWER_SPEF),estimated from placement)"

	# Netlist of the layout
	POWER_DEF=$(POWER_DEF) POWER_NETLIST=$(POWER_DIR)/netlist/$(DESIGN).v \
	    openroad -no_init -threads 1 -exit scripts/power_netlist.tcl > $(POWER_DIR)/netlist/netlist.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/netlist/netlist.log; exit 1; }
	scripts/kit_cell_models.sh $(POWER_DIR)/cells 0.02
	printf '%s\n' $(POWER_RTL) $(POWER_BENCH) > $(POWER_DIR)/rtl/files.f
	printf '%s\n' $(POWER_CELLS) $(CHECK_BENCH_DIR)/fakeram_256x128.sv $(POWER_DIR)/netlist/$(DESIGN).v \
	    $(sort $(wildcard $(CHECK_RTL_DIR)/*_pkg.sv)) $(POWER_BENCH) > $(POWER_DIR)/netlist/files.f

	# Windows from the RTL runs
	$(call power_parallel,timeout $(POWER_TIMEOUT) \
	    $(call power_sim_command,$(POWER_DIR)/rtl/files.f,power_trace_tb,+test=$$run +period_ns=0.625) \
	    > $(POWER_DIR)/rtl/$$run.log 2>&1)
	for run in $(POWER_RUNS); do \
	    $(PYTHON) scripts/power_ratios.py window --log $(POWER_DIR)/rtl/$$run.log --run $$run \
	        --idle-settle-ns $(POWER_IDLE_SETTLE_NS) --idle-length-ns $(POWER_IDLE_LENGTH_NS) \
	        > $(POWER_DIR)/$$run.window || { cat $(POWER_DIR)/$$run.window; exit 1; }; \
	    echo "power: $$run window $$(cat $(POWER_DIR)/$$run.window) ns"; \
	done

	# Netlist runs traced over their windows
	$(call power_parallel,read from to < $(POWER_DIR)/$$run.window; \
	    timeout $(POWER_TIMEOUT) \
	    $(call power_sim_command,$(POWER_DIR)/netlist/files.f,power_trace_tb,+test=$$run +period_ns=0.625 \
	        +trace=$(POWER_DIR)/netlist/$$run.raw.vcd +trace_from_ns=$$from +trace_to_ns=$$to) \
	    > $(POWER_DIR)/netlist/$$run.log 2>&1)

	for run in $(POWER_RUNS); do \
	    sed '/^\$$dumpoff/,$$d' $(POWER_DIR)/netlist/$$run.raw.vcd > $(POWER_DIR)/netlist/$$run.vcd || exit 1; \
	    rm $(POWER_DIR)/netlist/$$run.raw.vcd; \
	done

	# Net activity of each trace
	$(call power_parallel,read from to < $(POWER_DIR)/$$run.window; \
	    $(PYTHON) scripts/power_ratios.py activity --run $$run --trace $(POWER_DIR)/netlist/$$run.vcd \
	        --scope $(POWER_SCOPE) --window $$from $$to --out $(POWER_DIR)/$$run.activity.tcl \
	        > $(POWER_DIR)/$$run.activity.log 2>&1; \
	    status=$$?; cat $(POWER_DIR)/$$run.activity.log; exit $$status)
	touch $@

# ---------------------------------------------------------------------------
# Power of one run at one corner
# ---------------------------------------------------------------------------
# RUN.CORNER.power.log holds the design power, the activity annotation and the
# group tables. Reports of several runs go side by side with make -j.
$(POWER_DIR)/%.power.log: $(POWER_ACTIVITY) scripts/power_report.tcl scripts/power_groups.tcl
	POWER_CORNER=$(subst .,,$(suffix $*)) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	    POWER_ACTIVITY=$(POWER_DIR)/$(basename $*).activity.tcl \
	    openroad -no_init -threads 1 -exit scripts/power_report.tcl > $@.part 2>&1 \
	    || { tail -5 $@.part; echo "power: FAIL the report of $* stopped, see $@.part"; exit 1; }
	mv $@.part $@

# $(call power_run_arguments,CORNER) gives the judge each run with its files.
power_run_arguments = $(foreach run,$(POWER_RUNS),--run $(run),$(POWER_DIR)/$(run).$(1).power.log,$(POWER_DIR)/netlist/$(run).log,$(POWER_DIR)/rtl/$(run).log,$(POWER_DIR)/netlist/$(run).vcd,$$(tr ' ' ',' < $(POWER_DIR)/$(run).window))

# ---------------------------------------------------------------------------
# Power ratios
# ---------------------------------------------------------------------------
power-ratios: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).typical.power.log)
	$(PYTHON) scripts/power_ratios.py judge --idle-max $(POWER_IDLE_MAX) --one-link-max $(POWER_ONE_LINK_MAX) \
	    --annotated-min $(POWER_ANNOTATED_MIN) $(call power_run_arguments,typical)

# ---------------------------------------------------------------------------
# Power at both corners
# ---------------------------------------------------------------------------
power: $(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).$(corner).power.log))
	$(PYTHON) scripts/power_ratios.py report --annotated-min $(POWER_ANNOTATED_MIN) \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner) $(call power_run_arguments,$(corner))) \
	    > $(POWER_DIR)/power.rpt.part; \
	status=$$?; cat $(POWER_DIR)/power.rpt.part; \
	[ $$status -eq 0 ] && mv $(POWER_DIR)/power.rpt.part $(POWER_DIR)/power.rpt
