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

# Sources under test. The ECO points these at its patched copies.
CHECK_RTL_DIR   ?= rtl
CHECK_BENCH_DIR ?= tb
CHECK_MODEL_DIR ?= model

.PHONY: checks reset-xcheck gain-table scan-shift idle-toggles gated-share slvt-share

checks: reset-xcheck gain-table scan-shift idle-toggles gated-share slvt-share

# ---------------------------------------------------------------------------
# Four-state reset run on the synthesized netlist
# ---------------------------------------------------------------------------
# The run takes the synthesized netlist of the sources under test, because the
# RTL takes the else branch of an if on an unknown condition and so hides a
# state that survives reset. Each order starts from unknown state and pulses
# the resets for 10 ns, the first after 20 fabric edges of running clocks. The
# power-up run lets both resets fall after the first fabric edge, before the
# synchronizers and ordinary operation can clear the power-up state. The
# power-on runs hold both resets low from before the first clock edge, in
# functional mode and in test mode, where a fabric reset follows.
XCHECK_RTL_DIR    ?= $(CHECK_RTL_DIR)
XCHECK_SYNTH_DIR  ?= $(BUILD_DIR)/synth
XCHECK_SYNTH_DONE ?= $(SYNTH_DONE)
XCHECK_NETLIST     = $(XCHECK_SYNTH_DIR)/$(DESIGN).v
XCHECK_DIR        ?= $(CHECK_DIR)/reset_xcheck
XCHECK_ORDERS     ?= both,core,fabric core,fabric,both fabric,core,both
XCHECK_POWERUP    ?= both
XCHECK_POWERON    ?= both
XCHECK_TEST       ?= both,fabric
XCHECK_RUNS        = $(XCHECK_ORDERS) $(addprefix powerup:,$(XCHECK_POWERUP)) \
                     $(addprefix poweron:,$(XCHECK_POWERON)) $(addprefix poweron-test:,$(XCHECK_TEST))
XCHECK_PACKAGES    = $(sort $(wildcard $(XCHECK_RTL_DIR)/*_pkg.sv))

reset-xcheck: $(XCHECK_SYNTH_DONE)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	test -s $(XCHECK_NETLIST) || { echo "reset-xcheck: FAIL no netlist $(XCHECK_NETLIST)"; exit 1; }
	ls $(XCHECK_RTL_DIR)/*.sv | sort > $(XCHECK_DIR)/sources.txt
	sort $(XCHECK_SYNTH_DIR)/files.f | cmp -s - $(XCHECK_DIR)/sources.txt \
	    || { echo "reset-xcheck: FAIL $(XCHECK_NETLIST) is not synthesized from $(XCHECK_RTL_DIR)"; exit 1; }
	scripts/kit_cell_models.sh $(XCHECK_DIR)/cells 0.02
	printf '%s\n' $(XCHECK_PACKAGES) $(foreach flavour,R L SL,$(XCHECK_DIR)/cells/asap7_cells_$(flavour).v) \
	    tests/fakeram_256x128.sv $(XCHECK_NETLIST) tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	status=0; \
	for run in $(XCHECK_RUNS); do \
	    case $$run in \
	        powerup:*)      plusargs="+order=$${run#powerup:} +lead=1" ;; \
	        poweron:*)      plusargs="+order=$${run#poweron:} +lead=0" ;; \
	        poweron-test:*) plusargs="+order=$${run#poweron-test:} +lead=0 +test_mode" ;; \
	        *)              plusargs="+order=$$run" ;; \
	    esac; \
	    log=$(XCHECK_DIR)/$$(echo $$run | tr ':' '_').log; \
	    timeout $(CHECK_TIMEOUT) $(call netlist_sim_command,$(XCHECK_DIR)/files.f,reset_xcheck_tb,$$plusargs) \
	        > $$log 2>&1; \
	    result=$$?; \
	    grep -E '^(NOTE|ERROR|XCHECK)' $$log; \
	    if [ $$result -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then \
	        echo "reset-xcheck: FAIL run $$run, exit $$result, see $$log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
	@echo "reset-xcheck: PASS runs $(strip $(XCHECK_RUNS)) of $(XCHECK_NETLIST)"

# ---------------------------------------------------------------------------
# Gain-table write against idle chains
# ---------------------------------------------------------------------------
GAIN_TABLE_RTL_DIR ?= $(CHECK_RTL_DIR)
GAIN_TABLE_PLUSARGS ?=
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
	timeout $(CHECK_TIMEOUT) $(call xcheck_sim_command,$(GAIN_TABLE_DIR)/files.f,gain_table_tb,$(GAIN_TABLE_PLUSARGS)) \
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
# The traced bench takes some 20 minutes to compile, past CHECK_TIMEOUT.
TOGGLE_BUILD_TIMEOUT ?= 2400
TOGGLE_BENCH  = $(sort $(wildcard $(CHECK_MODEL_DIR)/*.sv)) $(sort $(wildcard $(CHECK_BENCH_DIR)/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(CHECK_BENCH_DIR)/*.sv)))
TOGGLE_RTL    = $(sort $(wildcard $(CHECK_RTL_DIR)/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))

idle-toggles:
	mkdir -p $(TOGGLE_DIR)
	test -f $(CHECK_BENCH_DIR)/lovage_agc_tb.sv
	printf '%s\n' $(TOGGLE_RTL) $(TOGGLE_BENCH) tests/idle_toggles.vlt tests/idle_toggles_tb.sv \
	    > $(TOGGLE_DIR)/files.f
	timeout $(TOGGLE_BUILD_TIMEOUT) verilator --binary --timing --trace -Wno-fatal -j $(CHECK_THREADS) --threads 1 \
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
	$(PYTHON) scripts/idle_toggles.py --vcd $(TOGGLE_DIR)/$(TOGGLE_TEST).vcd --rtl $(CHECK_RTL_DIR) --marker configured \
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

# ---------------------------------------------------------------------------
# Sample-pin registers beside their pins
# ---------------------------------------------------------------------------
# The distance runs from the pin shape to the nearest point of the register's
# cell on the finished layout.
PIN_DISTANCE_DEF   ?= $(BUILD_DIR)/finish/$(DESIGN).def
PIN_DISTANCE_MAX   ?= 20
PIN_DISTANCE_COUNT ?= 291

.PHONY: pin-distance port-skew sample-setup

pin-distance:
	$(PYTHON) scripts/pin_distance.py --def $(PIN_DISTANCE_DEF) $(addprefix --lef ,$(SHARE_LEF)) \
	    --count $(PIN_DISTANCE_COUNT) --max-um $(PIN_DISTANCE_MAX)

# ---------------------------------------------------------------------------
# Port-register skew at every corner
# ---------------------------------------------------------------------------
# PORT_SKEW_SPEF is the stem of each corner's parasitics. The kit has a single
# set of extraction rules, so the typical corner reads the slow file, which is
# the same as the fast one.
PORT_SKEW_DB      ?= $(BUILD_DIR)/eco/$(DESIGN).odb
PORT_SKEW_SPEF    ?= $(BUILD_DIR)/finish/$(DESIGN)
PORT_SKEW_LIMIT   ?= 28
PORT_SKEW_CORNERS := slow typical fast
PORT_SKEW_DIR     ?= $(CHECK_DIR)/port_skew

port-skew:
	mkdir -p $(PORT_SKEW_DIR)
	status=0; \
	for corner in $(PORT_SKEW_CORNERS); do \
	    spef=$(PORT_SKEW_SPEF)_$$(echo $$corner | sed 's/typical/slow/').spef; \
	    PORT_SKEW_CORNER=$$corner PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) PORT_SKEW_DB=$(PORT_SKEW_DB) \
	        PORT_SKEW_SPEF=$$spef PORT_SKEW_CHAINS=$(SCAN_TABLE) PORT_SKEW_FILE=$(PORT_SKEW_DIR)/$$corner.rpt \
	        timeout $(CHECK_TIMEOUT) $(call layout_command,scripts/port_skew.tcl) \
	        > $(PORT_SKEW_DIR)/$$corner.log 2>&1; \
	    result=$$?; \
	    grep -E '^(corner|registers|skew_ps|result|port_skew:)' $(PORT_SKEW_DIR)/$$corner.log; \
	    if [ $$result -ne 0 ]; then \
	        echo "port-skew: FAIL at $$corner, see $(PORT_SKEW_DIR)/$$corner.log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Setup slack from the sample pins
# ---------------------------------------------------------------------------
SAMPLE_SETUP_DB    ?= $(BUILD_DIR)/eco/$(DESIGN).odb
SAMPLE_SETUP_SPEF  ?= $(BUILD_DIR)/finish/$(DESIGN)_slow.spef
SAMPLE_SETUP_LIMIT ?= 100
SAMPLE_SETUP_DIR   ?= $(CHECK_DIR)/sample_setup

sample-setup:
	mkdir -p $(SAMPLE_SETUP_DIR)
	SAMPLE_SETUP_LIMIT=$(SAMPLE_SETUP_LIMIT) SAMPLE_SETUP_DB=$(SAMPLE_SETUP_DB) SAMPLE_SETUP_SPEF=$(SAMPLE_SETUP_SPEF) \
	    SAMPLE_SETUP_FILE=$(SAMPLE_SETUP_DIR)/slow.rpt \
	    timeout $(CHECK_TIMEOUT) $(call layout_command,scripts/sample_setup.tcl) > $(SAMPLE_SETUP_DIR)/slow.log 2>&1; \
	status=$$?; \
	grep -E '^(pins|worst_slack_ps|below_limit|  smp|result|sample_setup:)' $(SAMPLE_SETUP_DIR)/slow.log; \
	if [ $$status -ne 0 ]; then \
	    echo "sample-setup: FAIL see $(SAMPLE_SETUP_DIR)/slow.log"; \
	    exit 1; \
	fi
