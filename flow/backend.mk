# PARTITION STAGES
partition_build := $(BUILD)/vla_partition

$(eval $(call layout_stage,vla_partition,partition,7_cts,$(partition_build)/6_place.odb))
$(eval $(call layout_stage,vla_partition,partition,8_route,$(partition_build)/7_cts.odb))
$(eval $(call layout_stage,vla_partition,partition,9_eco,$(partition_build)/8_route.odb))

# ECO RESULT
# The ECO stage's DEF is the hand-off, with the stage's verdict. It is copied
# only when it differs, because the route stage writes a final.def of its own.
define eco_result
@cmp -s $(1)/9_eco.def $@ || cp $(1)/9_eco.def $@
@grep -h '^9_eco: .*\(unchanged\|repaired\)' $(1)/logs/9_eco.log
endef

$(partition_build)/final.def: $(partition_build)/9_eco.odb FORCE
	$(call eco_result,$(partition_build))

# GDS
# The cells' layouts come from the platform. The macro has none and stays an
# empty cell, which sign-off treats as a black box.
gds_vts := R L SL
gds_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(gds_vts),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
gds_cells := $(foreach vt,$(gds_vts),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_technology := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(partition_build)/gds.stamp: FORCE | $(partition_build)/final.def
	$(call write_stamp,gds $(gds_vts),$(partition_build)/final.def scripts/gds_merge.py flow/backend.mk)

$(partition_build)/vla_partition.gds: $(partition_build)/gds.stamp
	@echo "GDS of vla_partition"
	@$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) --def $(partition_build)/final.def \
		$(addprefix --lef ,$(gds_lefs)) $(addprefix --gds ,$(gds_cells)) --black-box 'fakeram_*' \
		--out $@ > $(partition_build)/logs/gds.log 2>&1 || (tail -n 20 $(partition_build)/logs/gds.log; exit 1)
	@tail -n 1 $(partition_build)/logs/gds.log

# VIEWS FOR THE TOP
# Written from the partition after its ECO stage, with extracted parasitics,
# one corner a session. These rules replace those that write the views from
# the placement.
$(partition_build)/routed_views.stamp: FORCE | $(partition_build)/9_eco.odb
	$(call write_stamp,routed views $(view_corners),$(partition_build)/9_eco.def flow/9_abstract.tcl \
		flow/9_timing_view.tcl flow/settings/vla_partition.tcl $(LAYOUT_COMMON) constraints/vla_partition.func.sdc)

$(partition_build)/vla_partition.lef: $(partition_build)/routed_views.stamp
	@echo "routed layout view of vla_partition"
	@LEVEL=vla_partition BUILD_DIR=$(@D) \
		$(PNR) flow/9_abstract.tcl > $(@D)/logs/9_abstract.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/9_abstract.log; exit 1)

routed_timing_views := $(foreach corner,$(view_corners),$(partition_build)/vla_partition_$(corner).lib)

$(routed_timing_views): $(partition_build)/vla_partition_%.lib: $(partition_build)/routed_views.stamp
	@echo "routed timing view of vla_partition, $* corner"
	@LEVEL=vla_partition BUILD_DIR=$(@D) CORNER=$* SDC=constraints/vla_partition.func.sdc \
		$(PNR) flow/9_timing_view.tcl > $(@D)/logs/9_timing_view_$*.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/9_timing_view_$*.log; exit 1)

# SIGN-OFF
# A whole run takes most of the machine's memory, so it gets four cores.
# SIGNOFF_OPTIONS passes --record after a change that moves the figures, or
# --release for the release bars.
SIGNOFF_OPTIONS ?=
signoff-partition: SIGNOFF_CORES := 4
signoff-partition: $(partition_build)/final.def $(partition_build)/vla_partition.gds
	@echo "sign-off of vla_partition"
	$(call run_signoff,vla_partition$(CONFIG),$(BUILD)/signoff/vla_partition$(CONFIG),$(SIGNOFF_OPTIONS))

# TARGETS
route-partition: $(partition_build)/8_route.odb
eco-partition: $(partition_build)/final.def
gds-partition: $(partition_build)/vla_partition.gds

.PHONY: route-partition eco-partition gds-partition signoff-partition

# TOP STAGES
top_build := $(BUILD)/vla_top

$(eval $(call layout_stage,vla_top,top,7_cts,$(top_build)/6_place.odb))
$(eval $(call layout_stage,vla_top,top,8_route,$(top_build)/7_cts.odb))
$(eval $(call layout_stage,vla_top,top,9_eco,$(top_build)/8_route.odb,$(partition_build)/vla_partition.lef $(routed_timing_views)))

$(top_build)/final.def: $(top_build)/9_eco.odb FORCE
	$(call eco_result,$(top_build))

# The partition's own GDS fills its cell, so it stays a cell of its own.
$(top_build)/gds.stamp: FORCE | $(top_build)/final.def $(partition_build)/vla_partition.gds
	$(call write_stamp,gds $(gds_vts),$(top_build)/final.def $(partition_build)/vla_partition.gds \
		$(partition_build)/vla_partition.lef scripts/gds_merge.py flow/backend.mk)

$(top_build)/vla_top.gds: $(top_build)/gds.stamp
	@echo "GDS of vla_top"
	@$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) --def $(top_build)/final.def \
		$(addprefix --lef ,$(gds_lefs) $(partition_build)/vla_partition.lef) $(addprefix --gds ,$(gds_cells)) \
		--black-box 'fakeram_*' --block vla_partition=$(partition_build)/vla_partition.gds \
		--out $@ > $(top_build)/logs/gds.log 2>&1 || (tail -n 20 $(top_build)/logs/gds.log; exit 1)
	@tail -n 2 $(top_build)/logs/gds.log

# SIGN-OFF OF THE TOP
# The partition's run must have passed on the same GDS and RTL first.
signoff-top: SIGNOFF_CORES := 4
signoff-top: $(top_build)/final.def $(top_build)/vla_top.gds
	@echo "sign-off of vla_top"
	$(call run_signoff,vla_top$(CONFIG),$(BUILD)/signoff/vla_top$(CONFIG),$(SIGNOFF_OPTIONS))

route-top: $(top_build)/8_route.odb
eco-top: $(top_build)/final.def
gds-top: $(top_build)/vla_top.gds

.PHONY: route-top eco-top gds-top signoff-top

# KERNEL WINDOW
# Power and IR drop from the first to the last bundle of the Sobel kernel,
# on the same layout as the level's whole run.
power-kernel-partition power-kernel-top: SIGNOFF_CORES := 4
power-kernel-partition power-kernel-top: power-kernel-%:
	@echo "kernel-window power and IR drop of vla_$*"
	$(call run_signoff,vla_$*$(CONFIG)_kernel,$(BUILD)/signoff/vla_$*$(CONFIG)_kernel,--only power$(comma)ir)

# POWER TARGETS
# The top's own power, and each level's logic power in the kernel window
# against release 3.0's on the same window (run K0), a twentieth below it.
TOP_OWN_POWER_MW := 41.8
kernel_reference_mw := vla_partition=22.78 vla_top=31.09
kernel_run = $(BUILD)/signoff/$(1)$(CONFIG)_kernel

check-power:
	$(PYTHON) scripts/check_power.py --own vla_top=$(call level_run,vla_top):$(TOP_OWN_POWER_MW) \
		$(foreach item,$(kernel_reference_mw),--kernel $(word 1,$(subst =, ,$(item)))=$(call kernel_run,$(word 1,$(subst =, ,$(item)))):$(word 2,$(subst =, ,$(item))))
	$(PYTHON) scripts/check_levels.py $(foreach level,vla_partition vla_top,--report $(level)=$(call kernel_run,$(level))/report.json)

.PHONY: power-kernel-partition power-kernel-top check-power

# GATES WITH TWO INPUTS ON ONE NET
# Each level's gates whose inputs share a net, from its signed-off netlist, by
# origin, with their slack under the layout's own timing.
SHARED_INPUTS_DIR := $(BUILD)/shared_inputs

shared-inputs-partition shared-inputs-top: shared-inputs-%:
	@mkdir -p $(SHARED_INPUTS_DIR)
	@$(PYTHON) scripts/shared_input_gates.py --level vla_$*=$(BUILD)/vla_$*/synth.v,$(call level_run,vla_$*)/layout/final.v \
		--list $(SHARED_INPUTS_DIR)/vla_$*.list > $(SHARED_INPUTS_DIR)/vla_$*.txt
	@grep -v '^  ' $(SHARED_INPUTS_DIR)/vla_$*.txt
	@LEVEL=vla_$* BUILD_DIR=$(BUILD)/vla_$* SDC=constraints/vla_$*.func.sdc SHARED_INPUTS=$(SHARED_INPUTS_DIR)/vla_$*.list \
		SHARED_INPUTS_SLACK=$(SHARED_INPUTS_DIR)/vla_$*.slack $(PNR) flow/shared_inputs.tcl > $(SHARED_INPUTS_DIR)/vla_$*.log 2>&1 \
		|| { tail -n 5 $(SHARED_INPUTS_DIR)/vla_$*.log; exit 1; }
	@grep '^shared inputs:' $(SHARED_INPUTS_DIR)/vla_$*.log

.PHONY: shared-inputs-partition shared-inputs-top

# FLAT TIMING
# The top and the four partition copies in one netlist, each with the
# parasitics of its own sign-off run. Setup and hold are judged in both modes
# at the slow and the fast corner, a session each, and every session runs
# before the target fails. A session that ends without its PASS line fails too.
# The typical corner is left out because no target is set there: setup is held
# at the slow corner and hold at the slow and fast ones.
FLAT_TOP ?= $(BUILD)/signoff/vla_top$(CONFIG)
FLAT_PARTITION ?= $(BUILD)/signoff/vla_partition$(CONFIG)
FLAT_STITCH_LOG ?= $(BUILD)/vla_top/logs/5_scan_stitch.log
FLAT_CONSTRAINTS ?= constraints
flat_build := $(BUILD)/flat_timing
# The typical corner gives the clock reference of the integration notes:
# make flat-timing FLAT_SESSIONS=func.typical
FLAT_SESSIONS ?= func.slow func.fast shift.slow shift.fast

flat-timing: override THREADS := 4
flat-timing:
	@mkdir -p $(flat_build)
	@status=0; for session in $(FLAT_SESSIONS); do \
		mode=$${session%.*}; corner=$${session#*.}; \
		rm -f $(flat_build)/$$session.rpt; \
		MODE=$$mode CORNER=$$corner TOP_DIR=$(FLAT_TOP) PARTITION_DIR=$(FLAT_PARTITION) \
			SDC=$(FLAT_CONSTRAINTS)/vla_top.$$mode.sdc PARTITION_SDC=$(FLAT_CONSTRAINTS)/vla_partition.$$mode.sdc \
			STITCH_LOG=$(FLAT_STITCH_LOG) REPORT=$(flat_build)/$$session.rpt \
			$(PNR) scripts/flat_timing.tcl > $(flat_build)/$$session.log 2>&1 || status=1; \
		test ! -f $(flat_build)/$$session.rpt || cat $(flat_build)/$$session.rpt; \
		grep -q "^PASS flat timing $$mode mode $$corner corner$$" $(flat_build)/$$session.rpt 2>/dev/null || { \
			status=1; \
			grep -q '^FAIL' $(flat_build)/$$session.rpt 2>/dev/null \
				|| echo "FAIL flat timing $$mode mode $$corner corner: no verdict, see $(flat_build)/$$session.log"; }; \
	done; exit $$status

.PHONY: flat-timing
