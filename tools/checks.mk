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

# RECEIVE-BAND SATURATION: the vectors of tests/band_edges on revision C's RTL at the chip's pins, on the
# ports of ifm_core built with 10 canceller taps, and on release 1.0's RTL at the chip's pins.
BAND_EDGES_DIR := $(CHECKS_DIR)/band_edges
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# $(1) label, $(2) design description, $(3) more simulator arguments; a run passes on its PASS line alone.
define band_edges_run
	mkdir -p $(BAND_EDGES_DIR)
	@if $(SIM) --top band_edges_tb $(3) $(call design_files,$(2)) $(SIM_MODELS) scripts/band_edges_tb.sv \
	    +label=$(1) > $(BAND_EDGES_DIR)/$(1).log 2>&1 && grep "^PASS band-edges $(1):" $(BAND_EDGES_DIR)/$(1).log; then :; \
	else grep -v "warning:" $(BAND_EDGES_DIR)/$(1).log | tail -n 25; echo "FAIL band-edges $(1) (log $(BAND_EDGES_DIR)/$(1).log)"; exit 1; fi
endef

.PHONY: check-band-edges check-band-edges-bad
check-band-edges: eco-src
	$(call band_edges_run,revc,$(ECO_DESIGN),)
	$(call band_edges_run,revc_core_taps10,$(ECO_DESIGN),-G CORE_TAPS=10)
	$(call band_edges_run,release_1_0,design.json,)

# BAD INPUTS
# Each case must fail: revision C's RTL with the upper limit moved from 2047 to 2048, the same with the
# lower limit moved from -2048 to -2049 (both at the chip's pins and on ifm_core with 10 taps), and a
# vector folder that does not exist. The target passes only when every case fails.
# $(1) name, $(2) sed edit of diplexer.sv, $(3) CORE_TAPS
define band_edges_bad_run
	@copy=$(BAND_EDGES_DIR)/rtl_$(1); log=$(BAND_EDGES_DIR)/bad_$(1)_$(3).log; \
	rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ && sed -i '$(2)' $$copy/rtl/diplexer.sv; \
	if cmp -s $(ECO_SRC)/rtl/diplexer.sv $$copy/rtl/diplexer.sv; then echo "FAIL band-edges-bad: fault $(1) did not apply"; exit 1; fi; \
	files=$$(python3 -c "import json; print(' '.join(f.replace('$(ECO_SRC)/', '$$copy/') for f in json.load(open('$(ECO_DESIGN)'))['files']))"); \
	echo "bad input: fault $(1), CORE_TAPS $(3)"; \
	if $(SIM) --top band_edges_tb -G CORE_TAPS=$(3) $$files $(SIM_MODELS) scripts/band_edges_tb.sv +label=$(1) > $$log 2>&1 \
	    && grep -q "^PASS band-edges" $$log; then echo "FAIL band-edges-bad: fault $(1) passed (log $$log)"; exit 1; fi; \
	grep -m 2 "^WRONG" $$log; grep -m 1 "FAIL band-edges" $$log
endef

check-band-edges-bad: eco-src
	@mkdir -p $(BAND_EDGES_DIR)
	$(call band_edges_bad_run,upper,s/if (scaled > 2047) begin/if (scaled > 2048) begin/,0)
	$(call band_edges_bad_run,upper,s/if (scaled > 2047) begin/if (scaled > 2048) begin/,10)
	$(call band_edges_bad_run,lower,s/end else if (scaled < -2048) begin/end else if (scaled < -2049) begin/,0)
	$(call band_edges_bad_run,lower,s/end else if (scaled < -2048) begin/end else if (scaled < -2049) begin/,10)
	@log=$(BAND_EDGES_DIR)/bad_no_folder.log; echo "bad input: no vector folder"; \
	if $(SIM) --top band_edges_tb $(call design_files,$(ECO_DESIGN)) $(SIM_MODELS) scripts/band_edges_tb.sv +label=no_folder \
	    +folder=$(BAND_EDGES_DIR)/no_such_folder > $$log 2>&1 && grep -q "^PASS band-edges" $$log; then \
	  echo "FAIL band-edges-bad: passed with no vectors (log $$log)"; exit 1; fi; \
	grep -m 1 "FAIL band-edges" $$log
	@echo "PASS band-edges-bad: every bad input failed"
