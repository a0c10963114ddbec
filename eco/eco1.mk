# ECO 1: SATURATING ABS
# Release 1.0's sources stay as they are. The patches in eco/eco1/ are applied
# in order to a copy of them, and the ECO's design files read that copy.
ECO1 := $(BUILD)/eco1
eco1_patches := $(sort $(wildcard eco/eco1/*.patch))
eco1_sources := $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*))

# $(1) is the copy's folder and $(2) the patches for it.
define eco1_copy
@rm -rf $(1)
@mkdir -p $(1)/tests
@cp -r rtl tb model $(1)/
@cp -r tests/cases $(1)/tests/
@for patch in $(2); do \
	patch --quiet --no-backup-if-mismatch -d $(1) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
endef

$(ECO1)/src.stamp: FORCE
	$(call write_stamp,eco1 sources,$(eco1_sources) $(eco1_patches))

$(ECO1)/src.done: $(ECO1)/src.stamp
	$(call eco1_copy,$(ECO1)/src,$(eco1_patches))
	@touch $@

# Release 1.0's RTL with the ECO's model, bench and cases, on which the new
# tests must fail.
$(ECO1)/release_rtl.done: $(ECO1)/src.stamp
	$(call eco1_copy,$(ECO1)/release_rtl,$(filter-out %_rtl.patch,$(eco1_patches)))
	@touch $@

eco1-sources: $(ECO1)/src.done $(ECO1)/release_rtl.done

.PHONY: eco1-sources

# SYNTHESIS OF THE PATCHED RTL
# The netlist that sign-off's equivalence compares the ECO'd layout with.
eco1_partition := $(ECO1)/vla_partition
eco1_top := $(ECO1)/vla_top
eco1_files = $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(1))

$(eco1_partition)/synth.v: private vla_partition_files = $(call eco1_files,$(partition_rtl))

$(eco1_partition)/synth.v: $(ECO1)/%/synth.v: $(ECO1)/src.done
	@mkdir -p $(@D)
	$(SYNTHESIZE)
	@mv $(@D)/synth.next.v $@

# PARTITION ECO STAGE
# The patch on release 1.0's final partition database (the post-route ECO
# stage), with the partition's own settings.
$(eco1_partition)/eco.stamp: FORCE | $(partition_build)/9_eco.odb
	$(call write_stamp,eco1 partition $(THREADS),$(partition_build)/9_eco.def eco/eco1/partition.tcl eco/eco1/route_held.tcl \
		eco/eco1/splice_nets.py eco/eco1/partition_finish.tcl eco/eco1/rerouted_nets.py \
		flow/settings/vla_partition.tcl flow/partition/report.tcl $(LAYOUT_COMMON) constraints/vla_partition.func.sdc)

# Three sessions: the patch and its placement, which leave the changed nets
# without wires; their routing in a scratch session that holds every other
# net; and, on the patched DEF with their wiring spliced in, the check and
# timing of the ECO'd database.
$(eco1_partition)/9_eco.odb: $(eco1_partition)/eco.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "ECO 1 on vla_partition"
	@LEVEL=vla_partition BUILD_DIR=$(@D) START_DB=$(partition_build)/9_eco.odb SDC=constraints/vla_partition.func.sdc \
		$(PNR) eco/eco1/partition.tcl > $(@D)/logs/eco1.log 2>&1 || (tail -n 30 $(@D)/logs/eco1.log; exit 1)
	@grep -h '^eco1: [0-9]* cells\|^eco1: placement round' $(@D)/logs/eco1.log
	@LEVEL=vla_partition BUILD_DIR=$(@D) OPEN_DEF=$(@D)/9_eco_open.def CHANGED_NETS=$(@D)/reports/eco1.changed.txt \
		ROUTED_DEF=$(@D)/9_eco_routed.def $(PNR) eco/eco1/route_held.tcl > $(@D)/logs/eco1_route.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/eco1_route.log; exit 1)
	@grep -h '^eco1 route: ' $(@D)/logs/eco1_route.log
	@$(PYTHON) eco/eco1/splice_nets.py $(@D)/9_eco_open.def $(@D)/9_eco_routed.def $(@D)/reports/eco1.changed.txt \
		--out $(@D)/9_eco_spliced.def > $(@D)/logs/eco1_splice.log 2>&1 || (cat $(@D)/logs/eco1_splice.log; exit 1)
	@cat $(@D)/logs/eco1_splice.log
	@LEVEL=vla_partition BUILD_DIR=$(@D) SPLICED_DEF=$(@D)/9_eco_spliced.def SDC=constraints/vla_partition.func.sdc \
		$(PNR) eco/eco1/partition_finish.tcl > $(@D)/logs/eco1_finish.log 2>&1 || (tail -n 30 $(@D)/logs/eco1_finish.log; exit 1)
	@grep -h '^eco1: .* corner\|^eco1: violations' $(@D)/logs/eco1_finish.log | tee -a $(@D)/logs/eco1.log
	@$(PYTHON) eco/eco1/rerouted_nets.py $(partition_build)/9_eco.def $(@D)/9_eco.def --out $(@D)/reports/eco1.rerouted.txt \
		--fail-on-rewired > $(@D)/logs/eco1_rerouted.log 2>&1 || (cat $(@D)/logs/eco1_rerouted.log; exit 1)
	@cat $(@D)/logs/eco1_rerouted.log

$(eco1_partition)/final.def: $(eco1_partition)/9_eco.odb
	@cmp -s $(@D)/9_eco.def $@ || cp $(@D)/9_eco.def $@

$(eco1_partition)/gds.stamp: FORCE | $(eco1_partition)/final.def
	$(call write_stamp,gds $(gds_vts),$(eco1_partition)/final.def scripts/gds_merge.py eco/eco1.mk)

$(eco1_partition)/vla_partition.gds: $(eco1_partition)/gds.stamp
	@echo "GDS of vla_partition, ECO 1"
	@$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) --def $(eco1_partition)/final.def \
		$(addprefix --lef ,$(gds_lefs)) $(addprefix --gds ,$(gds_cells)) --black-box 'fakeram_*' \
		--out $@ > $(@D)/logs/gds.log 2>&1 || (tail -n 20 $(@D)/logs/gds.log; exit 1)
	@tail -n 1 $(@D)/logs/gds.log

# VIEWS OF THE ECO'D PARTITION
# Written as release 1.0's, one corner a session, by the same scripts.
$(eco1_partition)/views.stamp: FORCE | $(eco1_partition)/9_eco.odb
	$(call write_stamp,eco1 views $(view_corners),$(eco1_partition)/9_eco.def flow/9_abstract.tcl \
		flow/9_timing_view.tcl flow/settings/vla_partition.tcl $(LAYOUT_COMMON) constraints/vla_partition.func.sdc)

$(eco1_partition)/vla_partition.lef: $(eco1_partition)/views.stamp eco/eco1/compare_lef.py $(partition_build)/vla_partition.lef
	@echo "layout view of vla_partition, ECO 1"
	@LEVEL=vla_partition BUILD_DIR=$(@D) $(PNR) flow/9_abstract.tcl > $(@D)/logs/9_abstract.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/9_abstract.log; exit 1)
	@$(PYTHON) eco/eco1/compare_lef.py $(partition_build)/vla_partition.lef $@ || { rm -f $@; exit 1; }

eco1_timing_views := $(foreach corner,$(view_corners),$(eco1_partition)/vla_partition_$(corner).lib)

$(eco1_timing_views): $(eco1_partition)/vla_partition_%.lib: $(eco1_partition)/views.stamp
	@echo "timing view of vla_partition, ECO 1, $* corner"
	@LEVEL=vla_partition BUILD_DIR=$(@D) CORNER=$* SDC=constraints/vla_partition.func.sdc \
		$(PNR) flow/9_timing_view.tcl > $(@D)/logs/9_timing_view_$*.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/9_timing_view_$*.log; exit 1)

eco1_partition_views := $(eco1_partition)/vla_partition.lef $(eco1_timing_views)

# TOP ECO STAGE
# The top keeps release 1.0's database. The stage times it with the ECO'd
# partition's views at both corners and fails where they make a violation.
$(eco1_top)/eco.stamp: FORCE | $(top_build)/9_eco.odb $(eco1_partition_views)
	$(call write_stamp,eco1 top $(THREADS),$(top_build)/9_eco.def $(eco1_partition_views) eco/eco1/top.tcl \
		flow/settings/vla_top.tcl flow/top/report.tcl $(LAYOUT_COMMON) constraints/vla_top.func.sdc)

$(eco1_top)/9_eco.odb: $(eco1_top)/eco.stamp
	@mkdir -p $(@D)/logs
	@echo "ECO 1 on vla_top"
	@LEVEL=vla_top BUILD_DIR=$(@D) START_DB=$(top_build)/9_eco.odb ECO_VIEWS=$(eco1_partition) \
		SDC=constraints/vla_top.func.sdc $(PNR) eco/eco1/top.tcl > $(@D)/logs/eco1.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/eco1.log; exit 1)
	@grep -h '^eco1: ' $(@D)/logs/eco1.log

$(eco1_top)/final.def: $(eco1_top)/9_eco.odb
	@cmp -s $(@D)/9_eco.def $@ || cp $(@D)/9_eco.def $@

$(eco1_top)/gds.stamp: FORCE | $(eco1_top)/final.def $(eco1_partition)/vla_partition.gds
	$(call write_stamp,gds $(gds_vts),$(eco1_top)/final.def $(eco1_partition)/vla_partition.gds \
		$(eco1_partition)/vla_partition.lef scripts/gds_merge.py eco/eco1.mk)

$(eco1_top)/vla_top.gds: $(eco1_top)/gds.stamp
	@echo "GDS of vla_top, ECO 1"
	@$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) --def $(eco1_top)/final.def \
		$(addprefix --lef ,$(gds_lefs) $(eco1_partition)/vla_partition.lef) $(addprefix --gds ,$(gds_cells)) \
		--black-box 'fakeram_*' --block vla_partition=$(eco1_partition)/vla_partition.gds \
		--out $@ > $(@D)/logs/gds.log 2>&1 || (tail -n 20 $(@D)/logs/gds.log; exit 1)
	@tail -n 2 $(@D)/logs/gds.log

eco1-partition: $(eco1_partition)/synth.v $(eco1_partition)/final.def $(eco1_partition)/vla_partition.gds $(eco1_partition_views)
eco1-top: $(eco1_top)/final.def $(eco1_top)/vla_top.gds

.PHONY: eco1-partition eco1-top

# EQUIVALENCE OF THE ECO'D PARTITION
# The ECO'd netlist is compared in functional mode with the patched RTL, and
# must differ from release 1.0's RTL, whose abs of 0x8000 it no longer gives.
$(eco1_partition)/9_eco.v: $(eco1_partition)/9_eco.odb eco/eco1/netlist.tcl
	@LEVEL=vla_partition BUILD_DIR=$(@D) $(PNR) eco/eco1/netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/netlist.log; exit 1)

$(eco1_partition)/equivalence.pass: private vla_partition_files = $(call eco1_files,$(partition_rtl))
$(eco1_partition)/equivalence.pass: $(ECO1)/%/equivalence.pass: $(ECO1)/%/9_eco.v $(ECO1)/%/synth.v
	$(call PROVE_EQUIVALENCE,$<,$(@D)/equivalence,$(scan_outputs),$(scan_hold))

$(eco1_partition)/release_equivalence.pass: $(ECO1)/%/release_equivalence.pass: $(ECO1)/%/9_eco.v $(ECO1)/%/synth.v
	$(call PROVE_EQUIVALENCE,$<,$(@D)/release_equivalence,$(scan_outputs),$(scan_hold))

eco1_difference := $(eco1_partition)/release_equivalence/run.log

eco1-equivalence: $(eco1_partition)/equivalence.pass

eco1-equivalence-release-rtl: $(eco1_partition)/9_eco.v $(eco1_partition)/synth.v
	@rm -f $(eco1_partition)/release_equivalence.pass
	@if $(MAKE) --no-print-directory $(eco1_partition)/release_equivalence.pass; then \
		echo "FAIL  the ECO'd partition proved equal to release 1.0's RTL"; exit 1; fi
	@grep -h 'Verdict: NOT-EQUIVALENT' $(eco1_difference) \
		|| { echo "FAIL  no verdict of a difference in $(eco1_difference)"; exit 1; }

.PHONY: eco1-equivalence eco1-equivalence-release-rtl

# OWN CHECKS ON THE ECO'D DESIGN
# Floorplan and chains of both levels, read from the ECO's layouts.
eco1_layouts := vla_partition=$(eco1_partition)/final.def vla_top=$(eco1_top)/final.def

$(foreach layout,$(eco1_layouts),eco1-check-floorplan-$(word 1,$(subst =, ,$(layout)))): eco1-check-floorplan-%: \
		$(eco1_partition)/final.def $(eco1_top)/final.def scripts/check_floorplan.tcl
	@echo "floorplan check of $*, ECO 1"
	@LEVEL=$* DEF=$(ECO1)/$*/final.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ECO1)/$*/logs/check_floorplan.log 2>&1 \
		|| { grep -E '^FAIL|checks failed' $(ECO1)/$*/logs/check_floorplan.log || tail -n 20 $(ECO1)/$*/logs/check_floorplan.log; exit 1; }
	@grep -c '^pass ' $(ECO1)/$*/logs/check_floorplan.log | sed 's/$$/ floorplan items passed/'
	@tail -n 1 $(ECO1)/$*/logs/check_floorplan.log

# The ECO adds no flop, so the chains are release 1.0's, shifted through the
# ECO'd netlists.
eco1_scan_shift := $(ECO1)/scan_shift
$(eval $(call scan_shift_netlist,vla_partition,,$(eco1_scan_shift),$(eco1_partition)/9_eco.odb))
$(eval $(call scan_shift_netlist,vla_top,$(eco1_partition)/vla_partition.lef,$(eco1_scan_shift),$(eco1_top)/9_eco.odb))

$(eco1_scan_shift)/%.chains: $(SCAN_SHIFT_DIR)/%.chains
	@mkdir -p $(@D)
	@cp $< $@

$(eco1_scan_shift)/cells.v: $(SCAN_SHIFT_DIR)/cells.v
	@mkdir -p $(@D)
	@cp $< $@

eco1-scan-shift-partition eco1-scan-shift-top: SCAN_SHIFT_DIR := $(eco1_scan_shift)
eco1-scan-shift-partition: $(eco1_scan_shift)/cells.v $(eco1_scan_shift)/vla_partition.v $(eco1_scan_shift)/vla_partition.chains
	$(call scan_shift_run,vla_partition)

eco1-scan-shift-top: $(eco1_scan_shift)/cells.v $(eco1_scan_shift)/vla_partition.v $(eco1_scan_shift)/vla_top.v \
		$(eco1_scan_shift)/vla_top.chains
	$(call scan_shift_run,vla_top)

# The four-state reset simulation runs on the patched RTL.
eco1-reset-4state: $(ECO1)/src.done
	@$(MAKE) --no-print-directory reset-4state RESET_4STATE_DIR=$(ECO1)/reset_4state \
		reset_4state_rtl='$(call eco1_files,$(vla_top_files))'

.PHONY: eco1-check-floorplan-vla_partition eco1-check-floorplan-vla_top eco1-scan-shift-partition \
	eco1-scan-shift-top eco1-reset-4state

# SIGN-OFF OF RELEASE 1.1
# Each ECO configuration's whole run, four cores as for release 1.0.
signoff-partition-eco1: SIGNOFF_CORES := 4
signoff-partition-eco1: $(eco1_partition)/synth.v $(eco1_partition)/final.def $(eco1_partition)/vla_partition.gds
	@echo "sign-off of vla_partition, ECO 1"
	$(call run_signoff,vla_partition_eco1,$(BUILD)/signoff/vla_partition_eco1,$(SIGNOFF_OPTIONS))

signoff-top-eco1: SIGNOFF_CORES := 4
signoff-top-eco1: $(eco1_top)/final.def $(eco1_top)/vla_top.gds $(eco1_partition_views)
	@echo "sign-off of vla_top, ECO 1"
	$(call run_signoff,vla_top_eco1,$(BUILD)/signoff/vla_top_eco1,$(SIGNOFF_OPTIONS))

.PHONY: signoff-partition-eco1 signoff-top-eco1

# ABS TESTS ON BOTH RTLS
# The top's abs cases are in the flags run, and the partition's bench ends with
# its own. Both runs must fail on release 1.0's RTL with a data mismatch, which
# is printed, and pass on the patched RTL.
eco1_top_run := +test=flags +seed=1
eco1_partition_run := +seed=1
eco1_models := tb/fakeram_256x64.v tb/icg_model.v
eco1_mismatch := '^ERROR:? (at )?cycle [0-9]+: (beat|shuffle_out_data|shared_out_data|flag)'

# $(1) is the copy's folder. The file lists are the ECO's design files, moved
# to that copy.
define eco1_bench_lists
@mkdir -p $(1)/bench
@{ $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' eco/eco1/design.json; \
	printf 'build/eco1/src/%s\n' $(eco1_models) tb/vla_tb.sv; } | sed 's|^build/eco1/src/|$(1)/|' > $(1)/bench/top.f
@{ $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' eco/eco1/vla_partition.json; \
	printf 'build/eco1/src/%s\n' $(eco1_models) tb/vla_partition_tb.sv; } | sed 's|^build/eco1/src/|$(1)/|' > $(1)/bench/partition.f
endef

eco1-bench-release-rtl: $(ECO1)/release_rtl.done
	$(call eco1_bench_lists,$(ECO1)/release_rtl)
	@status=0; rm -f $(ECO1)/release_rtl/bench/top.log $(ECO1)/release_rtl/bench/partition.log; \
	$(call SIMULATE_RTL,$(ECO1)/release_rtl/bench/top.f,vla_tb,$(eco1_top_run) +cases=$(ECO1)/release_rtl/tests/cases,$(ECO1)/release_rtl/bench/top.log) || true; \
	$(call SIMULATE_RTL,$(ECO1)/release_rtl/bench/partition.f,vla_partition_tb,$(eco1_partition_run),$(ECO1)/release_rtl/bench/partition.log) || true; \
	for run in top partition; do \
		log=$(ECO1)/release_rtl/bench/$$run.log; \
		if grep -q '^BENCH FAIL' $$log && grep -qE $(eco1_mismatch) $$log; then \
			echo "$$run bench on release 1.0's RTL fails, as it must:"; \
			grep -E $(eco1_mismatch)'|^lanes that differ' $$log | head -n 6; \
		else \
			echo "$$run bench on release 1.0's RTL: no data mismatch, see $$log"; tail -n 5 $$log; status=1; \
		fi; \
	done; exit $$status

eco1-bench-patched-rtl: $(ECO1)/src.done
	$(call eco1_bench_lists,$(ECO1)/src)
	@status=0; rm -f $(ECO1)/src/bench/top.log $(ECO1)/src/bench/partition.log; \
	$(call SIMULATE_RTL,$(ECO1)/src/bench/top.f,vla_tb,$(eco1_top_run) +cases=$(ECO1)/src/tests/cases,$(ECO1)/src/bench/top.log) || status=$$?; \
	$(call SIMULATE_RTL,$(ECO1)/src/bench/partition.f,vla_partition_tb,$(eco1_partition_run),$(ECO1)/src/bench/partition.log) || status=$$?; \
	for run in top partition; do \
		log=$(ECO1)/src/bench/$$run.log; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)' $$log; then \
			echo "$$run bench on the patched RTL: $$(grep -m 1 '^BENCH PASS' $$log)"; \
		else \
			echo "$$run bench on the patched RTL: FAIL, see $$log"; grep -E '^(ERROR|BENCH)' $$log | head -n 6; status=1; \
		fi; \
	done; exit $$status

.PHONY: eco1-bench-release-rtl eco1-bench-patched-rtl

# UNCHANGED TOP
# The ECO leaves the top's layout as release 1.0 built it, byte for byte, so
# every frozen kind holds and no cell or wire moved.
eco1-top-unchanged: $(eco1_top)/final.def
	@test -s $(top_build)/9_eco.def || { echo "FAIL  no release 1.0 top DEF $(top_build)/9_eco.def"; exit 1; }
	@cmp -s $(eco1_top)/final.def $(top_build)/9_eco.def \
		|| { echo "FAIL  the top's layout differs from release 1.0's"; exit 1; }
	@echo "pass  the top's layout equals release 1.0's: no cell added, removed or moved, no net rerouted"

.PHONY: eco1-top-unchanged

# PICTURE OF THE PATCH
# Lane 0's 26 new cells outlined over M1 to M3 of the ECO'd partition, drawn
# from the GDS that the ECO configuration's last whole sign-off run read.
$(BUILD)/pictures/vla_partition_eco1_lane0.png: scripts/layout_picture.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/layout_picture.py --gds $(eco1_partition)/vla_partition.gds --cell vla_partition \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--def $(eco1_partition)/final.def --mark '^eco1_u_lane0_' --layers M1,M2,M3 \
		--window 73.5,51.5,85.5,67.5 --width 600 --report $(BUILD)/signoff/vla_partition_eco1/report.json --out $@

doc/images/vla_partition_eco1_lane0.png: $(BUILD)/pictures/vla_partition_eco1_lane0.png
	convert $< +dither -colors 64 -define png:exclude-chunks=date,time $@

pictures-eco1: doc/images/vla_partition_eco1_lane0.png

.PHONY: pictures-eco1
