# ---------------------------------------------------------------------------
# port_skew_late_clock.mk  Deliberate test bug: late port register clock
# ---------------------------------------------------------------------------
# Read after the Makefile, whose layout command changes the database that the
# port skew check reads: make -f Makefile -f tests/faults/port_skew_late_clock.mk

.PHONY: port-skew-late-clock

port-skew-late-clock:
	FAULT_DATABASE=$(PORT_SKEW_DB) FAULT_CHAINS=$(SCAN_TABLE) \
	    $(call layout_command,tests/faults/port_skew_late_clock.tcl)
