# Revision B: synthesis of the patched RTL for the equivalence check, the metal-only ECO on the
# release database, and the proof that the ECO's routed netlist equals the patched RTL.

ECO_SYNTH_DIR := build/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/jaufen_ifm.v

.PHONY: eco-synth

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl $(wildcard constraints/*)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_DESIGN) $@ $(ECO_SYNTH_DIR)/stages > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|^cells|^area|^worst" $(ECO_SYNTH_DIR)/synth.log

# METAL-ONLY CHANGE ON THE RELEASE DATABASE
# The start must be release 1.0's final layout, byte for byte in its DEF and shape for shape in
# each drawn layer of its GDS (eco/release_1.0.sums). The change connects spares, routes only the
# changed nets on Metal1 to Metal3 in a scratch design where every other wire is fixed, and
# splices those wires into the release's DEF; the flow's final report and GDS steps then run on it.
ECO_LAYOUT_DIR := build/eco/layout
ECO_FLOW_WORK := build/eco/flow
ECO_RESULTS := $(ECO_FLOW_WORK)/results/ihp-sg13g2/jaufen_ifm/base
ECO_FINAL_DIR := build/eco/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/6_final.def
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/6_final.v
ECO_UNFILLED_GDS := $(ECO_FINAL_DIR)/jaufen_ifm_unfilled.gds
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/jaufen_ifm.gds
ECO_PLANNED_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_MK_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_MK_ROOT)/$(ECO_FLOW_WORK) FLOORPLAN_OUT=$(FLOW_MK_ROOT)/$(FLOORPLAN_OUT) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(FLOW_MK_ROOT)/$(NETLIST) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: eco-layout

eco-layout: $(ECO_FINAL_GDS)

$(ECO_LAYOUT_DIR)/connected.def: $(FINAL_GDS) eco/release_1.0.sums flow/eco_revb_connect.tcl
	mkdir -p $(ECO_LAYOUT_DIR)
	$(MAKE) --no-print-directory check-start START_DEF=$(FINAL_DIR)/6_final.def START_GDS=$(FINAL_GDS)
	ECO_START_ODB=$(FINAL_DIR)/6_final.odb ECO_CHANGED=$(ECO_LAYOUT_DIR)/changed.txt ECO_CONNECTED_DEF=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/eco_revb_connect.tcl > $(ECO_LAYOUT_DIR)/connect.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/connect.log; exit 1; }
	grep -E "^eco (spare|changed)" $(ECO_LAYOUT_DIR)/connect.log

$(ECO_LAYOUT_DIR)/prepared.def: $(ECO_LAYOUT_DIR)/connected.def scripts/eco_wires.py
	python3 scripts/eco_wires.py prepare --connected $< --changes $(ECO_LAYOUT_DIR)/changed.txt \
	  --tech-lef $(ECO_TECH_LEF) --lef $(ECO_LEFS) --out $@ | tee $(ECO_LAYOUT_DIR)/prepare.log

$(ECO_LAYOUT_DIR)/scratch_routed.def: $(ECO_LAYOUT_DIR)/prepared.def flow/eco_revb_route.tcl flow/eco_read_views.tcl
	ECO_PREPARED_DEF=$< ECO_CHANGED=$(ECO_LAYOUT_DIR)/changed.txt ECO_SCRATCH_DRC=$(ECO_LAYOUT_DIR)/scratch_drc.rpt \
	  ECO_SCRATCH_DEF=$@ $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/eco_revb_route.tcl \
	  > $(ECO_LAYOUT_DIR)/route.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/route.log; exit 1; }
	grep -E "^eco|GRT-0014|DRT-9828" $(ECO_LAYOUT_DIR)/route.log

$(ECO_LAYOUT_DIR)/eco.def: $(ECO_LAYOUT_DIR)/scratch_routed.def scripts/eco_wires.py
	python3 scripts/eco_wires.py splice --prepared $(ECO_LAYOUT_DIR)/prepared.def --routed $< \
	  --changes $(ECO_LAYOUT_DIR)/changed.txt --tech-lef $(ECO_TECH_LEF) --new-shapes $(ECO_LAYOUT_DIR)/new_shapes.txt \
	  --out $@ | tee $(ECO_LAYOUT_DIR)/splice.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_DIR)/eco.def flow/eco_revb_db.tcl flow/eco_read_views.tcl
	mkdir -p $(ECO_RESULTS)
	ECO_SPLICED_DEF=$< ECO_CHECK_DRC=$(ECO_LAYOUT_DIR)/check_drc.rpt ECO_FILL_ODB=$@ \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/eco_revb_db.tcl > $(ECO_LAYOUT_DIR)/db.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/db.log; exit 1; }
	grep -E "DRT-0199|violations" $(ECO_LAYOUT_DIR)/db.log | tail -3
	cp $(FINAL_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FINAL_DIR)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_UNFILLED_GDS): $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_FINAL_DIR)
	$(ECO_ORFS) SEAL_GDS=$(abspath $(SEAL_RING)) do-6_report do-gds > $(ECO_LAYOUT_DIR)/finish.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_FINAL_GDS): $(ECO_UNFILLED_GDS) scripts/eco_fill.py
	klayout -b -r scripts/eco_fill.py -rd release_unfilled=$(UNFILLED_GDS) -rd release_filled=$(FINAL_GDS) \
	  -rd eco_unfilled=$(ECO_UNFILLED_GDS) -rd new_shapes=$(ECO_LAYOUT_DIR)/new_shapes.txt -rd filled=$@ \
	  > $(ECO_FINAL_DIR)/eco_fill.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/eco_fill.log; rm -f $@; exit 1; }
	tail -5 $(ECO_FINAL_DIR)/eco_fill.log

# SIGN-OFF OF REVISION B
# The command on revision B's configuration, then every own check of release 1.0 on revision B's
# filled database and netlists, with the spare check on unused spares, and the capture simulation
# and layer comparison against the release.
ECO_SIGNOFF_CONFIG := signoff/jaufen_ifm_eco1.toml
ECO_SIGNOFF_DIR := build/signoff_eco1
ECO_SIGNOFF_LOG := $(ECO_FLOW_WORK)/signoff_eco1.log
ECO_OWN_CHECKS_DIR ?= build/signoff_checks_eco1
ECO_OWN_CHECKS := $(OWN_CHECKS) check-capture check-layers check-rerouted eco-equiv
ECO_NEW_FLOPS = $(shell sed -n 's|^eco connect \(spare_[0-9]*_flop_[0-9]*\)/D .*|\1|p' $(ECO_LAYOUT_DIR)/connect.log)
ECO_OWN_CHECK_INPUTS = LAYOUT_DEF=$(ECO_FINAL_DEF) FLOORPLAN_DEF=$(ECO_FINAL_DEF) SIGNAL_LAYERS_DEF=$(ECO_FINAL_DEF) \
  UTILIZATION_NETLIST=$(ECO_NETLIST) RESET_X_NETLISTS="$(ECO_NETLIST) $(ECO_FINAL_NETLIST)" SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
  IR_REPORT=$(ECO_SIGNOFF_DIR)/report.json FILL_TIMING_REPORT=$(ECO_SIGNOFF_DIR)/report.json POWER_RUN=$(ECO_SIGNOFF_DIR) \
  POWER_LAYOUT=$(ECO_FINAL_DEF) FILL_TIMING_ODB=$(ECO_FINAL_DIR)/6_final.odb FILL_TIMING_GDS=$(ECO_FINAL_GDS) \
  SPARE_ARGS=--unused-only CAPTURE_ECO_NETLIST=$(ECO_FINAL_NETLIST) CAPTURE_NEW_FLOPS="$(ECO_NEW_FLOPS)" \
  CAPTURE_DIR=$(ECO_OWN_CHECKS_DIR)/capture LAYERS_ECO_GDS=$(ECO_FINAL_GDS) \
  CHECKS_DIR=$(ECO_OWN_CHECKS_DIR) LAYOUT_CHECKS_DIR=$(ECO_OWN_CHECKS_DIR) FILL_TIMING_DIR=$(ECO_OWN_CHECKS_DIR)/fill_timing

.PHONY: signoff-eco signoff-eco-summary

signoff-eco: $(if $(SIGNOFF_REUSE),,$(ECO_FINAL_GDS) $(ECO_NETLIST))
	mkdir -p $(ECO_OWN_CHECKS_DIR) $(ECO_FLOW_WORK) && rm -f $(ECO_OWN_CHECKS_DIR)/*.log $(ECO_OWN_CHECKS_DIR)/*.exit
	$(if $(SIGNOFF_REUSE),,signoff run $(ECO_SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR) 2>&1 | tee $(ECO_SIGNOFF_LOG))
	@for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  timeout -k 60 $(OWN_CHECK_TIMEOUT) $(MAKE) --no-print-directory $$check $(ECO_OWN_CHECK_INPUTS) \
	    > $(ECO_OWN_CHECKS_DIR)/$$check.log 2>&1; \
	  echo $$? > $(ECO_OWN_CHECKS_DIR)/$$check.exit; \
	done
	@$(MAKE) --no-print-directory signoff-eco-summary

signoff-eco-summary:
	python3 scripts/signoff_summary.py --logs $(ECO_OWN_CHECKS_DIR) --checks $(ECO_OWN_CHECKS) --pending $(SIGNOFF_PENDING) \
	  --signoff-log $(ECO_SIGNOFF_LOG) --report $(ECO_SIGNOFF_DIR)/report.json --level jaufen_ifm_eco1 \
	  | tee $(ECO_OWN_CHECKS_DIR)/summary.txt

# EQUIVALENCE OF THE CHANGE
# Revision B's routed netlist against the synthesized patched RTL, scan enable low, as the release's
# second proof compares its placed netlist with its synthesis. The LOG_FREEZE flop is a spare flop
# by name in the routed netlist, which the settled mode matches by its function.
ECO_EQ_DIR ?= build/eco/eq
ECO_EQ_CANDIDATE ?= $(ECO_FINAL_NETLIST)

.PHONY: eco-equiv eco-equiv-bad

eco-equiv: $(ECO_NETLIST) $(ECO_FINAL_GDS)
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/synth_final/in
	cp $(ECO_NETLIST) $(ECO_EQ_DIR)/synth_final/in/synth.v
	cp $(ECO_EQ_CANDIDATE) $(ECO_EQ_DIR)/synth_final/in/final.v
	python3 tools/eq_pads.py $(ECO_EQ_DIR)/synth_final/in/synth.v $(ECO_EQ_DIR)/synth_final/in/final.v
	{ echo "input_paths: ['in/synth.v', 'in/final.v']"; $(EQ_COMMON); echo "mode: settled"; } \
	  > $(ECO_EQ_DIR)/synth_final/job.yaml
	@cd $$(realpath $(ECO_EQ_DIR)/synth_final) && eqcheck --config job.yaml; status=$$?; \
	if test $$status = 0; then echo "PASS eco-equiv: routed netlist equal to the synthesized patched RTL (settled, scan_en at 0)"; \
	else echo "FAIL eco-equiv: the proof ended with exit $$status"; fi; exit $$status

# The same proof on a copy of the routed netlist with a planted difference must end on it, exit 1
# with the port that shows it named in the report. A pass, no answer (exit 2), a refused input or a
# proof that did not run fails the target. The read-back moved to bit 6 shows at spi_miso on the
# first read of a register whose bits 6 and 7 differ. A hold taken from the live alarm ended as
# exit 2 instead, since its difference needs LOG_FREEZE written and a loss alarm, and the search
# found no trace that deep.
ECO_EQ_BAD_CONNECTIONS ?= eco/readback_bit6.txt
ECO_EQ_BAD_POINT ?= spi_miso
ECO_EQ_BAD_DIR := build/eco/eq_bad
ECO_EQ_BAD_REPORT := $(ECO_EQ_BAD_DIR)/proof/synth_final/report.json

eco-equiv-bad: $(ECO_NETLIST) $(ECO_FINAL_GDS)
	rm -rf $(ECO_EQ_BAD_DIR) && mkdir -p $(ECO_EQ_BAD_DIR)
	python3 scripts/netlist_rewire.py $(ECO_FINAL_NETLIST) $(ECO_EQ_BAD_DIR)/planted.v \
	  --connections $(ECO_EQ_BAD_CONNECTIONS) --cluster $(word 2,$(subst _, ,$(ECO_NEW_FLOPS)))
	@$(MAKE) --no-print-directory eco-equiv -o $(ECO_NETLIST) -o $(ECO_FINAL_GDS) ECO_EQ_DIR=$(ECO_EQ_BAD_DIR)/proof \
	  ECO_EQ_CANDIDATE=$(ECO_EQ_BAD_DIR)/planted.v > $(ECO_EQ_BAD_DIR)/proof.log 2>&1 || true
	@grep -h "Verdict" $(ECO_EQ_BAD_DIR)/proof.log | tail -n 1
	@result=$$(python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  print(report['exit_code'], ' '.join(sorted({d['golden'] for d in report['comparison']['differences']})))" \
	  $(ECO_EQ_BAD_REPORT) 2>/dev/null) || result="none"; \
	set -- $$result; status=$$1; shift; \
	if test "$$status" = 1 && echo " $$* " | grep -qF " $(ECO_EQ_BAD_POINT) "; then \
	  echo "PASS eco-equiv-bad: the proof ends on the planted difference at $(ECO_EQ_BAD_POINT) (exit 1)"; \
	else echo "FAIL eco-equiv-bad: the proof ended with exit $$status, differences at: $${*:-none}"; exit 1; fi
