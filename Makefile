SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

# LEVELS
vla_partition_design := designs/vla_partition.json
vla_partition_sdc := constraints/vla_partition.func.sdc
vla_partition_blackbox :=
vla_partition_clocks := core_clk

vla_top_design := design.json
vla_top_sdc := constraints/vla_top.func.sdc
vla_top_blackbox := vla_partition
vla_top_clocks := core_clk ring_clk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
vla_partition_files := $(call design_files,$(vla_partition_design))
vla_top_files := $(call design_files,$(vla_top_design))

include tools/tools.mk
include flow/flow.mk

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and its settings. It is
# rewritten only when these change, so a stage reruns on content, not on dates.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(2); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
$(BUILD)/%/synth.stamp: FORCE
	$(if $($*_files),,$(error no RTL files listed in $($*_design)))
	$(call write_stamp,$(SYNTH_SETTINGS) | $($*_blackbox),$($*_files) $($*_design) $($*_sdc) $(SYNTH_INPUTS))

# The netlist is replaced only when it differs, so the layout stages behind it
# rerun on a changed netlist alone.
$(BUILD)/%/synth.done: $(BUILD)/%/synth.stamp
	$(SYNTHESIZE)
	@if cmp -s $(@D)/synth.next.v $(@D)/synth.v; then rm $(@D)/synth.next.v; \
		else mv $(@D)/synth.next.v $(@D)/synth.v; fi
	@touch $@

$(BUILD)/%/synth.v: $(BUILD)/%/synth.done
	@test -f $@ || { rm -f $<; $(MAKE) --no-print-directory $<; }

# EQUIVALENCE
$(BUILD)/%/equivalence.stamp: $(BUILD)/%/synth.v FORCE
	$(call write_stamp,$(EQUIVALENCE_SETTINGS) | $($*_blackbox) $($*_clocks),$< $($*_files) $(EQUIVALENCE_INPUTS))

$(BUILD)/%/equivalence.pass: $(BUILD)/%/equivalence.stamp
	$(PROVE_EQUIVALENCE)

# EARLY SIGN-OFF
# The top reads the partition's timing views from PARTITION_VIEWS.
PARTITION_VIEWS ?= $(BUILD)/vla_partition
early_options_partition :=
early_options_top = -D partition_views=$(PARTITION_VIEWS)

early-partition early-top: early-%: $(BUILD)/vla_%/synth.v
	@echo "early sign-off of vla_$*"
	@$(SIGNOFF) run signoff/vla_$*.toml --early $< $(early_options_$*) > $(BUILD)/vla_$*/early.log 2>&1 \
		|| { grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error|note)' $(BUILD)/vla_$*/early.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error|note)' $(BUILD)/vla_$*/early.log

# TARGETS
synth-partition synth-top: synth-%: $(BUILD)/vla_%/synth.v
eqcheck-partition eqcheck-top: eqcheck-%: $(BUILD)/vla_%/equivalence.pass

synth: synth-partition synth-top
eqcheck: eqcheck-partition eqcheck-top
early: early-partition early-top

.PHONY: FORCE synth eqcheck early synth-partition synth-top eqcheck-partition eqcheck-top \
	early-partition early-top
.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/synth.done $(BUILD)/%/synth.v $(BUILD)/%/equivalence.stamp $(BUILD)/%/equivalence.pass
