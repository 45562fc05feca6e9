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

# Lines of the router's log that end a command and state the overflow of a
# global routing, for the route check
ROUTE_LOG_FORMAT = --command-end '^\[INFO LPN-0001\] (?P<command>\w+): wall' --global-router global_route \
    --overflow '^\[INFO GRT-9038\] Overflow(?: of the first routes)?: (?P<tracks>\d+) tracks on (?P<edges>\d+) gcell edges' \
    --overflow '^\[INFO GRT-0752\] Incremental routing of \d+ nets left an overflow of (?P<tracks>\d+)\.' \
    --overflow '^\[INFO GRT-9010\] (?P<edges>\d+) gcell edges exceed the adjusted capacity by (?P<tracks>\d+) tracks' \
    --overflow '^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(?P<tracks>\d+)\s*$$'
