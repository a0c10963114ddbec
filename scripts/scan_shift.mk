# SCAN SHIFT SIMULATION
SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

$(SCAN_SHIFT_DIR)/cells.v: scripts/scan_shift_cells.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_shift_cells.py $(SCAN_CELL_MODELS) $@ > $(@D)/cells.log 2>&1 \
		|| { cat $(@D)/cells.log; exit 1; }

# $(1) is the level, $(2) the layout views of its blocks, $(3) the output
# folder and $(4) the database whose DEF is read.
define scan_shift_netlist
$(3)/$(1).v: $(4) scripts/scan_shift_netlist.tcl $(2)
	@mkdir -p $$(@D)
	@BLOCK_LEFS='$(2)' DEF=$(basename $(4)).def NETLIST=$$@ \
		$$(OPENROAD) -no_init -exit scripts/scan_shift_netlist.tcl > $(3)/$(1).netlist.log 2>&1 \
		|| { tail -n 20 $(3)/$(1).netlist.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "no netlist written from $(basename $(4)).def"; exit 1; }
endef

$(eval $(call scan_shift_netlist,vla_partition,,$(SCAN_SHIFT_DIR),$(BUILD)/vla_partition/6_place.odb))
$(eval $(call scan_shift_netlist,vla_top,$(BUILD)/vla_partition/vla_partition.lef,$(SCAN_SHIFT_DIR),$(BUILD)/vla_top/6_place.odb))

# The expected chains come from the stitch logs. The top's chains 0 to 31 are
# the partitions' own.
stitch_log = $(BUILD)/$(1)/logs/5_scan_stitch.log

$(SCAN_SHIFT_DIR)/vla_partition.chains: $(BUILD)/vla_partition/6_place.odb scripts/scan_shift_chains.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_shift_chains.py 8 $@ $(call stitch_log,vla_partition)

$(SCAN_SHIFT_DIR)/vla_top.chains: $(BUILD)/vla_top/6_place.odb $(BUILD)/vla_partition/6_place.odb \
		scripts/scan_shift_chains.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_shift_chains.py 40 $@ $(call stitch_log,vla_top) $(call stitch_log,vla_partition)

# The top runs on the partition's own placed netlist.
scan_shift_netlists_vla_partition = $(SCAN_SHIFT_DIR)/vla_partition.v
scan_shift_netlists_vla_top = $(SCAN_SHIFT_DIR)/vla_partition.v $(SCAN_SHIFT_DIR)/vla_top.v
scan_shift_defines_vla_partition :=
scan_shift_defines_vla_top := -DLEVEL_TOP

# $(1) is the level. Only the testbench's PASS line passes.
define scan_shift_run
@printf '%s\n' $(SCAN_SHIFT_DIR)/cells.v tb/fakeram_256x64.v $(scan_shift_netlists_$(1)) \
	scripts/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/$(1).f
@status=0; \
	$(call SIMULATE_NETLIST,$(SCAN_SHIFT_DIR)/$(1).f,scan_shift_tb,$(scan_shift_defines_$(1)) \
	+chains=$(SCAN_SHIFT_DIR)/$(1).chains,$(SCAN_SHIFT_DIR)/$(1).log) || status=$$?; \
	{ grep -E '^chain [0-9]+: .* wrong' $(SCAN_SHIFT_DIR)/$(1).log || true; } | head -n 8; \
	grep -oE 'scan shift $(1): (PASS|FAIL).*' $(SCAN_SHIFT_DIR)/$(1).log \
	|| { tail -n 20 $(SCAN_SHIFT_DIR)/$(1).log; echo "scan shift $(1): FAIL, no verdict"; status=1; }; \
	grep -qE '^scan shift $(1): PASS' $(SCAN_SHIFT_DIR)/$(1).log || status=1; \
	exit $$status
endef

scan-shift-partition: $(SCAN_SHIFT_DIR)/cells.v $(scan_shift_netlists_vla_partition) \
		$(SCAN_SHIFT_DIR)/vla_partition.chains
	$(call scan_shift_run,vla_partition)

scan-shift-top: $(SCAN_SHIFT_DIR)/cells.v $(scan_shift_netlists_vla_top) $(SCAN_SHIFT_DIR)/vla_top.chains
	$(call scan_shift_run,vla_top)

scan-shift: scan-shift-partition scan-shift-top

.PHONY: scan-shift scan-shift-partition scan-shift-top
