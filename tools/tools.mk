GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
POPPY := poppy

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(EQCHECK) --version 2>&1)

# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

slow_libs = $(foreach flavor,$(1),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)

SYNTH_FLAVORS := RVT LVT SLVT
SLOW_LIBS := $(strip $(call slow_libs,$(SYNTH_FLAVORS)))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib

# Scan flops come in after the floorplan, and clock gates only where the RTL
# places them. Flops and latches without a scan twin are barred, so every
# register can be swapped to SDFH. DFFASRHQN stays for the synchronizers.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# SYNTHESIS
SYNTH_THREADS := 6
SYNTH_EFFORT := medium
SDC_HELPER_DIR := /opt/signoff

SYNTH_SETTINGS = $(TOOL_VERSIONS) | $(SLOW_LIBS) $(MACRO_LIBS) | $(DONT_USE) | $(SYNTH_EFFORT)
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk $(SDC_HELPER_DIR)/sdc.tcl

define SYNTHESIZE
@rm -f $(@D)/synth.next.v
@echo "synthesis of $*"
@$(GATESYN) tools/synth.tcl top $* out $(@D) netlist $(@D)/synth.next.v \
	sdc $($*_sdc) sdc_dir $(SDC_HELPER_DIR) \
	threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) libraries '$(SLOW_LIBS)' macros '$(MACRO_LIBS)' \
	dont_use '$(DONT_USE)' blackbox '$($*_blackbox)' files '$($*_files)' \
	> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
@grep -h 'FLOW-040' $(@D)/synth.log
@cat $(@D)/synth_flavors.txt
endef

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/.
EQCHECK_THREADS := 6
EQCHECK_WALL_S := 3600

EQUIVALENCE_SETTINGS = $(TOOL_VERSIONS) | $(SLOW_LIBS) $(MACRO_LIBS) | $(EQCHECK_WALL_S)
EQUIVALENCE_INPUTS := tools/eqcheck.job tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,
comma_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
quoted_list = $(call comma_list,$(foreach word,$(1),'$(word)'))

# $(1) is the netlist, $(2) the work folder, $(3) outputs that the netlist
# adds to the RTL, and $(4) the inputs held constant. The added outputs are
# taken off the reference and off a copy of the netlist.
define PROVE_EQUIVALENCE
@rm -f $@
@rm -rf $(2)
@mkdir -p $(2)/in
@echo "equivalence of $(1)"
@$(GATESYN) ref --top $* $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(addprefix --blackbox ,$($*_blackbox)) $(addprefix --remove-port ,$(3)) \
	--findings $(2)/in/ref.findings -o $(2)/in/ref.v $($*_files) \
	> $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
@cp $(1) $(2)/in/net.v
$(foreach port,$(3),$(call remove_output,$(port),$(2)/in/net.v))
@cp -r $(@D)/stages $(2)/in/stages
@sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	-e "s|@CLOCKS@|$(call quoted_list,$($*_clocks))|" \
	-e "s|@CONTROL_RULE@|$(if $(word 2,$($*_clocks)),off,on)|" \
	-e "s|@CONSTANTS@|$(subst =,: ,$(call comma_list,$(4)))|" \
	-e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	tools/eqcheck.job > $(2)/job.yaml
@cd "$$(realpath $(2))"; status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || tail -n 20 run.log; exit $$status
@grep -h 'Verdict' $(2)/run.log > $@
endef

# A proof that must find a difference passes only on the checker's verdict of
# one, read from its log $(1): a proof that gives no answer does not pass.
define PROOF_FOUND_DIFFERENCE
grep -h 'Verdict: NOT-EQUIVALENT' $(1)
endef

# An output port of the written netlist becomes a plain wire. The edit is
# checked, so a change in the writer's layout stops the run.
define remove_output
@sed -i -E -e '/^ *$(1),$$/d' -e 's/^( *)output( \[[0-9]+:[0-9]+\])? $(1);$$/\1wire\2 $(1);/' $(2)
@grep -qE '^ *wire( \[[0-9]+:[0-9]+\])? $(1);$$' $(2) && ! grep -qE '^ *(output.* )?$(1)[,);]' $(2) \
	|| { echo "output $(1) could not be taken off $(2)"; exit 1; }

endef

# LAYOUT
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# The router's timer setting for the sessions that write hand-off timing
# models (hooks/model_timer.tcl), sourced through this variable.
MODEL_TIMER_HOOK := tools/hooks/model_timer.tcl

# TOOL CHECK
CHECKED_TOOLS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(SIGNOFF) openroad verilator

tool-check:
	@missing=0; for tool in $(CHECKED_TOOLS); do \
		if command -v $$tool > /dev/null; then echo "found $$tool: $$(command -v $$tool)"; \
		else echo "missing tool: $$tool is not on PATH"; missing=1; fi; \
	done; exit $$missing

.PHONY: tool-check
