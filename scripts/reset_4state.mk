# FOUR-STATE RESET SIMULATION
RESET_4STATE_DIR := $(BUILD)/reset_4state
reset_4state_rtl = $(vla_top_files)

# Only the testbench's PASS line passes.
reset-4state:
	@mkdir -p $(RESET_4STATE_DIR)
	@printf '%s\n' $(reset_4state_rtl) tb/fakeram_256x64.v tb/icg_model.v scripts/reset_4state_tb.sv \
		> $(RESET_4STATE_DIR)/files.f
	@status=0; \
		$(call SIMULATE_RTL,$(RESET_4STATE_DIR)/files.f,reset_4state_tb,,$(RESET_4STATE_DIR)/run.log) || status=$$?; \
		grep -E '^[a-z_]+: unknown in|^bundle_ready did not rise' $(RESET_4STATE_DIR)/run.log || true; \
		grep -oE 'reset 4-state: (PASS|FAIL).*' $(RESET_4STATE_DIR)/run.log \
		|| { tail -n 20 $(RESET_4STATE_DIR)/run.log; echo "reset 4-state: FAIL, no verdict"; status=1; }; \
		grep -qE '^reset 4-state: PASS' $(RESET_4STATE_DIR)/run.log || status=1; \
		exit $$status

.PHONY: reset-4state
