# SIMULATOR AND MODELS
CHECKS_DIR ?= build/checks
SIM = poppy sim -nospecify --threads $(THREADS) --seed 1
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RESET_X_RTL ?= $(RTL_FILES)
RESET_X_NETLISTS ?= $(NETLIST) $(PLACED_NETLIST)
SCAN_NETLIST ?= $(PLACED_NETLIST)

.PHONY: check-reset-x check-scan

# The checks take the netlists as they stand and never start synthesis or layout, which other runs
# may be using. A missing netlist fails the check.

# RESET FROM X: RTL, then each netlist
check-reset-x:
	mkdir -p $(CHECKS_DIR)
	@status=0; \
	run() { \
	  label=$$1; log=$(CHECKS_DIR)/reset_x_$$(basename $$1 .v).log; shift; \
	  if $(SIM) --top reset_x_tb "$$@" $(SIM_MODELS) scripts/reset_x_tb.sv +label=$$label > $$log 2>&1 \
	      && grep "^PASS reset-x" $$log; then :; \
	  else status=1; grep -v "warning:" $$log | tail -n 20; echo "FAIL reset-x $$label (log $$log)"; fi; \
	}; \
	run rtl $(RESET_X_RTL); \
	for netlist in $(RESET_X_NETLISTS); do \
	  if [ -f $$netlist ]; then run $$netlist $$netlist; else status=1; echo "FAIL reset-x $$netlist: no such netlist"; fi; \
	done; \
	exit $$status

# SCAN SHIFT: chains traced in the netlist, then shifted
check-scan:
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift $(SCAN_NETLIST): no such netlist"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/scan_chains.svh
	@status=0; \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --include $(CHECKS_DIR)/scan_chains.svh \
	  --list $(CHECKS_DIR)/scan_chains.txt || status=1; \
	log=$(CHECKS_DIR)/scan_shift.log; \
	if $(SIM) --top scan_tb -I $(CHECKS_DIR) $(SCAN_NETLIST) $(SIM_MODELS) scripts/scan_tb.sv > $$log 2>&1 \
	    && grep "^PASS scan-shift" $$log > /dev/null; then grep -E "^(chain|macro|PASS)" $$log; \
	else status=1; grep -v "warning:" $$log | tail -n 20; echo "FAIL scan-shift $(SCAN_NETLIST) (log $$log)"; fi; \
	exit $$status
