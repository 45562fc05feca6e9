# ---------------------------------------------------------------------------
# power.mk  Simulator command lines of the power ratios
# ---------------------------------------------------------------------------

POPPY         ?= poppy
POWER_THREADS ?= 3

# Bench run under the traced top from a random two-state start of the design,
# since a netlist from unknown state keeps the bus outputs unknown through
# reset in four states: $(call power_sim_command,FILE_LIST,TOP,PLUSARGS)
power_sim_command = $(POPPY) sim -f $(1) --top $(2) --timescale-override 1ns/1ps -nospecify -notimingchecks \
    --two-state=random:1 --two-state-module $(DESIGN) --threads 1 --build-threads 1 --seed 1 $(3)
