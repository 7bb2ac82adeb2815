# CAPTURE IN TEST MODE: RELEASE AGAINST REVISION B
# Uses SIM and SIM_MODELS of tools/checks.mk. Both netlists get the same drawn state in every scan
# flop, with LOSS_ALARM (STATUS bit 9) set and a register read of CTRL (address 0x0001) about to
# load the held read data: read strobe from the synchronizer, reset guard off, no window read
# pending. Revision B's new flops start at 1. After one capture pulse on clk_sample every scan flop
# must hold the same value in both.
CAPTURE_DIR ?= build/checks/capture
CAPTURE_BASE_NETLIST ?= $(FINAL_DIR)/6_final.v
CAPTURE_ECO_NETLIST ?=
CAPTURE_NEW_FLOPS ?=
CAPTURE_FIRST_SEED ?= 1
CAPTURE_ROUNDS ?= 8
CAPTURE_STATE := u_core.u_host_regs.sticky_mid_q[5]=1 u_core.u_spi_slave.req_addr=0x0001 \
  u_core.u_host_regs.u_rd_sync.stage_q[1]=1 u_core.u_host_regs.rd_seen_q=0 u_core.u_host_regs.guard_q=0 \
  u_core.u_host_regs.read_pending_q=0
CAPTURE_READ := u_core.u_host_regs.rdata

.PHONY: check-capture check-capture-bad

# Both netlists hold module jaufen_ifm, so revision B's is simulated from a renamed copy.
# $(1) work folder, $(2) revision B netlist, $(3) its new flops; leaves $(1)/capture.log.
define capture_run
	mkdir -p $(1)
	sed 's/^module jaufen_ifm (/module jaufen_ifm_eco (/' $(2) > $(1)/eco_netlist.v
	grep -q '^module jaufen_ifm_eco (' $(1)/eco_netlist.v || { echo "FAIL capture: no module jaufen_ifm in $(2)"; exit 1; }
	python3 scripts/capture_flops.py --base $(CAPTURE_BASE_NETLIST) --eco $(2) --new-flops "$(3)" \
	  $(foreach item,$(CAPTURE_STATE),--set '$(item)') --read-register $(CAPTURE_READ) --include $(1)/capture_flops.svh
	$(SIM) --top capture_tb -I $(1) $(CAPTURE_BASE_NETLIST) $(1)/eco_netlist.v $(SIM_MODELS) scripts/capture_tb.sv \
	  +first_seed=$(CAPTURE_FIRST_SEED) +rounds=$(CAPTURE_ROUNDS) > $(1)/capture.log 2>&1; echo "exit $$?" >> $(1)/capture.log
endef

check-capture:
	@test -n "$(CAPTURE_ECO_NETLIST)" || { echo "FAIL capture: no revision B netlist given (CAPTURE_ECO_NETLIST)"; exit 1; }
	@for netlist in $(CAPTURE_BASE_NETLIST) $(CAPTURE_ECO_NETLIST); do \
	  test -f $$netlist || { echo "FAIL capture: no such netlist $$netlist"; exit 1; }; done
	$(call capture_run,$(CAPTURE_DIR),$(CAPTURE_ECO_NETLIST),$(CAPTURE_NEW_FLOPS))
	@log=$(CAPTURE_DIR)/capture.log; \
	if grep -q "^exit 0$$" $$log && grep -q "^PASS capture" $$log; then grep -E "^(seed [0-9]+: [0-9]+ scan|PASS)" $$log; \
	else grep -E "^seed [0-9]+: [0-9]+ scan" $$log; grep -m 10 "captured . in the release" $$log; \
	  grep -v "warning:" $$log | grep -E "FAIL|rror|not deposited|did not load|holds" | head -n 10; \
	  echo "FAIL capture: $(CAPTURE_ECO_NETLIST) against $(CAPTURE_BASE_NETLIST) (log $$log)"; exit 1; fi

# BAD INPUT
# A stand-in of revision B is wired on spare cluster CAPTURE_STAND_IN_CLUSTER from the planned
# connections. As planned it must pass; with the test-mode forcing taken out (the read-back mux
# selecting LOG_FREEZE and the hold term's test input tied low) it must fail on captured values.
CAPTURE_BAD_DIR ?= $(CAPTURE_DIR)_bad
CAPTURE_STAND_IN_CLUSTER ?= 24
CAPTURE_UNFORCED := --tie-low 'spare_{K}_mux_1 S' --tie-low 'spare_{K}_nor_0 B'

# With revision B's netlist given, that netlist is the planned case and a copy of it with its two
# test-mode inputs tied low (eco/capture_unforced.txt) the bad one.
check-capture-bad:
	@test -f $(CAPTURE_BASE_NETLIST) || { echo "FAIL capture-bad: no such netlist $(CAPTURE_BASE_NETLIST)"; exit 1; }
	rm -rf $(CAPTURE_BAD_DIR) && mkdir -p $(CAPTURE_BAD_DIR)
ifeq ($(CAPTURE_ECO_NETLIST),)
	python3 scripts/netlist_rewire.py $(CAPTURE_BASE_NETLIST) $(CAPTURE_BAD_DIR)/planned.v \
	  --connections eco/revb_connections.txt --cluster $(CAPTURE_STAND_IN_CLUSTER)
	python3 scripts/netlist_rewire.py $(CAPTURE_BASE_NETLIST) $(CAPTURE_BAD_DIR)/unforced.v \
	  --connections eco/revb_connections.txt --cluster $(CAPTURE_STAND_IN_CLUSTER) $(CAPTURE_UNFORCED)
else
	cp $(CAPTURE_ECO_NETLIST) $(CAPTURE_BAD_DIR)/planned.v
	python3 scripts/netlist_rewire.py $(CAPTURE_ECO_NETLIST) $(CAPTURE_BAD_DIR)/unforced.v \
	  --connections eco/capture_unforced.txt --cluster $(CAPTURE_STAND_IN_CLUSTER)
endif
	$(call capture_run,$(CAPTURE_BAD_DIR)/planned,$(CAPTURE_BAD_DIR)/planned.v,spare_$(CAPTURE_STAND_IN_CLUSTER)_flop_0)
	$(call capture_run,$(CAPTURE_BAD_DIR)/unforced,$(CAPTURE_BAD_DIR)/unforced.v,spare_$(CAPTURE_STAND_IN_CLUSTER)_flop_0)
	@status=0; \
	log=$(CAPTURE_BAD_DIR)/planned/capture.log; \
	if grep -q "^exit 0$$" $$log && grep -q "^PASS capture" $$log; then echo "planned: $$(grep '^PASS capture' $$log)"; \
	else status=1; grep -E "^seed |FAIL" $$log | head -n 20; echo "the stand-in wired as planned did not pass (log $$log)"; fi; \
	log=$(CAPTURE_BAD_DIR)/unforced/capture.log; \
	if grep -q "^PASS capture" $$log; then status=1; echo "NOT CAUGHT: the capture check passes without the test-mode forcing"; \
	elif grep -q "captured . in the release and . in revision B" $$log; then \
	  grep -E "^seed [0-9]+: [0-9]+ scan" $$log | sed 's/^/unforced: /'; \
	  grep -m 6 "captured . in the release" $$log | sed 's/^/unforced: /'; \
	else status=1; grep -v "warning:" $$log | tail -n 20; echo "the capture check failed without a captured difference (log $$log)"; fi; \
	if test $$status = 0; then echo "PASS capture-bad: the planned stand-in passes, and without the test-mode forcing it fails"; \
	else echo "FAIL capture-bad"; fi; exit $$status
