# HAND-OFF VIEWS
# Every view of a level is written from the routed database of this stage.
HANDOFF_STAGE := 9_eco

# RELEASE
# The head builds release $(RELEASE), which hands off the databases and partition
# views of its own flow and is compared with its own sign-off runs. Releases
# 2.0, 2.1 and 3.0 hand off from their own commits.
HANDOFF_RELEASE := $(RELEASE)
handoff_source := $(BUILD)
handoff_signoff_suffix := $(CONFIG)
handoff_used_spares = 

handoff_build := $(BUILD)/handoff-$(HANDOFF_RELEASE)
handoff_levels := vla_partition vla_top
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_tolerance := 5
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit

handoff_database = $(handoff_source)/$(1)/$(HANDOFF_STAGE).odb
handoff_files = $(1).gds $(1).lef $(1).v $(1).pg.v \
	$(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(handoff_modes),$(1).$(mode).sdc)

# The top reads its partitions through their own hand-off views.
vla_partition_blocks :=
vla_top_blocks := vla_partition
handoff_block_views = $(foreach block,$($(1)_blocks),$(handoff_build)/$(block)/$(block))
handoff_block_lefs = $(foreach block,$($(1)_blocks),$(handoff_source)/$(block)/$(block).lef)

# $(1) names the step, $(2) is its log and $(3) the command. The run time of
# the step goes to times.tsv.
define handoff_run
@mkdir -p $(handoff_build)/logs
@start=$$(date +%s); $(3) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; \
	echo "$(1)	$$(( $$(date +%s) - start ))" >> $(handoff_build)/times.tsv
endef

# LAYOUT SESSION
# Netlists with and without supply pins, the DEF for the GDS and the abstract.
$(foreach level,$(handoff_levels),$(handoff_build)/$(level).layout.stamp): $(handoff_build)/%.layout.stamp: FORCE \
	| $(call handoff_database,%)
	$(call write_stamp,handoff layout $(HANDOFF_STAGE),$(call handoff_database,$*) $(call handoff_block_lefs,$*) \
		flow/handoff_layout.tcl flow/settings/$*.tcl)

$(handoff_build)/%.layout: $(handoff_build)/%.layout.stamp
	@echo "hand-off layout views of $*"
	@mkdir -p $(handoff_build)/$*
	$(call handoff_run,$* layout,$(handoff_build)/logs/$*.layout.log,LEVEL=$* DATABASE=$(call handoff_database,$*) \
		BLOCK_LEFS='$(call handoff_block_lefs,$*)' HANDOFF_DIR=$(handoff_build)/$* $(PNR) flow/handoff_layout.tcl)
	@grep -h -E '^(blocked|VDD|VSS)' $(handoff_build)/logs/$*.layout.log
	@touch $@

# GDS
# The top's GDS holds the partition's own GDS as a cell, placed four times.
$(handoff_build)/vla_top.gds.done: $(handoff_build)/vla_partition.gds.done

$(handoff_build)/%.gds.done: $(handoff_build)/%.layout scripts/gds_merge.py
	@echo "hand-off GDS of $*"
	$(call handoff_run,$* gds,$(handoff_build)/logs/$*.gds.log,$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) \
		--def $(handoff_build)/$*/$*.def $(addprefix --lef ,$(gds_lefs) $(addsuffix .lef,$(call handoff_block_views,$*))) \
		$(addprefix --gds ,$(gds_cells)) --black-box 'fakeram_*' \
		$(foreach block,$($*_blocks),--block $(block)=$(handoff_build)/$(block)/$(block).gds) --out $(handoff_build)/$*/$*.gds)
	@tail -n 1 $(handoff_build)/logs/$*.gds.log
	@touch $@

# SPARE CELLS
# Each level's spares from its hand-off DEF, for a metal-only ECO at the SoC.
# A level without spares, a free spare off its tie or a used one still on it
# fails the hand-off.
$(handoff_build)/%.spares: $(handoff_build)/%.layout scripts/spare_list.py
	@echo "spare list of $*"
	$(call handoff_run,$* spares,$(handoff_build)/logs/$*.spares.log,$(PYTHON) scripts/spare_list.py \
		$(handoff_build)/$*/$*.def --out $(handoff_build)/$*/$*.spares.csv $(call handoff_used_spares,$*))
	@cat $(handoff_build)/logs/$*.spares.log
	@touch $@

# PARASITICS
# One extraction a level from the hand-off DEF, in the open timer's session
# and with sign-off's rules, model and via resistances. The router's own
# extraction reads about 7% more wire capacitance than sign-off's, whatever
# its options, and a model written on it is optimistic in hold.
handoff_spef = $(handoff_build)/extraction/$(1).spef
handoff_parasitics_stamps := $(foreach level,$(handoff_levels),$(handoff_build)/$(level).parasitics.stamp)

$(handoff_parasitics_stamps): $(handoff_build)/%.parasitics.stamp: FORCE | $(handoff_build)/%.layout
	$(call write_stamp,handoff parasitics,$(handoff_build)/$*/$*.def $(call handoff_block_lefs,$*) \
		flow/handoff_extract.tcl flow/settings/$*.tcl)

$(handoff_build)/%.parasitics: $(handoff_build)/%.parasitics.stamp
	@echo "hand-off parasitics of $*"
	@mkdir -p $(handoff_build)/extraction
	$(call handoff_run,$* parasitics,$(handoff_build)/logs/$*.parasitics.log,LEVEL=$* DEF=$(handoff_build)/$*/$*.def \
		BLOCK_LEFS='$(call handoff_block_lefs,$*)' SPEF=$(call handoff_spef,$*) \
		$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_extract.tcl)
	@grep -h 'RCX-0045' $(handoff_build)/logs/$*.parasitics.log
	@touch $@

# CORNER SESSIONS
# One corner a session: the level's SPEF, read back, and the Liberty model.
# The slow session also writes the SDC of each mode. The stem is LEVEL.CORNER.
handoff_corner_stamps := $(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(handoff_build)/$(level).$(corner).timing.stamp))

$(foreach level,$(handoff_levels),$(eval $(filter $(handoff_build)/$(level).%,$(handoff_corner_stamps)): \
	| $(handoff_build)/$(level).layout $(handoff_build)/$(level).parasitics))

$(handoff_corner_stamps): FORCE
	$(call write_stamp,handoff timing $(HANDOFF_STAGE),$(call handoff_database,$(firstword $(subst ., ,$(@F)))) \
		$(call handoff_spef,$(firstword $(subst ., ,$(@F)))) \
		flow/handoff_corner.tcl flow/settings/$(firstword $(subst ., ,$(@F))).tcl $(MODEL_TIMER_HOOK) \
		$(wildcard constraints/$(firstword $(subst ., ,$(@F))).*.sdc) $(SDC_HELPER_DIR)/sdc.tcl)

$(foreach corner,$(handoff_corners),$(handoff_build)/vla_top.$(corner).timing): $(handoff_build)/vla_top.%.timing: \
	$(handoff_build)/vla_partition.%.timing

$(handoff_build)/%.timing: $(handoff_build)/%.timing.stamp
	@echo "hand-off timing views of $(basename $*), $(subst .,,$(suffix $*)) corner"
	@cp $(call handoff_spef,$(basename $*)) $(handoff_build)/$(basename $*)/$(basename $*)_$(subst .,,$(suffix $*)).spef
	$(call handoff_run,$* timing,$(handoff_build)/logs/$*.timing.log,LEVEL=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
		DATABASE=$(call handoff_database,$(basename $*)) \
		HANDOFF_DIR=$(handoff_build)/$(basename $*) BLOCK_VIEWS='$(call handoff_block_views,$(basename $*))' \
		MODEL_TIMER_HOOK=$(MODEL_TIMER_HOOK) $(if $(filter .slow,$(suffix $*)),SDC_MODES='$(handoff_modes)') $(PNR) flow/handoff_corner.tcl)
	@grep -h -E '^(worst slack|[a-z]+: budgets)' $(handoff_build)/logs/$*.timing.log
	@touch $@

# VIEWS
# A view that is missing or empty fails the level on every call. The stamp
# holds the views' checksums, so a changed view is read back again.
$(handoff_build)/%.views: $(handoff_build)/%.layout $(handoff_build)/%.gds.done \
		$(foreach corner,$(handoff_corners),$(handoff_build)/%.$(corner).timing) FORCE
	@missing=0; for file in $(call handoff_files,$*); do \
		test -s $(handoff_build)/$*/$$file || { echo "view $$file of $* is missing or empty"; missing=1; }; \
	done; exit $$missing
	$(call write_stamp,views,$(addprefix $(handoff_build)/$*/,$(call handoff_files,$*)))

# READ-BACK
# The router links both netlists and the abstract under a shell instance, and
# the timer links the netlist with each corner's Liberty views and SPEF under
# the SDC of each mode. A log with an error, or without its closing line, fails.
# $(1) is the level, $(2) the netlist or the corner and $(3) the mode.
define handoff_link
$(call handoff_run,$(1) read-back $(2),$(handoff_build)/logs/$(1).readback.$(2).log,LEVEL=$(1) \
	HANDOFF_DIR=$(handoff_build)/$(1) NETLIST=$(handoff_build)/$(1)/$(2) \
	BLOCK_VIEWS='$(call handoff_block_views,$(1))' $(PNR) flow/handoff_readback.tcl)
@grep -h 'linked$$' $(handoff_build)/logs/$(1).readback.$(2).log

endef

define handoff_time
$(call handoff_run,$(1) read-back $(3) $(2),$(handoff_build)/logs/$(1).readback.$(3).$(2).log,LEVEL=$(1) CORNER=$(2) \
	MODE=$(3) HANDOFF_DIR=$(handoff_build)/$(1) BLOCK_VIEWS='$(call handoff_block_views,$(1))' \
	$(HANDOFF_STA) scripts/handoff_readback.tcl)
@! grep -h -E '^Error' $(handoff_build)/logs/$(1).readback.$(3).$(2).log
@grep -h -E '^(worst slack|read-back of)' $(handoff_build)/logs/$(1).readback.$(3).$(2).log | paste -sd ' '

endef

$(handoff_build)/vla_top.readback: $(handoff_build)/vla_partition.views

$(handoff_build)/%.readback: $(handoff_build)/%.views flow/handoff_readback.tcl scripts/handoff_readback.tcl \
		scripts/handoff_load.tcl scripts/handoff_shell.py
	@echo "read-back of $*"
	@mkdir -p $(handoff_build)/check
	@$(PYTHON) scripts/handoff_shell.py --netlist $(handoff_build)/$*/$*.v --level $* --out $(handoff_build)/check/$*_shell.v
	$(foreach netlist,$*.v $*.pg.v,$(call handoff_link,$*,$(netlist)))
	$(call handoff_run,$* read-back abstract,$(handoff_build)/logs/$*.readback.abstract.log,LEVEL=$* \
		HANDOFF_DIR=$(handoff_build)/$* NETLIST=$(handoff_build)/$*/$*.v SHELL_NETLIST=$(handoff_build)/check/$*_shell.v \
		BLOCK_VIEWS='$(call handoff_block_views,$*)' $(PNR) flow/handoff_readback.tcl)
	@grep -h -E '^(VDD|VSS|$* abstract)' $(handoff_build)/logs/$*.readback.abstract.log
	@grep -h '^abstract of $* matches' $(handoff_build)/logs/$*.readback.abstract.log
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(call handoff_time,$*,$(corner),$(mode))))
	@touch $@

# MODEL AGAINST THE ROUTED TIMING
# Setup and hold figures of each port group at each corner, from the routed
# netlist with its SPEF and from the Liberty model in a shell. The step fails
# where they differ by more than handoff_tolerance (ps).
# $(1) is the level, $(2) the corner and $(3) the side.
define handoff_figures
$(call handoff_run,$(1) figures $(3) $(2),$(handoff_build)/logs/$(1).figures.$(3).$(2).log,LEVEL=$(1) CORNER=$(2) \
	SIDE=$(3) HANDOFF_DIR=$(handoff_build)/$(1) BLOCK_VIEWS='$(call handoff_block_views,$(1))' \
	SHELL_NETLIST=$(handoff_build)/check/$(1)_shell.v OUT=$(handoff_build)/check/$(1).$(3).$(2).tsv \
	$(HANDOFF_STA) scripts/handoff_ports.tcl)

endef

$(handoff_build)/%.comparison: $(handoff_build)/%.readback scripts/handoff_ports.tcl scripts/handoff_compare.py
	@echo "Liberty model of $* against its routed timing"
	$(foreach corner,$(handoff_corners),$(foreach side,routed model,$(call handoff_figures,$*,$(corner),$(side))))
	@$(PYTHON) scripts/handoff_compare.py --tolerance $(handoff_tolerance) --out $(handoff_build)/check/$*.comparison.rst \
		$(foreach corner,$(handoff_corners),--corner $(corner) $(handoff_build)/check/$*.routed.$(corner).tsv \
		$(handoff_build)/check/$*.model.$(corner).tsv)
	@touch $@

# MODEL AGAINST SIGN-OFF
# Each level's hand-off SPEF must carry the parasitics of the level's last
# whole sign-off run, and the top's model must give the same figures as that
# run's netlist and parasitics. This target stands outside make handoff.
handoff_signoff_run = $(BUILD)/signoff/$(1)$(handoff_signoff_suffix)
HANDOFF_SIGNOFF ?= $(call handoff_signoff_run,vla_top)
handoff_signoff_runs := vla_partition=$(call handoff_signoff_run,vla_partition) vla_top=$(HANDOFF_SIGNOFF)
signoff_spef_slow := SS
signoff_spef_typical := TT
signoff_spef_fast := FF

# Only the date lines may differ. $(1) is the level, $(2) its sign-off run and
# $(3) the corner.
define handoff_signoff_parasitics
@test -s $(2)/parasitics/$(signoff_spef_$(3)).spef || { echo "$(2)/parasitics/$(signoff_spef_$(3)).spef is missing or empty"; exit 1; }
@if [ "$$(grep -v '^\*DATE' $(handoff_build)/$(1)/$(1)_$(3).spef | sha256sum)" = \
	"$$(grep -v '^\*DATE' $(2)/parasitics/$(signoff_spef_$(3)).spef | sha256sum)" ]; then \
	echo "$(1) $(3): hand-off SPEF equals $(2)/parasitics/$(signoff_spef_$(3)).spef"; \
else echo "$(1) $(3): hand-off SPEF differs from $(2)/parasitics/$(signoff_spef_$(3)).spef"; exit 1; fi

endef

# $(1) is the corner.

define handoff_signoff_figures
$(call handoff_run,vla_top figures sign-off $(1),$(handoff_build)/logs/vla_top.figures.signoff.$(1).log,LEVEL=vla_top \
	CORNER=$(1) SIDE=routed HANDOFF_DIR=$(handoff_build)/vla_top BLOCK_VIEWS='$(call handoff_block_views,vla_top)' \
	ROUTED_NETLIST=$(HANDOFF_SIGNOFF)/layout/final.v ROUTED_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(signoff_spef_$(1)).spef \
	OUT=$(handoff_build)/check/vla_top.signoff.$(1).tsv $(HANDOFF_STA) scripts/handoff_ports.tcl)

endef

handoff-signoff-comparison: $(handoff_build)/vla_top.comparison
	$(foreach run,$(handoff_signoff_runs),$(foreach corner,$(handoff_corners),\
		$(call handoff_signoff_parasitics,$(firstword $(subst =, ,$(run))),$(lastword $(subst =, ,$(run))),$(corner))))
	@echo "Liberty model of vla_top against $(HANDOFF_SIGNOFF)"
	$(foreach corner,$(handoff_corners),$(call handoff_signoff_figures,$(corner)))
	@$(PYTHON) scripts/handoff_compare.py --tolerance $(handoff_tolerance) \
		--out $(handoff_build)/check/vla_top.signoff_comparison.rst \
		$(foreach corner,$(handoff_corners),--corner $(corner) $(handoff_build)/check/vla_top.signoff.$(corner).tsv \
		$(handoff_build)/check/vla_top.model.$(corner).tsv)

# TARGETS
handoff: $(foreach level,$(handoff_levels),$(handoff_build)/$(level).readback $(handoff_build)/$(level).spares) \
		$(handoff_build)/vla_top.comparison
	@echo "hand-off views in $(handoff_build): $(handoff_levels)"

.PHONY: handoff handoff-signoff-comparison
.PRECIOUS: $(handoff_build)/%.stamp $(handoff_build)/%.layout $(handoff_build)/%.parasitics $(handoff_build)/%.gds.done $(handoff_build)/%.timing \
	$(handoff_build)/%.views $(handoff_build)/%.readback $(handoff_build)/%.spares
