# ---------------------------------------------------------------------------
# checks.mk  Simulator command lines of the project checks
# ---------------------------------------------------------------------------

POPPY         ?= poppy
CHECK_THREADS ?= 2

# Four-state RTL run: $(call xcheck_sim_command,FILE_LIST,TOP,PLUSARGS)
xcheck_sim_command = $(POPPY) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) --seed 1 $(3)

# Netlist run from X on the kit's cell models, with no delays or timing checks:
# $(call netlist_sim_command,FILE_LIST,TOP,PLUSARGS)
netlist_sim_command = $(POPPY) sim -f $(1) --top $(2) -nospecify -notimingchecks \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 $(3)
