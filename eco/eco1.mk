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
	$(call write_stamp,eco1 sources,$(eco1_sources) $(eco1_patches) eco/eco1.mk)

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
