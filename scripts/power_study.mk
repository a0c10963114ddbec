# POWER BREAKDOWN
# POWER_RUNS names sign-off run folders, for example
# build/signoff/vla_partition_1ghz and build/signoff/vla_top_1ghz.
POWER_RUNS ?=

power-breakdown:
	@test -n "$(POWER_RUNS)" || { echo "power breakdown: FAIL, POWER_RUNS names no run folder"; exit 1; }
	@status=0; for run in $(POWER_RUNS); do $(PYTHON) scripts/power_breakdown.py $$run || status=1; done; exit $$status

# IDLE SHARES
# The locked bench's workload run, 5,121 ns, and its kernel window from the
# first to the last bundle of the Sobel kernel, 3,291.0 to 4,916.0 ns, at the
# sign-off period of 1 ns.
IDLE_SHARE_DIR := $(BUILD)/idle_share
IDLE_PERIOD_NS := 1
IDLE_RUN_TO_PS := 5121000
IDLE_KERNEL_FROM_PS := 3291000
IDLE_KERNEL_TO_PS := 4916000
IDLE_RUN_EDGES := 5121
IDLE_KERNEL_EDGES := 1625
IDLE_BUNDLES := 1568
IDLE_KERNEL_TITLE := 3,291.0 to 4,916.0 ns
idle_share_files = tb/fakeram_256x64.v tb/icg_model.v $(vla_top_files) tb/vla_tb.sv scripts/idle_share/probe.sv

idle-shares:
	@rm -rf $(IDLE_SHARE_DIR)
	@mkdir -p $(IDLE_SHARE_DIR)
	@printf '%s\n' $(idle_share_files) > $(IDLE_SHARE_DIR)/files.f
	@$(call SIMULATE_RTL_TWO_STATE,$(IDLE_SHARE_DIR)/files.f,vla_tb,+test=workload +seed=1 +cases=tests/cases \
		+period_ns=$(IDLE_PERIOD_NS) +idle_run_to_ps=$(IDLE_RUN_TO_PS) \
		+idle_kernel_from_ps=$(IDLE_KERNEL_FROM_PS) +idle_kernel_to_ps=$(IDLE_KERNEL_TO_PS),$(IDLE_SHARE_DIR)/run.log) \
		|| { tail -n 20 $(IDLE_SHARE_DIR)/run.log; echo "idle shares: FAIL, the workload run failed"; exit 1; }
	@$(PYTHON) scripts/idle_share.py $(IDLE_SHARE_DIR)/run.log --run-edges $(IDLE_RUN_EDGES) \
		--kernel-edges $(IDLE_KERNEL_EDGES) --kernel "$(IDLE_KERNEL_TITLE)" --bundles $(IDLE_BUNDLES) \
		| tee $(IDLE_SHARE_DIR)/idle_shares.rst

.PHONY: power-breakdown idle-shares
