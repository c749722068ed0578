# FOUR-STATE RESET SIMULATION
# Poppy runs the reset bench from an unknown state, on the RTL or on a netlist with the kit's cell models.
# The check script appends the file list to these commands.
XCHECK_SEED ?= 1
XCHECK_SIMULATE = poppy sim --seed $(XCHECK_SEED) --top twister_xcheck_tb -f
XCHECK_SIMULATE_NETLIST = poppy sim --seed $(XCHECK_SEED) -nospecify --top twister_xcheck_tb -f
