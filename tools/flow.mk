# Synthesis (gatesyn), layout (laypnr through OpenROAD-flow-scripts), equivalence (eqcheck) and sign-off.

FLOW_MK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= design.json
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS := 4
comma := ,
space := $(subst ,, )

SYNTH_DIR := build/synth
FLOW_WORK := build/flow
EQ_DIR := build/eq

# A level other than release 1.0 names itself, its pin table and its synthesis settings.
REVISION ?=
PINS ?= flow/pins.csv
SYNTH_CLOCK_GATING ?= 0
SIGNOFF_LEVEL ?= jaufen_ifm
NETLIST := $(SYNTH_DIR)/jaufen_ifm.v
FLOORPLAN_OUT := $(FLOW_WORK)/floorplan
OUTLINE := flow/outline.mk
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/jaufen_ifm/base
STAGE_DEFS := $(FLOW_WORK)/def
PLACED_DEF := $(STAGE_DEFS)/7_detail_place.def
PLACED_NETLIST := $(FLOW_WORK)/jaufen_ifm_placed.v

SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
FLOORPLAN_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
RTL_FILES = $(shell python3 -c "import json,sys; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

LAYOUT_THREADS := 8
CLOCK_DEF := $(STAGE_DEFS)/9_clock_tree.def
ROUTED_DEF := $(STAGE_DEFS)/12_detail_route.def
ECO_DEF := $(STAGE_DEFS)/13_eco.def
FINAL_DIR := $(FLOW_WORK)/final
FINAL_GDS := $(FINAL_DIR)/jaufen_ifm.gds

LAYPNR := $(shell command -v laypnr)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_MK_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_MK_ROOT)/$(FLOW_WORK) FLOORPLAN_OUT=$(FLOW_MK_ROOT)/$(FLOORPLAN_OUT) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(FLOW_MK_ROOT)/$(NETLIST) NUM_CORES=$(THREADS) \
  STAGE_DEF_DIR=$(FLOW_MK_ROOT)/$(STAGE_DEFS) REVISION=$(REVISION)

.PHONY: synth floorplan place cts route eco finish signoff signoff-release signoff-summary equiv early check-floorplan

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*)
	mkdir -p $(SYNTH_DIR)
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) gatesyn tools/synth.tcl $(DESIGN_JSON) $@ $(SYNTH_DIR)/stages \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|^cells|^area|^worst" $(SYNTH_DIR)/synth.log

# FLOORPLAN: outline, pad ring, macros, scan swap and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(NETLIST) flow/floorplan.py $(OUTLINE) $(PINS) flow/config.mk flow/pdn.tcl flow/scan_swap.tcl \
    flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/pad_straps.tcl $(wildcard flow/hooks/*.tcl) $(wildcard constraints/*)
	mkdir -p $(STAGE_DEFS)
	python3 flow/floorplan.py --netlist $(NETLIST) --pins $(PINS) --lef $(FLOORPLAN_LEFS) --outline $(OUTLINE) \
	  --out $(FLOORPLAN_OUT)
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT: global placement, scan stitch, resizing, detailed placement and the placed-design checks
place: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/output_registers.tcl flow/check_mode.tcl \
    flow/hooks/global_placed.tcl flow/hooks/repair_placed.tcl
	$(ORFS) clean_place
	$(ORFS) do-place
	for mode in func bist; do \
	  REPORT_MODE=$$mode REPORT_ODB=$(RESULTS)/3_place.odb REPORT_NETLIST=$(PLACED_NETLIST) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_placed.tcl > $(FLOW_WORK)/placed_$$mode.rpt 2>&1 \
	    || { tail -30 $(FLOW_WORK)/placed_$$mode.rpt; exit 1; }; \
	  grep -E "^(placed|cells|area|wns|tns|worst)" $(FLOW_WORK)/placed_$$mode.rpt; \
	done

# CLOCK TREE: spare clusters, trees, forwarded clocks on their leaves, repair in every mode
# -max_skew bounds the skew that the tree builder may spend on timing. Stages of 450 um keep the
# insertion from the southwest pad to the far history banks under 3.5 ns. The other options
# repeat CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, which CTS_ARGS replaces.
CTS_ARGS := -sink_clustering_size 8 -distance_between_buffers 450 -root_buf sg13g2_buf_16 -max_skew 0.2 -apply_ndr none
LAYOUT := $(ORFS) NUM_CORES=$(LAYOUT_THREADS) CTS_ARGS="$(CTS_ARGS)"

cts: $(CLOCK_DEF)

$(CLOCK_DEF): $(PLACED_DEF) flow/spare_cells.tcl flow/clock_repair.tcl flow/tree_sizing.tcl flow/reset_release.tcl
	$(LAYOUT) clean_cts
	$(LAYOUT) do-cts
	$(call stage_report,$(RESULTS)/4_cts.odb,placement,cts)

# Timing of one stage in every mode, one corner a session.
define stage_report
	for mode in func bist shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_ODB=$(1) REPORT_PARASITICS=$(2) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_stage.tcl > $(FLOW_WORK)/$(3)_$${mode}_$$corner.rpt 2>&1 \
	    || { tail -30 $(FLOW_WORK)/$(3)_$${mode}_$$corner.rpt; exit 1; }; \
	  grep -E "^(stage|clock|setup|hold)" $(FLOW_WORK)/$(3)_$${mode}_$$corner.rpt; \
	done; done
endef

# ROUTING: global route, antennas, decap, detailed route on Metal1 to Metal5, fill cells
# The router stops after 50 minutes with what violations remain, so that a route that does not
# close still reaches the report.
ROUTE_ARGS := -droute_time_limit 3000 -verbose 1 -or_seed 1 -drc_report_iter_step 5
ECO_ROUTE_ARGS := -droute_time_limit 1200

route: $(ROUTED_DEF)

$(ROUTED_DEF): $(CLOCK_DEF) flow/fastroute.tcl flow/antenna_repair.tcl flow/decap.tcl
	$(LAYOUT) clean_route
	$(LAYOUT) do-5_1_grt
	$(LAYOUT) DETAILED_ROUTE_ARGS="$(ROUTE_ARGS)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "GRT-0096|overflow|DRT-0199|violations" $(FLOW_WORK)/logs/ihp-sg13g2/jaufen_ifm/base/5_*.log | tail -12

# ECO ON THE ROUTED DATABASE: the last setup, hold and slew misses
eco: $(ECO_DEF)

# One session for each corner and mode, in this order, each on the last one's database. Hold
# rounds come first and setup at the slow corner after them, since a hold round times one corner
# and can spend the other's setup slack (run 011).
ECO_ROUNDS := slow-shift fast-shift fast-func slow-func slow-sram
ECO_MACRO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.08
ECO_SRAM_SLEW ?= 0.5

$(ECO_DEF): $(ROUTED_DEF) flow/eco.tcl flow/reset_release.tcl flow/wire_parasitics.tcl
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco.odb
	for round in $(ECO_ROUNDS); do \
	  ECO_CORNER=$${round%-*} ECO_MODE=$${round#*-} ECO_ODB=$(RESULTS)/5_4_eco.odb ECO_OUT=$(RESULTS)/5_4_eco.odb \
	  ECO_DEF=$@ ECO_DRC=$(FLOW_WORK)/reports/ihp-sg13g2/jaufen_ifm/base/5_eco_$${round}_drc.rpt \
	  ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SRAM_SLEW=$(ECO_SRAM_SLEW) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/eco.tcl \
	    > $(FLOW_WORK)/eco_$$round.log 2>&1 || { tail -30 $(FLOW_WORK)/eco_$$round.log; exit 1; }; \
	  grep -hE "^eco|DRT-0199" $(FLOW_WORK)/eco_$$round.log | tail -5; \
	done
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# FINISH: metal fill, final report, seal ring, the merged GDS with pads and bond pads, and our own
# fill of Activ, GatPoly and Metal1 to Metal4 in it
SEAL_RING := $(FINAL_DIR)/sealring.gds
UNFILLED_GDS := $(FINAL_DIR)/jaufen_ifm_unfilled.gds
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# The outline holds "export DIE_AREA = 0 0 X Y": the seventh word is the width.
DIE_SIZE = $(word 7,$(shell grep DIE_AREA $(OUTLINE)))
FILL_CELL_MASTERS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)

finish: $(FINAL_GDS)

$(UNFILLED_GDS): $(ECO_DEF)
	mkdir -p $(FINAL_DIR)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(abspath $(SEAL_RING))
	$(LAYOUT) clean_finish
	$(LAYOUT) SEAL_GDS=$(abspath $(SEAL_RING)) do-finish do-gds
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(FINAL_DIR)/
	cp $(RESULTS)/6_final.gds $@
	$(call stage_report,$(RESULTS)/6_final.odb,extracted,final)

$(FINAL_GDS): $(UNFILLED_GDS) flow/fill_layers.py
	klayout -b -r flow/fill_layers.py -rd unfilled=$(UNFILLED_GDS) -rd filled=$@ -rd threads=$(THREADS) \
	  -rd fill_cells="$(FILL_CELL_MASTERS)" > $(FINAL_DIR)/fill_layers.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/fill_layers.log; rm -f $@; exit 1; }
	grep -E "filler|wrote" $(FINAL_DIR)/fill_layers.log

# SIGN-OFF OF THE WHOLE LAYOUT
# The command, then every own check on the final DEF and netlists, each in a log of its own and
# whatever the others gave. The summary fails on a check that failed without a row in
# signoff/pending, or that left no result line. SIGNOFF_REUSE=1 builds nothing and skips the
# command: the checks run on the layout as it stands, against the last run in SIGNOFF_DIR.
SIGNOFF_DIR := build/signoff_full
SIGNOFF_LOG := $(FLOW_WORK)/signoff_full.log
SIGNOFF_PENDING := signoff/pending
SIGNOFF_REUSE ?=
SIGNOFF_ARGS ?=
OWN_CHECKS_DIR ?= build/signoff_checks
OWN_CHECK_TIMEOUT ?= 3600
OWN_CHECKS := check-clock check-utilization check-decap check-spares check-signal-layers check-ir \
  check-fill-timing check-current-density check-reset-x check-scan check-floorplan
FINAL_DEF := $(FINAL_DIR)/6_final.def
FINAL_NETLIST := $(FINAL_DIR)/6_final.v
OWN_CHECK_INPUTS := LAYOUT_DEF=$(FINAL_DEF) FLOORPLAN_DEF=$(FINAL_DEF) SIGNAL_LAYERS_DEF=$(FINAL_DEF) \
  UTILIZATION_NETLIST=$(NETLIST) RESET_X_NETLISTS="$(NETLIST) $(FINAL_NETLIST)" SCAN_NETLIST=$(FINAL_NETLIST) \
  IR_REPORT=$(SIGNOFF_DIR)/report.json FILL_TIMING_REPORT=$(SIGNOFF_DIR)/report.json POWER_RUN=$(SIGNOFF_DIR) \
  CHECKS_DIR=$(OWN_CHECKS_DIR) LAYOUT_CHECKS_DIR=$(OWN_CHECKS_DIR) FILL_TIMING_DIR=$(OWN_CHECKS_DIR)/fill_timing

signoff-release: $(if $(SIGNOFF_REUSE),,$(FINAL_GDS))
	mkdir -p $(OWN_CHECKS_DIR) && rm -f $(OWN_CHECKS_DIR)/*.log $(OWN_CHECKS_DIR)/*.exit
	$(if $(SIGNOFF_REUSE),,signoff run $(SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(SIGNOFF_LOG))
	@for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  timeout -k 60 $(OWN_CHECK_TIMEOUT) $(MAKE) --no-print-directory $$check $(OWN_CHECK_INPUTS) \
	    > $(OWN_CHECKS_DIR)/$$check.log 2>&1; \
	  echo $$? > $(OWN_CHECKS_DIR)/$$check.exit; \
	done
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	python3 scripts/signoff_summary.py --logs $(OWN_CHECKS_DIR) --checks $(OWN_CHECKS) --pending $(SIGNOFF_PENDING) \
	  --signoff-log $(SIGNOFF_LOG) --report $(SIGNOFF_DIR)/report.json --level $(SIGNOFF_LEVEL) \
	  | tee $(OWN_CHECKS_DIR)/summary.txt

# EQUIVALENCE: RTL against the synthesized netlist, then that against the placed one, scan enable low
# eqcheck refuses a path through a link and inputs in its working folder, so each proof runs in a
# real folder with its inputs one level down. The first proof takes the reference and the inner
# stages of synthesis, as gatesyn's help on ref shows. The second compares two netlists whose
# registers keep their names, and settles in a few clocks. Its pads become buffers (eq_pads.py), so
# that scan_en at 0 reaches the scan flops and leaves the lockup latches unread. Another level
# reuses both proofs with NETLIST, EQ_HINTS, RTL_FILES, PLACED_NETLIST and EQ_DIR of its own.
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_LIBS := [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]
EQ_JOB := echo "verilog_design1_top: 'jaufen_ifm'"; echo "verilog_design2_top: 'jaufen_ifm'"; \
  echo "liberty_files: $(EQ_LIBS)"; echo "clock: ['clk_sample', 'mtx_clk', 'spi_sck']"; \
  echo "constants: {scan_en: 0}"; echo "control_rule: off"; echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"
EQ_COMMON := $(EQ_JOB); echo "threads: $(THREADS)"; echo "budget_wall_s: 1800"

# The first proof leaves the stage filled.v out of the copied ladder. In filled.v each constant
# product of the diplexer's band sums is a sum of its own, and merged.v joins them into one heap a
# band, with differences shared across taps. The search split that step by those sums, proved the
# receive sum's low bits first and left rx_sum_q[23] and [24] to a case split that one thread did
# not finish in 120 s. Which path it took hung on the time each step was given. From words.v, where
# the products are still whole, the step to merged.v is one word-level proof. Five runs in a row on
# 2026-12-22 (run record of revision C): proved on one thread in 69 to 81 s. A search that gives no
# answer fails.
EQ_FIRST_BUDGET_S := 300
EQ_FIRST_THREADS := 1

.PHONY: equiv-synth equiv-placed

equiv: equiv-synth equiv-placed

equiv-synth: $(NETLIST)
	rm -rf $(EQ_DIR)/rtl_synth && mkdir -p $(EQ_DIR)/rtl_synth/in
	gatesyn ref --top jaufen_ifm $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(EQ_DIR)/rtl_synth/findings.txt \
	  -o $(EQ_DIR)/rtl_synth/in/ref.v $(RTL_FILES) > $(EQ_DIR)/rtl_synth/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/rtl_synth/ref.log; exit 1; }
	cp $(NETLIST) $(EQ_DIR)/rtl_synth/in/synth.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/rtl_synth/in/stages
	sed -i '/^stage\tfilled\t/d' $(EQ_DIR)/rtl_synth/in/stages/ladder.txt
	@echo "ladder:" $$(sed -n 's/^stage\t\([^\t]*\)\t.*/\1/p' $(EQ_DIR)/rtl_synth/in/stages/ladder.txt)
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  $(EQ_JOB); echo "threads: $(EQ_FIRST_THREADS)"; echo "budget_wall_s: $(EQ_FIRST_BUDGET_S)"; echo "mode: replace"; \
	  echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['in/stages']"; \
	  sed -n 's/^# the job needs //p' $(EQ_DIR)/rtl_synth/in/stages/hints.lec; } > $(EQ_DIR)/rtl_synth/job.yaml
	cd $$(realpath $(EQ_DIR)/rtl_synth) && eqcheck --config job.yaml

# The placed netlist comes from the placement step, which this target never starts.
equiv-placed: $(NETLIST)
	@test -f "$(PLACED_NETLIST)" || { echo "equiv-placed: no placed netlist $(PLACED_NETLIST)"; exit 1; }
	rm -rf $(EQ_DIR)/synth_placed && mkdir -p $(EQ_DIR)/synth_placed/in
	cp $(NETLIST) $(EQ_DIR)/synth_placed/in/synth.v
	cp $(PLACED_NETLIST) $(EQ_DIR)/synth_placed/in/placed.v
	python3 tools/eq_pads.py $(EQ_DIR)/synth_placed/in/synth.v $(EQ_DIR)/synth_placed/in/placed.v
	{ echo "input_paths: ['in/synth.v', 'in/placed.v']"; $(EQ_COMMON); echo "mode: settled"; } \
	  > $(EQ_DIR)/synth_placed/job.yaml
	cd $$(realpath $(EQ_DIR)/synth_placed) && eqcheck --config job.yaml

# SIGN-OFF BEFORE ROUTING
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_WORK)/signoff_early

# FLOORPLAN RULES
# The check never starts the flow: CI places first, and sign-off passes the final DEF.
FLOORPLAN_DEF ?= $(PLACED_DEF)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk --pins $(PINS) \
  --floorplan $(FLOORPLAN_OUT)/floorplan.mk --outline $(OUTLINE)

check-floorplan:
	@test -f "$(FLOORPLAN_DEF)" || { echo "FAIL check_floorplan: no DEF $(FLOORPLAN_DEF)"; exit 1; }
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF)
