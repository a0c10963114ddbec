# LAYOUT STAGES
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 6
OPENROAD ?= openroad
export PLATFORM_DIR THREADS

LAYOUT_COMMON := flow/load.tcl flow/spares.tcl flow/flow.mk

# One rule per stage and level. $(1) is the level, $(2) its script folder,
# $(3) the stage, $(4) the database of the stage before it, $(5) further
# inputs. A stage reruns when the content of its inputs changes: its stamp
# holds their checksums and is rewritten only when they differ, and the stage
# before it is only an ordering prerequisite.
define layout_stage
$(BUILD)/$(1)/$(3).stamp: FORCE | $(4) $(5)
	$$(call write_stamp,$(3) $$(THREADS),flow/$(3).tcl $(patsubst %.odb,%.def,$(patsubst %synth.v,%synth.v,$(4))) $(5) \
		flow/settings/$(1).tcl $$(wildcard flow/$(2)/*.tcl) $(LAYOUT_COMMON) constraints/$(1).func.sdc)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout $(1) $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).func.sdc \
		$$(PNR) flow/$(3).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
		|| (tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef

define layout_level
$(call layout_stage,$(1),$(2),1_floorplan,$(BUILD)/$(1)/synth.v,$(3))
$(call layout_stage,$(1),$(2),2_power,$(BUILD)/$(1)/1_floorplan.odb)
$(call layout_stage,$(1),$(2),3_scan_swap,$(BUILD)/$(1)/2_power.odb)
$(call layout_stage,$(1),$(2),4_global_place,$(BUILD)/$(1)/3_scan_swap.odb)
$(call layout_stage,$(1),$(2),5_scan_stitch,$(BUILD)/$(1)/4_global_place.odb)
$(call layout_stage,$(1),$(2),6_place,$(BUILD)/$(1)/5_scan_stitch.odb)

# The netlist of the last stage, for the equivalence check.
$(BUILD)/$(1)/netlist.stamp: FORCE | $(BUILD)/$(1)/6_place.odb
	$$(call write_stamp,netlist,$(BUILD)/$(1)/6_place.def flow/netlist.tcl $(LAYOUT_COMMON))

$(BUILD)/$(1)/6_place.v: $(BUILD)/$(1)/netlist.stamp
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $$(PNR) flow/netlist.tcl > $(BUILD)/$(1)/logs/netlist.log 2>&1 \
		|| (tail -n 30 $(BUILD)/$(1)/logs/netlist.log; exit 1)
	@grep -h '^netlist of' $(BUILD)/$(1)/logs/netlist.log

$(BUILD)/$(1)/6_place.png: $(BUILD)/$(1)/6_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(BUILD)/$(1)/6_place.def PNG=$$@ \
		$(OPENROAD) -no_init -exit scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
		|| (tail -n 30 $(BUILD)/$(1)/logs/picture.log; exit 1)

check-floorplan-$(1): $(BUILD)/$(1)/6_place.odb scripts/check_floorplan.tcl
	@echo "floorplan check of $(1)"
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/6_place.def SPARE_STATUS=$(BUILD)/$(1)/reports/6_place.spares \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 \
		|| { grep -E '^FAIL|checks failed' $(BUILD)/$(1)/logs/check_floorplan.log || tail -n 20 $(BUILD)/$(1)/logs/check_floorplan.log; exit 1; }
	@grep -c '^pass ' $(BUILD)/$(1)/logs/check_floorplan.log | sed 's/$$$$/ floorplan items passed/'
	@tail -n 1 $(BUILD)/$(1)/logs/check_floorplan.log

.PHONY: check-floorplan-$(1)
endef

$(eval $(call layout_level,vla_partition,partition,))
$(eval $(call layout_level,vla_top,top,$(BUILD)/vla_partition/vla_partition.lef $(foreach corner,slow typical fast,$(BUILD)/vla_partition/vla_partition_$(corner).lib)))

# PARTITION VIEWS
# The layout view and one timing view a corner, each written in a session of
# its own from the routed partition.
view_corners := slow typical fast
partition_views := $(BUILD)/vla_partition/vla_partition.lef \
	$(foreach corner,$(view_corners),$(BUILD)/vla_partition/vla_partition_$(corner).lib)

# The routed partition writes these views (flow/backend.mk).

# TARGETS
place-partition: $(BUILD)/vla_partition/6_place.odb $(BUILD)/vla_partition/6_place.png
place-top: $(BUILD)/vla_top/6_place.odb $(BUILD)/vla_top/6_place.png
views-partition: $(partition_views)
ci-partition: $(BUILD)/vla_partition/6_place.v $(partition_views)

.PHONY: place-partition place-top views-partition ci-partition

# README PICTURE
# A small copy of the top's placement picture, committed for the README.
readme-picture: $(BUILD)/vla_top/6_place.png
	@mkdir -p doc/images
	convert $< -resize 480x480 -colors 32 -strip doc/images/vla_top_placed.png

.PHONY: readme-picture
