# ---------------------------------------------------------------------------
# power_case.mk  Power-ratio judgement of a constructed case
# ---------------------------------------------------------------------------
# Read after the Makefile, whose power.mk gives the limits:
# make -f Makefile -f tests/faults/power_case.mk power-case
# The case in power_case/ holds constructed reports, not figures of the design.
# Its power reports are written by power_case/make_case.py from the typical
# reports of a routed run (make ... power-case-reports). Every run shares one
# netlist log, one trace and one window.

POWER_CASE        := tests/faults/power_case
POWER_CASE_WINDOW := 1000,2000

.PHONY: power-case power-case-reports

power-case:
	$(PYTHON) scripts/power_ratios.py judge --idle-max $(POWER_IDLE_MAX) --one-link-max $(POWER_ONE_LINK_MAX) \
	    --annotated-min $(POWER_ANNOTATED_MIN) \
	    $(foreach run,$(POWER_RUNS),--run $(run),$(POWER_CASE)/$(run).power.log,$(POWER_CASE)/netlist.log,$(POWER_CASE)/netlist.log,$(POWER_CASE)/trace.vcd,$(POWER_CASE_WINDOW))

# Reports of the case
power-case-reports:
	$(PYTHON) $(POWER_CASE)/make_case.py $(foreach run,idle one_link workload,$(POWER_DIR)/$(run).typical.power.log) \
	    $(POWER_CASE)
