# ECO 2: SATURATING ABSDIFF
# Release 2.0's sources stay as they are. The patches in eco/eco2/ are applied
# in order to a copy of them, and the ECO's design files read that copy.
ECO2 := $(BUILD)/eco2
eco2_patches := $(sort $(wildcard eco/eco2/*.patch))
eco2_sources := $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*))

# $(1) is the copy's folder and $(2) the patches for it.
define eco2_copy
@rm -rf $(1)
@mkdir -p $(1)/tests
@cp -r rtl tb model $(1)/
@cp -r tests/cases $(1)/tests/
@for patch in $(2); do \
	patch --quiet --no-backup-if-mismatch -d $(1) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
endef

$(ECO2)/src.stamp: FORCE
	$(call write_stamp,eco2 sources,$(eco2_sources) $(eco2_patches))

$(ECO2)/src.done: $(ECO2)/src.stamp
	$(call eco2_copy,$(ECO2)/src,$(eco2_patches))
	@touch $@

# Release 2.0's RTL with the ECO's model, bench and cases, on which the new
# tests must fail.
$(ECO2)/release_rtl.done: $(ECO2)/src.stamp
	$(call eco2_copy,$(ECO2)/release_rtl,$(filter-out %_rtl.patch,$(eco2_patches)))
	@touch $@

eco2-sources: $(ECO2)/src.done $(ECO2)/release_rtl.done

.PHONY: eco2-sources

# SYNTHESIS OF THE PATCHED RTL
# The netlist that sign-off's equivalence compares the ECO'd layout with.
eco2_partition := $(ECO2)/vla_partition
eco2_top := $(ECO2)/vla_top
eco2_files = $(patsubst rtl/%,$(ECO2)/src/rtl/%,$(1))

$(eco2_partition)/synth.v: private vla_partition_files = $(call eco2_files,$(partition_rtl))

$(eco2_partition)/synth.v: $(ECO2)/%/synth.v: $(ECO2)/src.done
	@mkdir -p $(@D)
	$(SYNTHESIZE)
	@mv $(@D)/synth.next.v $@

# START NETLIST AND CARRIES
# Release 2.0's routed partition as a netlist, and the search on it for each
# lane's carries into bit 15 of A - B and B - A, which the fix reads.
$(eco2_partition)/start.v: $(partition_build)/9_eco.odb eco/eco2/netlist.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	@LEVEL=vla_partition BUILD_DIR=$(@D) DATABASE=$< NETLIST_OUT=$@ $(PNR) eco/eco2/netlist.tcl \
		> $(@D)/logs/start_netlist.log 2>&1 || (tail -n 30 $(@D)/logs/start_netlist.log; exit 1)

$(eco2_partition)/reports/eco2.carries.txt: $(eco2_partition)/start.v eco/eco2/find_carries.py
	@$(PYTHON) eco/eco2/find_carries.py $< $(addprefix --liberty ,$(SLOW_LIBS)) --out $@ \
		> $(@D)/../logs/find_carries.log 2>&1 || (cat $(@D)/../logs/find_carries.log; exit 1)
	@cat $(@D)/../logs/find_carries.log

# PARTITION ECO STAGE
# The fix on release 2.0's final partition database, with the partition's own
# settings. The spares' new connections come first and leave the changed nets
# without wires. Their netlist is proved equal to the patched RTL before any
# wire is laid. The changed nets are then routed in a scratch session that
# holds every other net, their wiring is spliced into the patched DEF, and
# the result is checked and timed.
$(eco2_partition)/eco.stamp: FORCE | $(partition_build)/9_eco.odb $(eco2_partition)/reports/eco2.carries.txt
	$(call write_stamp,eco2 partition $(THREADS),$(partition_build)/9_eco.def $(eco2_partition)/reports/eco2.carries.txt \
		eco/eco2/partition.tcl flow/settings/vla_partition.tcl flow/partition/report.tcl $(LAYOUT_COMMON) \
		constraints/vla_partition.func.sdc)

$(eco2_partition)/9_eco_open.def: $(eco2_partition)/eco.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "ECO 2 on vla_partition"
	@LEVEL=vla_partition BUILD_DIR=$(@D) START_DB=$(partition_build)/9_eco.odb SDC=constraints/vla_partition.func.sdc \
		CARRIES=$(@D)/reports/eco2.carries.txt \
		$(PNR) eco/eco2/partition.tcl > $(@D)/logs/eco2.log 2>&1 || (tail -n 30 $(@D)/logs/eco2.log; exit 1)
	@grep -h '^eco2: lane [0-9] fixed\|^eco2: [0-9]* spares' $(@D)/logs/eco2.log

$(eco2_partition)/eco2.v: $(eco2_partition)/9_eco_open.def
	@test -s $@ || { echo "no netlist $@ from the ECO stage"; exit 1; }

$(eco2_partition)/open_equivalence.pass: private vla_partition_files = $(call eco2_files,$(partition_rtl))
$(eco2_partition)/open_equivalence.pass: $(ECO2)/%/open_equivalence.pass: $(ECO2)/%/eco2.v $(ECO2)/%/synth.v
	$(call PROVE_EQUIVALENCE,$<,$(@D)/open_equivalence,$(scan_outputs),$(scan_hold))

$(eco2_partition)/9_eco.odb: $(eco2_partition)/open_equivalence.pass eco/eco2/route_held.tcl eco/eco2/splice_nets.py \
		eco/eco2/partition_finish.tcl eco/eco2/rerouted_nets.py
	@LEVEL=vla_partition BUILD_DIR=$(@D) OPEN_DEF=$(@D)/9_eco_open.def CHANGED_NETS=$(@D)/reports/eco2.changed.txt \
		ROUTED_DEF=$(@D)/9_eco_routed.def $(PNR) eco/eco2/route_held.tcl > $(@D)/logs/eco2_route.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/eco2_route.log; exit 1)
	@grep -h '^eco2 route: ' $(@D)/logs/eco2_route.log
	@$(PYTHON) eco/eco2/splice_nets.py $(@D)/9_eco_open.def $(@D)/9_eco_routed.def $(@D)/reports/eco2.changed.txt \
		--out $(@D)/9_eco_spliced.def > $(@D)/logs/eco2_splice.log 2>&1 || (cat $(@D)/logs/eco2_splice.log; exit 1)
	@cat $(@D)/logs/eco2_splice.log
	@LEVEL=vla_partition BUILD_DIR=$(@D) SPLICED_DEF=$(@D)/9_eco_spliced.def SDC=constraints/vla_partition.func.sdc \
		USED_SPARES=$(@D)/reports/eco2.spares.txt CHANGED_NETS=$(@D)/reports/eco2.changed.txt \
		$(PNR) eco/eco2/partition_finish.tcl > $(@D)/logs/eco2_finish.log 2>&1 || (tail -n 30 $(@D)/logs/eco2_finish.log; exit 1)
	@grep -h '^eco2: ' $(@D)/logs/eco2_finish.log
	@$(PYTHON) eco/eco2/rerouted_nets.py $(partition_build)/9_eco.def $(@D)/9_eco.def --out $(@D)/reports/eco2.rerouted.txt \
		--fail-on-rewired > $(@D)/logs/eco2_rerouted.log 2>&1 || (cat $(@D)/logs/eco2_rerouted.log; exit 1)
	@cat $(@D)/logs/eco2_rerouted.log

$(eco2_partition)/final.def: $(eco2_partition)/9_eco.odb
	@cmp -s $(@D)/9_eco.def $@ || cp $(@D)/9_eco.def $@

$(eco2_partition)/gds.stamp: FORCE | $(eco2_partition)/final.def
	$(call write_stamp,gds $(gds_vts),$(eco2_partition)/final.def scripts/gds_merge.py eco/eco2.mk)

$(eco2_partition)/vla_partition.gds: $(eco2_partition)/gds.stamp
	@echo "GDS of vla_partition, ECO 2"
	@$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) --def $(eco2_partition)/final.def \
		$(addprefix --lef ,$(gds_lefs)) $(addprefix --gds ,$(gds_cells)) --black-box 'fakeram_*' \
		--out $@ > $(@D)/logs/gds.log 2>&1 || (tail -n 20 $(@D)/logs/gds.log; exit 1)
	@tail -n 1 $(@D)/logs/gds.log

# VIEWS OF THE ECO'D PARTITION
# Written as release 2.0's, one corner a session, by the same scripts.
$(eco2_partition)/views.stamp: FORCE | $(eco2_partition)/9_eco.odb
	$(call write_stamp,eco2 views $(view_corners),$(eco2_partition)/9_eco.def flow/9_abstract.tcl \
		flow/9_timing_view.tcl flow/settings/vla_partition.tcl $(LAYOUT_COMMON) constraints/vla_partition.func.sdc)

$(eco2_partition)/vla_partition.lef: $(eco2_partition)/views.stamp eco/eco2/compare_lef.py $(partition_build)/vla_partition.lef
	@echo "layout view of vla_partition, ECO 2"
	@LEVEL=vla_partition BUILD_DIR=$(@D) $(PNR) flow/9_abstract.tcl > $(@D)/logs/9_abstract.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/9_abstract.log; exit 1)
	@$(PYTHON) eco/eco2/compare_lef.py $(partition_build)/vla_partition.lef $@ || { rm -f $@; exit 1; }

eco2_timing_views := $(foreach corner,$(view_corners),$(eco2_partition)/vla_partition_$(corner).lib)

$(eco2_timing_views): $(eco2_partition)/vla_partition_%.lib: $(eco2_partition)/views.stamp
	@echo "timing view of vla_partition, ECO 2, $* corner"
	@LEVEL=vla_partition BUILD_DIR=$(@D) CORNER=$* SDC=constraints/vla_partition.func.sdc \
		$(PNR) flow/9_timing_view.tcl > $(@D)/logs/9_timing_view_$*.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/9_timing_view_$*.log; exit 1)

eco2_partition_views := $(eco2_partition)/vla_partition.lef $(eco2_timing_views)

# TOP ECO STAGE
# The top keeps release 2.0's database. The stage times it with the ECO'd
# partition's views at both corners and fails where they make a violation.
$(eco2_top)/eco.stamp: FORCE | $(top_build)/9_eco.odb $(eco2_partition_views)
	$(call write_stamp,eco2 top $(THREADS),$(top_build)/9_eco.def $(eco2_partition_views) eco/eco2/top.tcl \
		flow/settings/vla_top.tcl flow/top/report.tcl $(LAYOUT_COMMON) constraints/vla_top.func.sdc)

$(eco2_top)/9_eco.odb: $(eco2_top)/eco.stamp
	@mkdir -p $(@D)/logs
	@echo "ECO 2 on vla_top"
	@LEVEL=vla_top BUILD_DIR=$(@D) START_DB=$(top_build)/9_eco.odb ECO_VIEWS=$(eco2_partition) \
		SDC=constraints/vla_top.func.sdc $(PNR) eco/eco2/top.tcl > $(@D)/logs/eco2.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/eco2.log; exit 1)
	@grep -h '^eco2: ' $(@D)/logs/eco2.log

$(eco2_top)/final.def: $(eco2_top)/9_eco.odb
	@cmp -s $(@D)/9_eco.def $@ || cp $(@D)/9_eco.def $@

$(eco2_top)/gds.stamp: FORCE | $(eco2_top)/final.def $(eco2_partition)/vla_partition.gds
	$(call write_stamp,gds $(gds_vts),$(eco2_top)/final.def $(eco2_partition)/vla_partition.gds \
		$(eco2_partition)/vla_partition.lef scripts/gds_merge.py eco/eco2.mk)

$(eco2_top)/vla_top.gds: $(eco2_top)/gds.stamp
	@echo "GDS of vla_top, ECO 2"
	@$(PYTHON) scripts/gds_merge.py --lyt $(gds_technology) --def $(eco2_top)/final.def \
		$(addprefix --lef ,$(gds_lefs) $(eco2_partition)/vla_partition.lef) $(addprefix --gds ,$(gds_cells)) \
		--black-box 'fakeram_*' --block vla_partition=$(eco2_partition)/vla_partition.gds \
		--out $@ > $(@D)/logs/gds.log 2>&1 || (tail -n 20 $(@D)/logs/gds.log; exit 1)
	@tail -n 2 $(@D)/logs/gds.log

eco2-partition: $(eco2_partition)/synth.v $(eco2_partition)/final.def $(eco2_partition)/vla_partition.gds $(eco2_partition_views)
eco2-top: $(eco2_top)/final.def $(eco2_top)/vla_top.gds

.PHONY: eco2-partition eco2-top

# EQUIVALENCE OF THE ECO'D PARTITION
# The ECO'd netlist is compared in functional mode with the patched RTL, and
# must differ from release 2.0's RTL, whose absdiff wraps above 32767.
$(eco2_partition)/9_eco.v: $(eco2_partition)/9_eco.odb eco/eco2/netlist.tcl
	@LEVEL=vla_partition BUILD_DIR=$(@D) DATABASE=$< NETLIST_OUT=$@ $(PNR) eco/eco2/netlist.tcl > $(@D)/logs/netlist.log 2>&1 \
		|| (tail -n 30 $(@D)/logs/netlist.log; exit 1)

$(eco2_partition)/equivalence.pass: private vla_partition_files = $(call eco2_files,$(partition_rtl))
$(eco2_partition)/equivalence.pass: $(ECO2)/%/equivalence.pass: $(ECO2)/%/9_eco.v $(ECO2)/%/synth.v
	$(call PROVE_EQUIVALENCE,$<,$(@D)/equivalence,$(scan_outputs),$(scan_hold))

$(eco2_partition)/release_equivalence.pass: $(ECO2)/%/release_equivalence.pass: $(ECO2)/%/9_eco.v $(ECO2)/%/synth.v
	$(call PROVE_EQUIVALENCE,$<,$(@D)/release_equivalence,$(scan_outputs),$(scan_hold))

eco2_difference := $(eco2_partition)/release_equivalence/run.log

eco2-equivalence: $(eco2_partition)/equivalence.pass

eco2-equivalence-release-rtl: $(eco2_partition)/9_eco.v $(eco2_partition)/synth.v
	@rm -f $(eco2_partition)/release_equivalence.pass
	@if $(MAKE) --no-print-directory $(eco2_partition)/release_equivalence.pass; then \
		echo "FAIL  the ECO'd partition proved equal to release 2.0's RTL"; exit 1; fi
	@grep -h 'Verdict: NOT-EQUIVALENT' $(eco2_difference) \
		|| { echo "FAIL  no verdict of a difference in $(eco2_difference)"; exit 1; }

.PHONY: eco2-equivalence eco2-equivalence-release-rtl

# OWN CHECKS ON THE ECO'D DESIGN
# Floorplan and chains of both levels, read from the ECO's layouts. The
# partition's check takes the ECO's list of used spares.
eco2_used_spares_vla_partition := USED_SPARES=$(eco2_partition)/reports/eco2.spares.txt
eco2_used_spares_vla_top :=
eco2_layouts := vla_partition=$(eco2_partition)/final.def vla_top=$(eco2_top)/final.def

$(foreach layout,$(eco2_layouts),eco2-check-floorplan-$(word 1,$(subst =, ,$(layout)))): eco2-check-floorplan-%: \
		$(ECO2)/%/final.def scripts/check_floorplan.tcl
	@echo "floorplan check of $*, ECO 2"
	@mkdir -p $(ECO2)/$*/logs
	@LEVEL=$* DEF=$(ECO2)/$*/final.def $(eco2_used_spares_$*) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ECO2)/$*/logs/check_floorplan.log 2>&1 \
		|| { grep -E '^FAIL|checks failed' $(ECO2)/$*/logs/check_floorplan.log || tail -n 20 $(ECO2)/$*/logs/check_floorplan.log; exit 1; }
	@grep -c '^pass ' $(ECO2)/$*/logs/check_floorplan.log | sed 's/$$/ floorplan items passed/'
	@tail -n 1 $(ECO2)/$*/logs/check_floorplan.log

# The ECO adds no flop, so the chains are release 2.0's, shifted through the
# ECO'd netlists.
eco2_scan_shift := $(ECO2)/scan_shift
$(eval $(call scan_shift_netlist,vla_partition,,$(eco2_scan_shift),$(eco2_partition)/9_eco.odb))
$(eval $(call scan_shift_netlist,vla_top,$(eco2_partition)/vla_partition.lef,$(eco2_scan_shift),$(eco2_top)/9_eco.odb))

$(eco2_scan_shift)/%.chains: $(SCAN_SHIFT_DIR)/%.chains
	@mkdir -p $(@D)
	@cp $< $@

$(eco2_scan_shift)/cells.v: $(SCAN_SHIFT_DIR)/cells.v
	@mkdir -p $(@D)
	@cp $< $@

eco2-scan-shift-partition eco2-scan-shift-top: SCAN_SHIFT_DIR := $(eco2_scan_shift)
eco2-scan-shift-partition: $(eco2_scan_shift)/cells.v $(eco2_scan_shift)/vla_partition.v $(eco2_scan_shift)/vla_partition.chains
	$(call scan_shift_run,vla_partition)

eco2-scan-shift-top: $(eco2_scan_shift)/cells.v $(eco2_scan_shift)/vla_partition.v $(eco2_scan_shift)/vla_top.v \
		$(eco2_scan_shift)/vla_top.chains
	$(call scan_shift_run,vla_top)

# The four-state reset simulation runs on the patched RTL.
eco2-reset-4state: $(ECO2)/src.done
	@$(MAKE) --no-print-directory reset-4state RESET_4STATE_DIR=$(ECO2)/reset_4state \
		reset_4state_rtl='$(call eco2_files,$(vla_top_files))'

.PHONY: eco2-check-floorplan-vla_partition eco2-check-floorplan-vla_top eco2-scan-shift-partition \
	eco2-scan-shift-top eco2-reset-4state

# SIGN-OFF OF RELEASE 2.1
# Each ECO configuration's whole run, four cores as for release 2.0.
signoff-partition-eco2: SIGNOFF_CORES := 4
signoff-partition-eco2: $(eco2_partition)/synth.v $(eco2_partition)/final.def $(eco2_partition)/vla_partition.gds
	@echo "sign-off of vla_partition, ECO 2"
	$(call run_signoff,vla_partition_eco2,$(BUILD)/signoff/vla_partition_eco2,$(SIGNOFF_OPTIONS))

signoff-top-eco2: SIGNOFF_CORES := 4
signoff-top-eco2: $(eco2_top)/final.def $(eco2_top)/vla_top.gds $(eco2_partition_views)
	@echo "sign-off of vla_top, ECO 2"
	$(call run_signoff,vla_top_eco2,$(BUILD)/signoff/vla_top_eco2,$(SIGNOFF_OPTIONS))

.PHONY: signoff-partition-eco2 signoff-top-eco2

# ABSDIFF TESTS ON BOTH RTLS
# The top's absdiff cases are in the flags run, and the partition's bench runs
# its own before the random bundles. Both runs must fail on release 2.0's RTL with a data mismatch, which
# is printed, and pass on the patched RTL.
eco2_top_run := +test=flags +seed=1
eco2_partition_run := +seed=1
eco2_models := tb/fakeram_256x64.v tb/icg_model.v
eco2_mismatch := '^ERROR:? (at )?cycle [0-9]+: (beat|shuffle_out_data|shared_out_data|flag)'

# $(1) is the copy's folder. The file lists are the ECO's design files, moved
# to that copy.
define eco2_bench_lists
@mkdir -p $(1)/bench
@{ $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' eco/eco2/design.json; \
	printf 'build/eco2/src/%s\n' $(eco2_models) tb/vla_tb.sv; } | sed 's|^build/eco2/src/|$(1)/|' > $(1)/bench/top.f
@{ $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' eco/eco2/vla_partition.json; \
	printf 'build/eco2/src/%s\n' $(eco2_models) tb/vla_partition_tb.sv; } | sed 's|^build/eco2/src/|$(1)/|' > $(1)/bench/partition.f
endef

eco2-bench-release-rtl: $(ECO2)/release_rtl.done
	$(call eco2_bench_lists,$(ECO2)/release_rtl)
	@status=0; rm -f $(ECO2)/release_rtl/bench/top.log $(ECO2)/release_rtl/bench/partition.log; \
	$(call SIMULATE_RTL,$(ECO2)/release_rtl/bench/top.f,vla_tb,$(eco2_top_run) +cases=$(ECO2)/release_rtl/tests/cases,$(ECO2)/release_rtl/bench/top.log) || true; \
	$(call SIMULATE_RTL,$(ECO2)/release_rtl/bench/partition.f,vla_partition_tb,$(eco2_partition_run),$(ECO2)/release_rtl/bench/partition.log) || true; \
	for run in top partition; do \
		log=$(ECO2)/release_rtl/bench/$$run.log; \
		if grep -q '^BENCH FAIL' $$log && grep -qE $(eco2_mismatch) $$log; then \
			echo "$$run bench on release 2.0's RTL fails, as it must:"; \
			grep -E $(eco2_mismatch)'|^lanes that differ' $$log | head -n 6; \
		else \
			echo "$$run bench on release 2.0's RTL: no data mismatch, see $$log"; tail -n 5 $$log; status=1; \
		fi; \
	done; exit $$status

eco2-bench-patched-rtl: $(ECO2)/src.done
	$(call eco2_bench_lists,$(ECO2)/src)
	@status=0; rm -f $(ECO2)/src/bench/top.log $(ECO2)/src/bench/partition.log; \
	$(call SIMULATE_RTL,$(ECO2)/src/bench/top.f,vla_tb,$(eco2_top_run) +cases=$(ECO2)/src/tests/cases,$(ECO2)/src/bench/top.log) || status=$$?; \
	$(call SIMULATE_RTL,$(ECO2)/src/bench/partition.f,vla_partition_tb,$(eco2_partition_run),$(ECO2)/src/bench/partition.log) || status=$$?; \
	for run in top partition; do \
		log=$(ECO2)/src/bench/$$run.log; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)' $$log; then \
			echo "$$run bench on the patched RTL: $$(grep -m 1 '^BENCH PASS' $$log)"; \
		else \
			echo "$$run bench on the patched RTL: FAIL, see $$log"; grep -E '^(ERROR|BENCH)' $$log | head -n 6; status=1; \
		fi; \
	done; exit $$status

.PHONY: eco2-bench-release-rtl eco2-bench-patched-rtl

# UNCHANGED TOP
# The ECO leaves the top's layout as release 2.0 built it, byte for byte, so
# every frozen kind holds and no cell or wire moved.
eco2-top-unchanged: $(eco2_top)/final.def
	@test -s $(top_build)/9_eco.def || { echo "FAIL  no release 2.0 top DEF $(top_build)/9_eco.def"; exit 1; }
	@cmp -s $(eco2_top)/final.def $(top_build)/9_eco.def \
		|| { echo "FAIL  the top's layout differs from release 2.0's"; exit 1; }
	@echo "pass  the top's layout equals release 2.0's: no cell added, removed or moved, no net rerouted"

.PHONY: eco2-top-unchanged

# PICTURE OF THE FIX
# Lane 0's used spares (white) and its result register (gold) with every wire
# of the nets on those spares, by layer, drawn from the ECO'd partition's DEF.
doc/images/vla_partition_eco2_lane0.png: scripts/eco_picture.py FORCE
	@$(PYTHON) scripts/eco_picture.py --def $(eco2_partition)/final.def \
		--spares $(eco2_partition)/reports/eco2.spares.txt --lane 0 --width 700 --out $@

pictures-eco2: doc/images/vla_partition_eco2_lane0.png

.PHONY: pictures-eco2
