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
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

define PROVE_EQUIVALENCE
@rm -f $@
@rm -rf $(@D)/equivalence
@mkdir -p $(@D)/equivalence/in
@echo "equivalence of $*"
@$(GATESYN) ref --top $* $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(addprefix --blackbox ,$($*_blackbox)) --findings $(@D)/equivalence/in/ref.findings \
	-o $(@D)/equivalence/in/ref.v $($*_files) \
	> $(@D)/equivalence/ref.log 2>&1 || { tail -n 20 $(@D)/equivalence/ref.log; exit 1; }
@cp $(@D)/synth.v $(@D)/equivalence/in/net.v
@cp -r $(@D)/stages $(@D)/equivalence/in/stages
@sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	-e "s|@CLOCKS@|$(call quoted_list,$($*_clocks))|" \
	-e "s|@CONTROL_RULE@|$(if $(word 2,$($*_clocks)),off,on)|" \
	-e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	tools/eqcheck.job > $(@D)/equivalence/job.yaml
@cd "$$(realpath $(@D)/equivalence)"; status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || tail -n 20 run.log; exit $$status
@grep -h 'Verdict' $(@D)/equivalence/run.log > $@
endef

# LAYOUT
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
