# ---------------------------------------------------------------------------
# upper_tree_rvt.mk  Deliberate test bug: upper clock tree in RVT
# ---------------------------------------------------------------------------
# Read after the Makefile, whose layout command changes the database that
# check_clock reads: make -f Makefile -f tests/faults/upper_tree_rvt.mk

.PHONY: upper-tree-rvt

upper-tree-rvt:
	FAULT_DATABASE=$(BUILD_DIR)/eco/$(DESIGN).odb $(call layout_command,tests/faults/upper_tree_rvt.tcl)
