# Revision C: revision B's patched RTL, built again in build/revc with clock gates inferred in
# synthesis (gatesyn), the fast outputs on 16 mA pads, spare flops behind a clock gate of their
# cluster and a clock tree built for power (laypnr). Each revc-NAME target runs the release's
# target NAME with this level's folders and settings.

REVC_ROOT := build/revc

# Stages of 800 um, a slew aim of 200 ps at the slow corner in place of the library's 84 ps, and
# sg13g2_buf_4 leaves let each leaf drive its full 8 pins and cut the levels of the tree.
REVC_CTS_ARGS := -sink_clustering_size 8 -distance_between_buffers 800 -root_buf sg13g2_buf_16 -max_skew 0.3 \
  -max_slew 0.2 -sink_clustering_buffer sg13g2_buf_4 -apply_ndr none

# The metal fill costs revision C's SRAM pins more than release 1.0's: a data pin that the ECO held
# at 50 ps of hold read -2 ps at sign-off, and an enable behind a one-drive gate read 0.632 ns of
# slew against 0.595 (run record of revision C). The fill also cost revision C's worst setup path
# 0.141 ns at the slow corner on the router's extraction, where release 1.0's lost up to 53 ps, and
# left it 24 ps short (run 024): setup is repaired to 0.25 ns, the fill's cost and the 0.10 ns goal.
REVC_ECO_MARGINS := ECO_MACRO_HOLD_MARGIN=0.12 ECO_SRAM_SLEW=0.35 ECO_SETUP_MARGIN=0.25

# Release 1.0's own checks, the equivalence of RTL, synthesis and placement, which release 1.0
# runs in CI, and a load on every clock-tree cell.
REVC_OWN_CHECKS_DIR := build/signoff_checks_revc
REVC_OWN_CHECKS = $(OWN_CHECKS) equiv check-tree-loads

REVC_VARS = DESIGN_JSON=$(ECO_DESIGN) REVISION=revc SYNTH_CLOCK_GATING=1 PINS=flow/pins_revc.csv \
  SYNTH_DIR=$(REVC_ROOT)/synth FLOW_WORK=$(REVC_ROOT)/flow EQ_DIR=$(REVC_ROOT)/eq EQ_HINTS=$(REVC_ROOT)/synth/hints \
  CTS_ARGS="$(REVC_CTS_ARGS)" \
  SIGNOFF_CONFIG=signoff/jaufen_ifm_revc.toml SIGNOFF_DIR=build/signoff_revc SIGNOFF_LEVEL=jaufen_ifm_revc \
  OWN_CHECKS_DIR=$(REVC_OWN_CHECKS_DIR) OWN_CHECKS="$(REVC_OWN_CHECKS)" $(REVC_ECO_MARGINS) \
  SPARE_PATTERN='spare_(\d+)_(?:(?:nand|nor|inv|mux|flop)_\d+|clock_gate)'

REVC_TARGETS := synth floorplan place cts route eco finish equiv equiv-synth equiv-placed early check-floorplan signoff-release \
  signoff-summary check-clock check-utilization check-decap check-spares check-signal-layers check-ir \
  check-fill-timing check-current-density check-reset-x check-scan check-clock-bad power-groups power-groups-bad

.PHONY: $(addprefix revc-,$(REVC_TARGETS))

$(addprefix revc-,$(REVC_TARGETS)): $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(patsubst revc-%,%,$@) $(REVC_VARS)

# TRIAL ECO ON A GATED SPARE FLOP
# A copy of revision C's routed database with one cluster's gate opened in metal only.
REVC_TRIAL_DIR := $(REVC_ROOT)/spare_gate_trial
REVC_TRIAL_CLUSTER ?= 24

.PHONY: revc-spare-gate-trial

revc-spare-gate-trial:
	@test -f $(REVC_ROOT)/flow/final/6_final.odb || { echo "FAIL spare_gate_trial: no routed database"; exit 1; }
	rm -rf $(REVC_TRIAL_DIR) && mkdir -p $(REVC_TRIAL_DIR)
	cp $(REVC_ROOT)/flow/final/6_final.odb $(REVC_TRIAL_DIR)/start.odb
	TRIAL_ODB=$(REVC_TRIAL_DIR)/start.odb TRIAL_CLUSTER=$(REVC_TRIAL_CLUSTER) TRIAL_DRC=$(REVC_TRIAL_DIR)/drc.rpt \
	  TRIAL_SPEF=$(REVC_TRIAL_DIR)/slow.spef TRIAL_OUT=$(REVC_TRIAL_DIR)/opened.odb TRIAL_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/spare_gate_trial.tcl > $(REVC_TRIAL_DIR)/trial.log 2>&1; \
	  status=$$?; grep -E "^(trial|FAULT|spare_gate_trial)" $(REVC_TRIAL_DIR)/trial.log || tail -20 $(REVC_TRIAL_DIR)/trial.log; \
	  exit $$status

# HAND-OFF
.PHONY: handoff-revc

handoff-revc: $(ECO_DESIGN)
	$(MAKE) --no-print-directory handoff-level $(REVC_VARS) HANDOFF_DIR=build/handoff_revc \
	  HANDOFF_WORK=build/handoff_work_revc HANDOFF_SIGNOFF=build/signoff_revc \
	  HANDOFF_TIMING=build/signoff_checks_revc/fill_timing HANDOFF_LIMITS=signoff/jaufen_ifm_revc.limits.toml \
	  HANDOFF_SPARES='spare_(\d+)_(?:(?:nand|nor|inv|mux|flop)_\d+|clock_gate)'

# SIGN-OFF
# Revision C to its GDS, through the command and its own checks, and its verdict line. Release 1.0
# and revision B are built and signed off at the commit that the README names.
.PHONY: signoff

signoff:
	-@$(MAKE) --no-print-directory revc-signoff-release
	@echo "=== verdict"
	@tail -n 1 $(REVC_OWN_CHECKS_DIR)/summary.txt 2>/dev/null || { echo "no summary in $(REVC_OWN_CHECKS_DIR)"; exit 1; }
	@tail -n 1 $(REVC_OWN_CHECKS_DIR)/summary.txt | grep -q "SIGNOFF \(PASS\|OPEN\).*; own checks pass$$"
