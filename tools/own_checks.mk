# SIMULATION OF THE PROJECT'S OWN CHECKS
# $(1) is the file list, $(2) the testbench top, $(3) defines and plusargs,
# $(4) the log. Both run in four states from an unknown start.
POPPY ?= poppy
CHECK_SEED := 1

# The placed netlist runs on the kit's cell models with their timing off.
define SIMULATE_NETLIST
$(POPPY) sim -nospecify --timescale 1ns/10ps --seed $(CHECK_SEED) --top $(2) -f $(1) $(3) > $(4) 2>&1
endef

# Some RTL files carry no time unit of their own.
define SIMULATE_RTL
$(POPPY) sim --timescale 1ns/1ps --seed $(CHECK_SEED) --top $(2) -f $(1) $(3) > $(4) 2>&1
endef
