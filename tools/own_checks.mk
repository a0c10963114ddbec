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

# EQUIVALENCE FROM RESET
# $(1) is the netlist, $(2) the work folder, $(3) the reset as NAME=VALUE and
# $(4) the cycles it is held. Both designs are compared only after the reset,
# for a change whose registers differ in states that the reset never reaches.

# Registers that the reset leaves unset may start as the checker chooses after
# it. The partition's register bank and pipeline data have no reset, and the
# mutant does not touch them. Every register of the CORDIC is reset.
vla_partition_unset_registers := chosen_after_reset
vla_cordic_unset_registers := fixed

define PROVE_EQUIVALENCE_FROM_RESET
@rm -f $@
@rm -rf $(2)
@mkdir -p $(2)/in
@echo "equivalence of $(1) from $(3)"
@$(GATESYN) ref --top $* $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(addprefix --blackbox ,$($*_blackbox)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $($*_files) \
	> $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
@cp $(1) $(2)/in/net.v
@cp -r $(@D)/stages $(2)/in/stages
@sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	-e "s|@CLOCKS@|$(call quoted_list,$($*_clocks))|" \
	-e "s|@CONTROL_RULE@|$(if $(word 2,$($*_clocks)),off,on)|" \
	-e "s|@RESET@|$(subst =,: ,$(3))|" -e "s|@RESET_CYCLES@|$(4)|" -e "s|@UNSET_REGISTERS@|$($*_unset_registers)|" \
	-e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	tools/eqcheck_reset.job > $(2)/job.yaml
@cd "$$(realpath $(2))"; status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || tail -n 20 run.log; exit $$status
@grep -h 'Verdict' $(2)/run.log > $@
endef

# Registers that no reset sets start from the seed's values, as in sign-off's
# activity run.
define SIMULATE_RTL_TWO_STATE
$(POPPY) sim --timescale 1ns/1ps --seed $(CHECK_SEED) --two-state=random:$(CHECK_SEED) --top $(2) -f $(1) $(3) > $(4) 2>&1
endef
