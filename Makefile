SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

# RELEASE
# The head builds release 3.2.1. Its sign-off configurations are
# signoff/<level>$(CONFIG).toml, and signoff/<level>$(CONFIG)_kernel.toml
# measures power and IR drop in the workload's kernel window.
RELEASE := 3.2.1
CONFIG := _1ghz_lp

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
include flow/backend.mk
include flow/handoff.mk
include tools/own_checks.mk scripts/scan_shift.mk scripts/reset_4state.mk scripts/pictures.mk scripts/period_study.mk scripts/power_study.mk scripts/reset_traffic.mk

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
	$(call PROVE_EQUIVALENCE,$(@D)/synth.v,$(@D)/equivalence)

# The placed netlist carries the scan chains. It is compared in functional
# mode, with the chain outputs left out on both sides.
scan_outputs := scan_out
scan_hold := scan_en=0

$(BUILD)/%/placed_equivalence.stamp: $(BUILD)/%/6_place.v FORCE
	$(call write_stamp,$(EQUIVALENCE_SETTINGS) | $($*_blackbox) $($*_clocks) | $(scan_outputs) $(scan_hold),$< $($*_files) $(EQUIVALENCE_INPUTS))

$(BUILD)/%/placed_equivalence.pass: $(BUILD)/%/placed_equivalence.stamp
	$(call PROVE_EQUIVALENCE,$(@D)/6_place.v,$(@D)/placed_equivalence,$(scan_outputs),$(scan_hold))

# EQUIVALENT MUTANT
# The surviving CORDIC mutant is applied to a copy of the RTL, synthesized, and
# compared with the unchanged RTL at the CORDIC's ports and at the partition's.
# The draw mutates one lane, the patch all four, so the CORDIC's own proof is
# the one that covers a single lane. Both comparisons start after the reset,
# because the mutant's quadrant register differs from the RTL's in states that
# only a power-up without reset reaches.
MUTANT_DIR := $(BUILD)/mutant
mutant_patch := tests/cases/cordic_fold_valid.patch
mutant_levels := vla_partition vla_cordic
partition_rtl := $(vla_partition_files)
top_rtl := $(vla_top_files)

vla_cordic_files := rtl/vla_cordic.v
vla_cordic_sdc := tests/cases/vla_cordic.sdc
vla_cordic_blackbox :=
vla_cordic_clocks := clk

# The reset and the cycles for which it is held.
vla_partition_mutant_reset := core_rst_n=0 2
vla_cordic_mutant_reset := reset=1 1

$(MUTANT_DIR)/rtl.done: $(partition_rtl) $(mutant_patch)
	@rm -rf $(MUTANT_DIR)/rtl
	@mkdir -p $(MUTANT_DIR)/rtl
	@cp $(partition_rtl) $(MUTANT_DIR)/rtl/
	@patch --quiet -d $(MUTANT_DIR) -p1 < $(mutant_patch)
	@touch $@

$(MUTANT_DIR)/vla_partition/synth.v: vla_partition_files = $(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(partition_rtl))
$(MUTANT_DIR)/vla_cordic/synth.v: vla_cordic_files = $(MUTANT_DIR)/rtl/vla_cordic.v

$(foreach level,$(mutant_levels),$(MUTANT_DIR)/$(level)/synth.v): $(MUTANT_DIR)/%/synth.v: $(MUTANT_DIR)/rtl.done
	@mkdir -p $(@D)
	$(SYNTHESIZE)
	@mv $(@D)/synth.next.v $@

$(foreach level,$(mutant_levels),$(MUTANT_DIR)/$(level)/equivalence.pass): $(MUTANT_DIR)/%/equivalence.pass: \
		$(MUTANT_DIR)/%/synth.v
	$(call PROVE_EQUIVALENCE_FROM_RESET,$(@D)/synth.v,$(@D)/equivalence,$(word 1,$($*_mutant_reset)),$(word 2,$($*_mutant_reset)))

# The partition's comparison has given no answer so far, and a target of its
# own keeps it from failing the CORDIC's proof.
equivalence-mutant: $(MUTANT_DIR)/vla_cordic/equivalence.pass
equivalence-mutant-partition: $(MUTANT_DIR)/vla_partition/equivalence.pass

.PHONY: equivalence-mutant equivalence-mutant-partition

# EARLY SIGN-OFF
# The partition is judged on its placed layout, taps included. The top has no
# layout in CI and is judged on its netlist, with the partition's placed views.
SIGNOFF_CORES := 6
verdict_lines := '^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF)|^ +(fail|error|note)'

# $(1) is the configuration, $(2) the output folder and $(3) the options.
# Only a verdict line of SIGNOFF PARTIAL or better passes.
define run_signoff
@mkdir -p $(2)
@status=0; $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(2) $(3) > $(2).log 2>&1 || status=$$?; \
	grep -E $(verdict_lines) $(2).log || tail -n 20 $(2).log; \
	grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) ' $(2).log || status=1; exit $$status
endef

early-partition: $(BUILD)/vla_partition/6_place.odb
	@echo "early sign-off of vla_partition"
	$(call run_signoff,vla_partition$(CONFIG),$(BUILD)/signoff/vla_partition$(CONFIG).early,--early $(<:.odb=.def))

early-top: $(BUILD)/vla_top/synth.v $(partition_views)
	@echo "early sign-off of vla_top"
	$(call run_signoff,vla_top$(CONFIG),$(BUILD)/signoff/vla_top$(CONFIG).early,--early $< -D partition_views=$(BUILD)/vla_partition)

# CONTINUOUS INTEGRATION
# The steps run in order and the first failure stops the run.
ci:
	@echo "model self-test"
	@mkdir -p $(BUILD)
	@$(PYTHON) model/test_model.py > $(BUILD)/model_test.log 2>&1 \
		|| { tail -n 20 $(BUILD)/model_test.log; exit 1; }
	@grep -E '^(Ran|OK|FAILED)' $(BUILD)/model_test.log
	@echo "sign-off of vla_top$(subst _,-,$(CONFIG)): lock, design, bench, coverage, mutants"
	$(call run_signoff,vla_top$(CONFIG),$(BUILD)/signoff/vla_top$(CONFIG).ci,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
	@echo "sign-off of vla_partition$(subst _,-,$(CONFIG)): lock, design, bench, coverage, mutants"
	$(call run_signoff,vla_partition$(CONFIG),$(BUILD)/signoff/vla_partition$(CONFIG).ci,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
	@$(MAKE) --no-print-directory reset-traffic
	@$(MAKE) --no-print-directory ci-partition
	@head -n 3 $(BUILD)/vla_partition/reports/6_place.rpt
	@$(MAKE) --no-print-directory check-floorplan-vla_partition
	@$(MAKE) --no-print-directory equivalence-placed-partition
	@$(MAKE) --no-print-directory early-partition
	@$(MAKE) --no-print-directory early-top

# TARGETS
synth-partition synth-top: synth-%: $(BUILD)/vla_%/synth.v
equivalence-partition equivalence-top: equivalence-%: $(BUILD)/vla_%/equivalence.pass
equivalence-placed-partition: $(BUILD)/vla_partition/placed_equivalence.pass

synth: synth-partition synth-top
equivalence: equivalence-partition equivalence-top
early: early-partition early-top

.PHONY: FORCE synth equivalence early ci synth-partition synth-top equivalence-partition equivalence-top \
	equivalence-placed-partition early-partition early-top
.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/synth.done $(BUILD)/%/synth.v $(BUILD)/%/equivalence.stamp $(BUILD)/%/equivalence.pass \
	$(BUILD)/%/placed_equivalence.stamp $(BUILD)/%/placed_equivalence.pass

# MEMORY TABLE
# Slack from and to each macro of both levels at SS and FF, read from their
# last whole sign-off runs, one timing session a level and corner. Each run is
# given with the commit whose tracked files equal the inputs that it recorded,
# and a commit that does not match fails. memory-table-doc copies the tables
# into doc/memory_table.rst.
memory_table_runs := vla_partition=HEAD vla_top=HEAD
MEMORY_TABLE_DIR := $(BUILD)/memory_table
memory_table_sessions := $(foreach level,vla_partition vla_top,$(foreach corner,slow fast,\
	$(MEMORY_TABLE_DIR)/$(level).$(corner).tsv))

$(memory_table_sessions): $(MEMORY_TABLE_DIR)/%.tsv: scripts/memory_table.tcl FORCE
	@mkdir -p $(@D)
	@LEVEL=$(basename $*) CORNER=$(subst .,,$(suffix $*)) SIGNOFF_RUN=$(call level_run,$(basename $*)) \
		sta -no_init -no_splash -exit scripts/memory_table.tcl \
		> $@.new 2> $(@:.tsv=.log) || { tail -n 3 $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

$(MEMORY_TABLE_DIR)/memory_table.rst: $(memory_table_sessions) scripts/memory_table_rst.py
	@$(PYTHON) scripts/memory_table_rst.py --tables $(@D) --out $@ \
		$(foreach run,$(memory_table_runs),--level $(word 1,$(subst =, ,$(run))) \
		$(call level_run,$(word 1,$(subst =, ,$(run)))) $(word 2,$(subst =, ,$(run))))

memory-table-partition memory-table-top: memory-table-%: $(MEMORY_TABLE_DIR)/vla_%.slow.tsv $(MEMORY_TABLE_DIR)/vla_%.fast.tsv
	@cat $^

memory-table: $(MEMORY_TABLE_DIR)/memory_table.rst

memory-table-doc: $(MEMORY_TABLE_DIR)/memory_table.rst
	@$(PYTHON) scripts/memory_table_rst.py --out $< --doc doc/memory_table.rst

.PHONY: memory-table memory-table-partition memory-table-top memory-table-doc

# TARGETS ACROSS LEVELS
# SLVT share of each level and the sum of the levels' IR drops, from their last
# whole sign-off runs.
# level_runs gives each level's run folder as LEVEL=FOLDER.
level_runs := vla_partition=$(BUILD)/signoff/vla_partition$(CONFIG) vla_top=$(BUILD)/signoff/vla_top$(CONFIG)
level_run = $(word 2,$(subst =, ,$(filter $(1)=%,$(level_runs))))

check-levels:
	$(PYTHON) scripts/check_levels.py \
		$(foreach level,vla_partition vla_top,--netlist $(level)=$(call level_run,$(level))/layout/final.v \
		--report $(level)=$(call level_run,$(level))/report.json)

.PHONY: check-levels

# FOLD OF ECO 2
# The partition netlist is proved equal to the RTL with release 2.1's ALU,
# and proved to differ from the RTL with release 2.0's ALU, which is release
# 2.1's with ECO 2's patch taken back. The second proof is the first one's
# bad input, on which it must fail.
FOLD := $(BUILD)/fold
fold_alu_2_1 := fold/release_2_1/vla_alu.v
fold_alu_2_0 := $(FOLD)/release_2_0/vla_alu.v

$(fold_alu_2_0): $(fold_alu_2_1) fold/eco2_rtl.patch
	@mkdir -p $(@D)
	@patch --quiet -R -o - $(fold_alu_2_1) fold/eco2_rtl.patch > $@.new \
		|| { rm -f $@.new; echo "ECO 2's patch does not come off release 2.1's ALU"; exit 1; }
	@mv $@.new $@

# $(1) is the release and $(2) its ALU. The proofs use the synthesis stages of
# the partition netlist, so they run in its folder.
define fold_proof
$(BUILD)/vla_partition/fold_$(1).stamp: $(BUILD)/vla_partition/synth.v $(2) FORCE
	$$(call write_stamp,$$(EQUIVALENCE_SETTINGS) | $$(vla_partition_clocks),$$< $$(patsubst rtl/vla_alu.v,$(2),$$(vla_partition_files)) $$(EQUIVALENCE_INPUTS))

$(BUILD)/vla_partition/fold_$(1).pass: private vla_partition_files = $$(patsubst rtl/vla_alu.v,$(2),$$(partition_rtl))
$(BUILD)/vla_partition/fold_$(1).pass: $(BUILD)/%/fold_$(1).pass: $(BUILD)/%/fold_$(1).stamp $(2)
	$$(call PROVE_EQUIVALENCE,$$(@D)/synth.v,$$(@D)/fold_$(1))
endef

$(eval $(call fold_proof,2.1,$(fold_alu_2_1)))
$(eval $(call fold_proof,2.0,$(fold_alu_2_0)))

equivalence-fold:
	@$(MAKE) --no-print-directory $(BUILD)/vla_partition/fold_2.1.pass \
		|| { echo "FAIL  the partition netlist is not proved equal to the RTL with release 2.1's ALU"; exit 1; }
	@echo "pass  the partition netlist equals the RTL with release 2.1's ALU"
	@rm -f $(BUILD)/vla_partition/fold_2.0.pass
	@if $(MAKE) --no-print-directory $(BUILD)/vla_partition/fold_2.0.pass; then \
		echo "FAIL  the partition netlist proved equal to the RTL with release 2.0's ALU"; exit 1; fi
	@$(call PROOF_FOUND_DIFFERENCE,$(BUILD)/vla_partition/fold_2.0/run.log) \
		|| { echo "FAIL  no difference found between the partition netlist and the RTL with release 2.0's ALU"; exit 1; }
	@echo "pass  the partition netlist differs from the RTL with release 2.0's ALU, as it must"

.PHONY: equivalence-fold

# SIGN-OFF OF THE RELEASE
# Both levels are built to GDS. The checks on a level's layout run ahead of its
# sign-off run, whose planted faults read their outputs, and the runs go one
# after the other, each level's kernel-window run behind its whole run.
signoff:
	@$(MAKE) --no-print-directory gds-partition views-partition equivalence-fold reset-traffic \
		check-floorplan-vla_partition scan-shift-partition
	@$(MAKE) --no-print-directory signoff-partition
	@$(MAKE) --no-print-directory power-kernel-partition
	@$(MAKE) --no-print-directory gds-top check-floorplan-vla_top scan-shift-top reset-4state reset-traffic-netlist
	@$(MAKE) --no-print-directory signoff-top
	@$(MAKE) --no-print-directory power-kernel-top
	@$(MAKE) --no-print-directory flat-timing check-levels check-power memory-table

.PHONY: signoff
