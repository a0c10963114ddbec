# PARTITION STAGES
partition_build := $(BUILD)/vla_partition

$(eval $(call layout_stage,vla_partition,partition,7_cts,$(partition_build)/6_place.odb))
$(eval $(call layout_stage,vla_partition,partition,8_route,$(partition_build)/7_cts.odb))

$(partition_build)/final.def: $(partition_build)/8_route.odb
	@test -f $@ || { echo "8_route wrote no $@"; exit 1; }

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
# Written from the routed partition with extracted parasitics, one corner a
# session. These rules replace those that write the views from the placement.
$(partition_build)/routed_views.stamp: FORCE | $(partition_build)/8_route.odb
	$(call write_stamp,routed views $(view_corners),$(partition_build)/8_route.def flow/9_abstract.tcl \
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
signoff-partition: SIGNOFF_CORES := 4
signoff-partition: $(partition_build)/final.def $(partition_build)/vla_partition.gds
	@echo "sign-off of vla_partition"
	$(call run_signoff,vla_partition,$(BUILD)/signoff/vla_partition,)

# TARGETS
route-partition: $(partition_build)/final.def
gds-partition: $(partition_build)/vla_partition.gds

.PHONY: route-partition gds-partition signoff-partition
