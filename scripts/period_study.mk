# PERIOD STUDY
# Times a routed release at the constraints in STUDY_CONSTRAINTS: each level
# alone and flat, in both modes, setup at the slow corner and hold at the fast
# one. Every session writes the failing endpoints with their path class, and
# the summary counts them by class. The partition and the flat netlist are
# timed as their own sign-off checks time them, so the partition and the top
# run in openroad with the LEFs read, and the flat netlist in sta.
STUDY_DIR ?= $(BUILD)/period_study
# The release's partition and top sign-off runs and the partition views that
# the top read, from a build of that release (release 2.1: a checkout of v2.1
# after make signoff gives build/signoff/vla_partition_eco2,
# build/signoff/vla_top_eco2 and build/eco2/vla_partition).
STUDY_PARTITION ?=
STUDY_TOP ?=
STUDY_VIEWS ?=
STUDY_CONSTRAINTS ?= constraints
STUDY_LEVELS ?= partition top flat
STUDY_THREADS := 4
STUDY_SLACK_LIMIT ?= 0

study_tool.partition = openroad -no_init -no_splash -threads $(STUDY_THREADS) -exit
study_tool.top = $(study_tool.partition)
study_tool.flat = sta -no_init -no_splash -threads $(STUDY_THREADS) -exit
study_sdc.partition = vla_partition
study_sdc.top = vla_top
study_sdc.flat = vla_top

# One session at a time: the flat netlist takes about 2.5 GB.
period-study:
	@test -n "$(STUDY_PARTITION)" -a -n "$(STUDY_TOP)" -a -n "$(STUDY_VIEWS)" \
		|| { echo "FAIL period study: STUDY_PARTITION, STUDY_TOP and STUDY_VIEWS must name a release's runs"; exit 1; }
	@mkdir -p $(STUDY_DIR)
	@status=0; for level in $(STUDY_LEVELS); do for mode in func shift; do for corner in slow fast; do \
		session=$$level.$$mode.$$corner; \
		rm -f $(STUDY_DIR)/$$session.*; \
		case $$level in \
			partition) tool="$(study_tool.partition)"; sdc=$(study_sdc.partition);; \
			top) tool="$(study_tool.top)"; sdc=$(study_sdc.top);; \
			flat) tool="$(study_tool.flat)"; sdc=$(study_sdc.flat);; \
		esac; \
		echo "period study: $$session"; \
		LEVEL=$$level MODE=$$mode CORNER=$$corner THREADS=$(STUDY_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
			PARTITION_DIR=$(STUDY_PARTITION) TOP_DIR=$(STUDY_TOP) VIEW_DIR=$(STUDY_VIEWS) \
			SDC=$(STUDY_CONSTRAINTS)/$$sdc.$$mode.sdc REPORT=$(STUDY_DIR)/$$session.tsv SLACK_LIMIT=$(STUDY_SLACK_LIMIT) \
			$$tool scripts/period_study.tcl > $(STUDY_DIR)/$$session.log 2>&1 || status=1; \
		grep -q "^period study $$level $$mode $$corner: " $(STUDY_DIR)/$$session.log || { \
			status=1; echo "FAIL period study $$session: no result, see $(STUDY_DIR)/$$session.log"; }; \
	done; done; done; \
	$(PYTHON) scripts/period_study.py $(STUDY_DIR) $(STUDY_LEVELS) > $(STUDY_DIR)/summary.txt || status=1; \
	cat $(STUDY_DIR)/summary.txt; exit $$status

.PHONY: period-study
