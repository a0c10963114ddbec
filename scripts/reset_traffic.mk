# CORE RESET IN THE MIDDLE OF TRAFFIC
RESET_TRAFFIC_DIR := $(BUILD)/reset_traffic
reset_traffic_models := tb/fakeram_256x64.v tb/icg_model.v tb/vla_reset_traffic_pkg.sv
reset_traffic_vla_partition := $(vla_partition_files) $(reset_traffic_models) tb/vla_partition_reset_tb.sv
reset_traffic_vla_top := $(vla_top_files) $(reset_traffic_models) tb/vla_reset_tb.sv
reset_traffic_bench_vla_partition := vla_partition_reset_tb
reset_traffic_bench_vla_top := vla_reset_tb
reset_traffic_vla_top_stream_range := $(vla_top_files) $(reset_traffic_models) tb/vla_stream_range_tb.sv
reset_traffic_bench_vla_top_stream_range := vla_stream_range_tb

# A run passes only when its last line from the bench is BENCH PASS and no
# line says BENCH FAIL. Every bench runs before make fails.
define RUN_RESET_TRAFFIC
mkdir -p $(RESET_TRAFFIC_DIR)/$(1); \
printf '%s\n' $(reset_traffic_$(1)) > $(RESET_TRAFFIC_DIR)/$(1)/files.f; \
run_status=0; \
$(call SIMULATE_RTL,$(RESET_TRAFFIC_DIR)/$(1)/files.f,$(reset_traffic_bench_$(1)),+seed=1 +period_ns=1,$(RESET_TRAFFIC_DIR)/$(1)/run.log) || run_status=$$?; \
grep -E '^ERROR' $(RESET_TRAFFIC_DIR)/$(1)/run.log | head -n 20 || true; \
if [ $$run_status -eq 0 ] && ! grep -q 'BENCH FAIL' $(RESET_TRAFFIC_DIR)/$(1)/run.log \
	&& [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_TRAFFIC_DIR)/$(1)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	echo "reset traffic $(1): PASS"; \
else \
	tail -n 5 $(RESET_TRAFFIC_DIR)/$(1)/run.log; echo "reset traffic $(1): FAIL"; status=1; \
fi
endef

reset-traffic:
	@status=0; \
		$(call RUN_RESET_TRAFFIC,vla_partition); \
		$(call RUN_RESET_TRAFFIC,vla_top); \
		$(call RUN_RESET_TRAFFIC,vla_top_stream_range); \
		exit $$status

.PHONY: reset-traffic
