# LAYOUT TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Each check reads the newest stage DEF unless LAYOUT_DEF names another, and never starts the flow.
LAYOUT_CHECKS_DIR ?= build/checks
LAYOUT_DEF ?= $(shell ls -v $(STAGE_DEFS)/*.def 2>/dev/null | tail -n 1)
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
CLOCK_MODE ?= func
CLOCK_SPEF ?=
UTILIZATION_LIMIT ?=
SPARE_PATTERN ?= spare_(\d+)_(?:nand|nor|inv|mux|flop)_\d+
SPARE_MAP ?= $(LAYOUT_CHECKS_DIR)/spare_map
IR_REPORT ?= build/signoff/jaufen_ifm/report.json
LAYOUT_SCRIPT_ARGS = --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS)

.PHONY: check-clock check-utilization check-decap check-spares check-ir

# CLOCK INSERTION AND SKEW
# The router's session prints its own progress first; only the script's report is shown, or the
# log's end when the script never reached it.
check-clock:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL clock_latency: no layout DEF in $(STAGE_DEFS)"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@log=$(LAYOUT_CHECKS_DIR)/clock_latency.log; \
	LAYOUT_DEF=$(LAYOUT_DEF) CLOCK_MODE=$(CLOCK_MODE) CLOCK_SPEF="$(CLOCK_SPEF)" LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  SLOW_LIBS="$(SLOW_LIBS)" $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/clock_latency.tcl > $$log 2>&1; \
	status=$$?; \
	if grep -q "^clock_latency: [0-9]* faults" $$log; then sed -n '/^clock_latency: /,$$p' $$log; \
	else tail -n 20 $$log; echo "FAIL clock_latency: the script did not finish (log $$log)"; status=1; fi; \
	exit $$status

# CORE UTILIZATION
check-utilization:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL core_utilization: no layout DEF in $(STAGE_DEFS)"; exit 1; }
	python3 scripts/core_utilization.py $(LAYOUT_SCRIPT_ARGS) $(if $(UTILIZATION_LIMIT),--limit $(UTILIZATION_LIMIT))

# DECAP SHARE
check-decap:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL decap_share: no layout DEF in $(STAGE_DEFS)"; exit 1; }
	python3 scripts/decap_share.py $(LAYOUT_SCRIPT_ARGS)

# SPARE CELLS AND THEIR MAP
check-spares:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL spares: no layout DEF in $(STAGE_DEFS)"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/spares.py $(LAYOUT_SCRIPT_ARGS) --pattern '$(SPARE_PATTERN)' --map $(SPARE_MAP)

# IR DROP AT 1.25 TIMES THE WORKLOAD
check-ir:
	python3 scripts/ir_margin.py --report $(IR_REPORT)
