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
