# ---------------------------------------------------------------------------
# checks.mk  Project checks beyond the sign-off command
# ---------------------------------------------------------------------------

include tools/checks.mk

DESIGN        ?= lovage_agc
BUILD_DIR     ?= build/$(DESIGN)
PYTHON        ?= python3
CHECK_DIR     ?= build/checks
CHECK_TIMEOUT ?= 900
CHECK_THREADS ?= 2

.PHONY: checks reset-xcheck gain-table scan-shift idle-toggles gated-share slvt-share

checks: reset-xcheck gain-table scan-shift idle-toggles gated-share slvt-share

# ---------------------------------------------------------------------------
# Four-state reset run
# ---------------------------------------------------------------------------
# Each order starts from unknown state and pulses the resets for 10 ns.
XCHECK_RTL_DIR ?= rtl
XCHECK_DIR     ?= $(CHECK_DIR)/reset_xcheck
XCHECK_ORDERS  := both,core,fabric core,fabric,both fabric,core,both
XCHECK_RTL      = $(sort $(wildcard $(XCHECK_RTL_DIR)/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))

reset-xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	scripts/kit_cell_models.sh $(CHECK_DIR)/cells
	printf '%s\n' $(XCHECK_RTL) $(CHECK_DIR)/cells/asap7_cells_L.v tests/fakeram_256x128.sv \
	    tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	test -s $(XCHECK_DIR)/files.f && test -f $(XCHECK_RTL_DIR)/$(DESIGN).sv
	for order in $(XCHECK_ORDERS); do \
	    log=$(XCHECK_DIR)/$$order.log; \
	    timeout $(CHECK_TIMEOUT) $(call xcheck_sim_command,$(XCHECK_DIR)/files.f,reset_xcheck_tb,+order=$$order) \
	        > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(NOTE|ERROR|XCHECK)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then \
	        echo "reset-xcheck: FAIL order $$order, exit $$status, see $$log"; \
	        exit 1; \
	    fi; \
	done
	@echo "reset-xcheck: PASS no unknown control output after any reset of $(XCHECK_RTL_DIR)"

# ---------------------------------------------------------------------------
# Gain-table write against idle chains
# ---------------------------------------------------------------------------
GAIN_TABLE_RTL_DIR ?= rtl
GAIN_TABLE_DIR     ?= $(CHECK_DIR)/gain_table
GAIN_TABLE_RTL      = $(sort $(wildcard $(GAIN_TABLE_RTL_DIR)/*_pkg.sv)) \
                      $(filter-out %_pkg.sv,$(sort $(wildcard $(GAIN_TABLE_RTL_DIR)/*.sv)))

gain-table:
	rm -rf $(GAIN_TABLE_DIR)
	mkdir -p $(GAIN_TABLE_DIR)
	scripts/kit_cell_models.sh $(CHECK_DIR)/cells
	printf '%s\n' $(GAIN_TABLE_RTL) $(CHECK_DIR)/cells/asap7_cells_L.v tests/fakeram_256x128.sv \
	    tests/gain_table_tb.sv > $(GAIN_TABLE_DIR)/files.f
	test -f $(GAIN_TABLE_RTL_DIR)/$(DESIGN).sv && test -f $(GAIN_TABLE_RTL_DIR)/link_agc.sv
	timeout $(CHECK_TIMEOUT) $(call xcheck_sim_command,$(GAIN_TABLE_DIR)/files.f,gain_table_tb,) \
	    > $(GAIN_TABLE_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(NOTE|ERROR|GAIN)' $(GAIN_TABLE_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GAIN TABLE PASS' $(GAIN_TABLE_DIR)/run.log; then \
	    echo "gain-table: FAIL exit $$status, see $(GAIN_TABLE_DIR)/run.log"; \
	    exit 1; \
	fi
	@echo "gain-table: PASS idle chains keep their codes over table writes in $(GAIN_TABLE_RTL_DIR)"

# ---------------------------------------------------------------------------
# Scan shift through every chain of the routed netlist
# ---------------------------------------------------------------------------
# The clock-tree stage reorders the chains and writes the table that the
# routed netlist follows.
SCAN_NETLIST ?= $(BUILD_DIR)/finish/$(DESIGN).v
SCAN_TABLE   ?= $(BUILD_DIR)/cts/scan_chains.tsv
SCAN_COUNT   ?= 44
SCAN_DIR     ?= $(CHECK_DIR)/scan_shift

# Flop outputs get 20 ps so that captures behind clock gates take the old value.
scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	scripts/kit_cell_models.sh $(CHECK_DIR)/cells_shift 0.02
	printf '%s\n' $(CHECK_DIR)/cells_shift/asap7_cells_R.v $(CHECK_DIR)/cells_shift/asap7_cells_L.v \
	    $(CHECK_DIR)/cells_shift/asap7_cells_SL.v tests/fakeram_256x128.sv $(SCAN_NETLIST) \
	    +incdir+$(SCAN_DIR) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(PYTHON) scripts/scan_chain_table.py --chains $(SCAN_TABLE) --netlist $(SCAN_NETLIST) \
	    --count $(SCAN_COUNT) --output $(SCAN_DIR)/scan_chains.svh; \
	table=$$?; \
	test -s $(SCAN_DIR)/scan_chains.svh || { echo "scan-shift: FAIL no chain lengths from $(SCAN_TABLE)"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) $(call netlist_sim_command,$(SCAN_DIR)/files.f,scan_shift_tb,) \
	    > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|SCAN)|rror' $(SCAN_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log; then \
	    echo "scan-shift: FAIL exit $$status, see $(SCAN_DIR)/run.log"; \
	    exit 1; \
	fi; \
	if [ $$table -ne 0 ]; then \
	    echo "scan-shift: FAIL $(SCAN_TABLE) does not follow the scan inputs of $(SCAN_NETLIST)"; \
	    exit 1; \
	fi
	@echo "scan-shift: PASS every chain of $(SCAN_NETLIST) shifts intact"

# ---------------------------------------------------------------------------
# Engine and derotator input toggles in the idle run
# ---------------------------------------------------------------------------
# The bench runs under a traced top in tests/, since the bench itself writes
# no files. The derotator gates its own clocks, so its clock port is listed
# but not counted.
TOGGLE_TEST  ?= idle
TOGGLE_DIR   ?= $(CHECK_DIR)/idle_toggles
TOGGLE_BENCH  = $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))
TOGGLE_RTL    = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

idle-toggles:
	mkdir -p $(TOGGLE_DIR)
	test -f tb/lovage_agc_tb.sv
	printf '%s\n' $(TOGGLE_RTL) $(TOGGLE_BENCH) tests/idle_toggles.vlt tests/idle_toggles_tb.sv \
	    > $(TOGGLE_DIR)/files.f
	timeout $(CHECK_TIMEOUT) verilator --binary --timing --trace -Wno-fatal -j $(CHECK_THREADS) --threads 1 \
	    --top-module idle_toggles_tb -f $(TOGGLE_DIR)/files.f --Mdir $(TOGGLE_DIR)/obj -o sim \
	    > $(TOGGLE_DIR)/build.log 2>&1 || { tail -20 $(TOGGLE_DIR)/build.log; exit 1; }
	rm -f $(TOGGLE_DIR)/$(TOGGLE_TEST).vcd
	timeout $(CHECK_TIMEOUT) $(TOGGLE_DIR)/obj/sim +test=$(TOGGLE_TEST) +period_ns=0.625 \
	    +trace=$(TOGGLE_DIR)/$(TOGGLE_TEST).vcd > $(TOGGLE_DIR)/$(TOGGLE_TEST).log 2>&1; \
	status=$$?; \
	grep -E 'BENCH|rror' $(TOGGLE_DIR)/$(TOGGLE_TEST).log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(TOGGLE_DIR)/$(TOGGLE_TEST).log | grep -v '^$$' | tail -1)" != "BENCH PASS" ]; then \
	    echo "idle-toggles: FAIL the $(TOGGLE_TEST) run did not pass, see $(TOGGLE_DIR)/$(TOGGLE_TEST).log"; \
	    exit 1; \
	fi
	$(PYTHON) scripts/idle_toggles.py --vcd $(TOGGLE_DIR)/$(TOGGLE_TEST).vcd --rtl rtl --marker configured \
	    --free-clock derotator.clk

# ---------------------------------------------------------------------------
# Gated flop share and SLVT share of the layout
# ---------------------------------------------------------------------------
SHARE_DEF ?= $(BUILD_DIR)/finish/$(DESIGN).def
SHARE_LEF  = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

gated-share:
	$(PYTHON) scripts/cell_shares.py --def $(SHARE_DEF) $(addprefix --lef ,$(SHARE_LEF)) \
	    --clock clk_core --gated-min 92

slvt-share:
	$(PYTHON) scripts/cell_shares.py --def $(SHARE_DEF) $(addprefix --lef ,$(SHARE_LEF)) --slvt-max 32
