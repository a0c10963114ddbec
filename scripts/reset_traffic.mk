# CORE RESET IN THE MIDDLE OF TRAFFIC
RESET_TRAFFIC_DIR := $(BUILD)/reset_traffic
reset_traffic_models := tb/fakeram_256x64.v tb/icg_model.v tb/vla_reset_traffic_pkg.sv
reset_traffic_vla_partition := $(vla_partition_files) $(reset_traffic_models) tb/vla_partition_reset_tb.sv
reset_traffic_vla_top := $(vla_top_files) $(reset_traffic_models) tb/vla_reset_tb.sv
reset_traffic_bench_vla_partition := vla_partition_reset_tb
reset_traffic_bench_vla_top := vla_reset_tb
reset_traffic_vla_top_stream_range := $(vla_top_files) $(reset_traffic_models) tb/vla_stream_range_tb.sv
reset_traffic_bench_vla_top_stream_range := vla_stream_range_tb
reset_traffic_vla_top_stream_range_seed2 := $(reset_traffic_vla_top_stream_range)
reset_traffic_bench_vla_top_stream_range_seed2 := vla_stream_range_tb
reset_traffic_seed_vla_top_stream_range_seed2 := 2

# A run passes only when its last line from the bench is BENCH PASS and no
# line says BENCH FAIL. Every bench runs before make fails.
define RUN_RESET_TRAFFIC
mkdir -p $(RESET_TRAFFIC_DIR)/$(1); \
printf '%s\n' $(reset_traffic_$(1)) > $(RESET_TRAFFIC_DIR)/$(1)/files.f; \
run_status=0; \
$(call SIMULATE_RTL,$(RESET_TRAFFIC_DIR)/$(1)/files.f,$(reset_traffic_bench_$(1)),+seed=$(or $(reset_traffic_seed_$(1)),1) +period_ns=1,$(RESET_TRAFFIC_DIR)/$(1)/run.log) || run_status=$$?; \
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
		$(call RUN_RESET_TRAFFIC,vla_top_stream_range_seed2); \
		exit $$status

.PHONY: reset-traffic

# THE SAME BENCHES ON THE ROUTED NETLISTS
# Each level's netlist is written from its final database as for the scan
# shift check, and runs on the kit's cell models with their timing off. The
# top runs on the partition's own routed netlist.
RESET_TRAFFIC_NETLIST_DIR := $(BUILD)/reset_traffic_netlist

$(eval $(call scan_shift_netlist,vla_partition,,$(RESET_TRAFFIC_NETLIST_DIR),$(BUILD)/vla_partition/9_eco.odb))
$(eval $(call scan_shift_netlist,vla_top,$(BUILD)/vla_partition/vla_partition.lef,$(RESET_TRAFFIC_NETLIST_DIR),$(BUILD)/vla_top/9_eco.odb))

reset_traffic_netlist_models := $(SCAN_SHIFT_DIR)/cells.v tb/fakeram_256x64.v tb/vla_reset_traffic_pkg.sv
reset_traffic_netlist_vla_partition := $(reset_traffic_netlist_models) \
	$(RESET_TRAFFIC_NETLIST_DIR)/vla_partition.v tb/vla_partition_reset_tb.sv
reset_traffic_netlist_vla_top := $(reset_traffic_netlist_models) \
	$(RESET_TRAFFIC_NETLIST_DIR)/vla_partition.v $(RESET_TRAFFIC_NETLIST_DIR)/vla_top.v tb/vla_reset_tb.sv
reset_traffic_netlist_vla_top_stream_range := $(reset_traffic_netlist_models) \
	$(RESET_TRAFFIC_NETLIST_DIR)/vla_partition.v $(RESET_TRAFFIC_NETLIST_DIR)/vla_top.v tb/vla_stream_range_tb.sv
reset_traffic_netlist_vla_top_stream_range_seed2 := $(reset_traffic_netlist_vla_top_stream_range)

define RUN_RESET_TRAFFIC_NETLIST
mkdir -p $(RESET_TRAFFIC_NETLIST_DIR)/$(1); \
printf '%s\n' $(reset_traffic_netlist_$(1)) > $(RESET_TRAFFIC_NETLIST_DIR)/$(1)/files.f; \
run_status=0; \
$(call SIMULATE_NETLIST,$(RESET_TRAFFIC_NETLIST_DIR)/$(1)/files.f,$(reset_traffic_bench_$(1)),+seed=$(or $(reset_traffic_seed_$(1)),1) +period_ns=1,$(RESET_TRAFFIC_NETLIST_DIR)/$(1)/run.log) || run_status=$$?; \
grep -E '^ERROR' $(RESET_TRAFFIC_NETLIST_DIR)/$(1)/run.log | head -n 20 || true; \
if [ $$run_status -eq 0 ] && ! grep -q 'BENCH FAIL' $(RESET_TRAFFIC_NETLIST_DIR)/$(1)/run.log \
	&& [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_TRAFFIC_NETLIST_DIR)/$(1)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	echo "reset traffic $(1), routed netlist: PASS"; \
else \
	tail -n 5 $(RESET_TRAFFIC_NETLIST_DIR)/$(1)/run.log; echo "reset traffic $(1), routed netlist: FAIL"; status=1; \
fi
endef

reset-traffic-netlist: $(SCAN_SHIFT_DIR)/cells.v $(RESET_TRAFFIC_NETLIST_DIR)/vla_partition.v \
		$(RESET_TRAFFIC_NETLIST_DIR)/vla_top.v
	@status=0; \
		$(call RUN_RESET_TRAFFIC_NETLIST,vla_partition); \
		$(call RUN_RESET_TRAFFIC_NETLIST,vla_top); \
		$(call RUN_RESET_TRAFFIC_NETLIST,vla_top_stream_range); \
		$(call RUN_RESET_TRAFFIC_NETLIST,vla_top_stream_range_seed2); \
		exit $$status

.PHONY: reset-traffic-netlist
