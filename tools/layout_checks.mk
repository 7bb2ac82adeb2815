# LAYOUT TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Each check reads the newest stage DEF unless LAYOUT_DEF names another, and never starts the flow.
LAYOUT_CHECKS_DIR ?= build/checks
LAYOUT_DEF ?= $(shell ls -v $(STAGE_DEFS)/*.def 2>/dev/null | tail -n 1)
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
CLOCK_MODE ?= func
CLOCK_SPEF ?=
UTILIZATION_NETLIST ?= $(NETLIST)
SPARE_PATTERN ?= spare_(\d+)_(?:nand|nor|inv|mux|flop)_\d+
SPARE_MAP ?= $(LAYOUT_CHECKS_DIR)/spare_map
IR_REPORT ?= $(SIGNOFF_DIR)/report.json
LAYOUT_SCRIPT_ARGS = --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS)

.PHONY: check-clock check-clock-bad check-utilization check-decap check-spares check-ir bad-inputs

# CLOCK INSERTION AND SKEW
# The router's session prints its own progress first; only the script's report is shown, or the
# log's end when the script never reached it.
check-clock:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL clock_latency: no layout DEF $(LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@log=$(LAYOUT_CHECKS_DIR)/clock_latency.log; \
	LAYOUT_DEF=$(LAYOUT_DEF) CLOCK_MODE=$(CLOCK_MODE) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_SPEF_OUT=$(LAYOUT_CHECKS_DIR)/clock_latency.spef LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  SLOW_LIBS="$(SLOW_LIBS)" $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/clock_latency.tcl > $$log 2>&1; \
	status=$$?; \
	if grep -q "^clock_latency: [0-9]* faults" $$log; then sed -n '/^clock_latency: /,$$p' $$log; \
	else tail -n 20 $$log; echo "FAIL clock_latency: the script did not finish (log $$log)"; status=1; fi; \
	exit $$status

# The same check on a copy of the layout whose first spare cluster gate has lost its clock pin
# must fail, by its three flops without a clock. Only a level with gated spare clusters has one.
CLOCK_BAD_DIR ?= $(LAYOUT_CHECKS_DIR)/clock_bad

check-clock-bad:
	@grep -q "( spare_0_clock_gate CLK )" $(LAYOUT_DEF) || { echo "FAIL clock-bad: no gated spare cluster in $(LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(CLOCK_BAD_DIR)
	sed 's/ ( spare_0_clock_gate CLK )//' $(LAYOUT_DEF) > $(CLOCK_BAD_DIR)/gate_unclocked.def
	@if $(MAKE) --no-print-directory check-clock LAYOUT_DEF=$(CLOCK_BAD_DIR)/gate_unclocked.def \
	    LAYOUT_CHECKS_DIR=$(CLOCK_BAD_DIR) > $(CLOCK_BAD_DIR)/check.log 2>&1; then \
	  echo "FAIL clock-bad: the clock check passed with a spare gate unclocked"; exit 1; \
	elif grep -q "^FAULT: 3 spare flops have no arrival" $(CLOCK_BAD_DIR)/check.log; then \
	  grep "^FAULT" $(CLOCK_BAD_DIR)/check.log; echo "PASS clock-bad: the check fails on the unclocked spare flops"; \
	else tail -5 $(CLOCK_BAD_DIR)/check.log; echo "FAIL clock-bad: the check failed, but not on the spare flops"; exit 1; fi

# CORE UTILIZATION
# Held on the synthesized netlist as at RTL freeze; the layout's own figure is reported beside it.
check-utilization:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL core_utilization: no layout DEF $(LAYOUT_DEF)"; exit 1; }
	@test -f "$(UTILIZATION_NETLIST)" || { echo "FAIL core_utilization: no netlist $(UTILIZATION_NETLIST)"; exit 1; }
	python3 scripts/core_utilization.py $(LAYOUT_SCRIPT_ARGS) --netlist $(UTILIZATION_NETLIST)

# DECAP SHARE
check-decap:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL decap_share: no layout DEF $(LAYOUT_DEF)"; exit 1; }
	python3 scripts/decap_share.py $(LAYOUT_SCRIPT_ARGS)

# SPARE CELLS AND THEIR MAP
check-spares:
	@test -f "$(LAYOUT_DEF)" || { echo "FAIL spares: no layout DEF $(LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/spares.py $(LAYOUT_SCRIPT_ARGS) --pattern '$(SPARE_PATTERN)' --map $(SPARE_MAP) $(SPARE_ARGS)

# IR DROP AT 1.25 TIMES THE WORKLOAD
check-ir:
	python3 scripts/ir_margin.py --report $(IR_REPORT)

# BAD INPUTS OF THE OUTLINE AND UTILIZATION RULES
# Copies of the placed DEF with the die 1 um wider and with its top row gone, and the placed netlist
# (scan flops and repair buffers already in) read as the synthesized one. Every check must fail.
BAD_INPUTS_DIR ?= build/bad_inputs

bad-inputs:
	@test -f "$(PLACED_DEF)" -a -f "$(PLACED_NETLIST)" || { echo "FAIL bad-inputs: no placed DEF or netlist"; exit 1; }
	mkdir -p $(BAD_INPUTS_DIR)
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2626000 2626000 ) ;/' $(PLACED_DEF) > $(BAD_INPUTS_DIR)/die_wider.def
	top=$$(awk '$$1 == "ROW" {print $$5}' $(PLACED_DEF) | sort -n | tail -n 1); \
	  awk -v top=$$top '!($$1 == "ROW" && $$5 == top)' $(PLACED_DEF) > $(BAD_INPUTS_DIR)/top_row_gone.def
	@status=0; \
	for name in die_wider top_row_gone; do \
	  log=$(BAD_INPUTS_DIR)/check_floorplan_$$name.log; \
	  if $(CHECK_FLOORPLAN) --def $(BAD_INPUTS_DIR)/$$name.def > $$log 2>&1; then \
	    status=1; echo "NOT CAUGHT: check_floorplan passes $$name.def"; \
	  else grep -E "^FAULT: (die|core) " $$log || { status=1; echo "check_floorplan failed on $$name.def, but not on the outline"; }; fi; \
	done; \
	log=$(BAD_INPUTS_DIR)/core_utilization_placed_netlist.log; \
	if python3 scripts/core_utilization.py --def $(PLACED_DEF) --lef $(LAYOUT_LEFS) --netlist $(PLACED_NETLIST) > $$log 2>&1; then \
	  status=1; echo "NOT CAUGHT: core_utilization passes the placed netlist"; \
	else grep -E "^FAULT: utilization at freeze" $$log || { status=1; echo "core_utilization failed on the placed netlist, but not on the figure"; }; fi; \
	exit $$status
