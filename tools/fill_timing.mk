# TIMING ON THE FILLED DATABASE
# Reads the final database and the filled GDS as they stand and never starts the flow. The metal
# fill of the GDS goes into a copy of the database, the router's extraction is run with and without
# it, and each mode is timed at the slow and fast corners with each extraction, one session apiece.
# Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off
# extraction does.
FILL_TIMING_DIR ?= build/checks/fill_timing
FILL_TIMING_ODB ?= $(FINAL_DIR)/6_final.odb
FILL_TIMING_GDS ?= $(FINAL_GDS)
FILL_TIMING_MODES := func shift bist
FILL_TIMING_CORNERS := slow fast
FILL_TIMING_REPORT ?= build/signoff_full/report.json
FILL_TIMING_SDC ?= constraints
FILL_CAP_SCALES := slow:1.12 fast:0.88

.PHONY: check-fill-timing check-fill-timing-bad

check-fill-timing:
	@test -s $(FILL_TIMING_ODB) || { echo "FAIL fill_timing: no database $(FILL_TIMING_ODB)"; exit 1; }
	@test -s $(FILL_TIMING_GDS) || { echo "FAIL fill_timing: no filled GDS $(FILL_TIMING_GDS)"; exit 1; }
	rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)/logs
	klayout -b -r scripts/fill_shapes.py -rd gds=$(FILL_TIMING_GDS) -rd out=$(FILL_TIMING_DIR)/fill_boxes.txt \
	  > $(FILL_TIMING_DIR)/logs/fill_shapes.log 2>&1 || { tail -5 $(FILL_TIMING_DIR)/logs/fill_shapes.log; exit 1; }
	FILL_STEP=prepare FILL_WORK=$(FILL_TIMING_DIR) FILL_ODB=$(FILL_TIMING_ODB) FILL_BOXES=$(FILL_TIMING_DIR)/fill_boxes.txt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/fill_timing.tcl > $(FILL_TIMING_DIR)/logs/prepare.log 2>&1; \
	  grep -q "^fill_timing: prepared" $(FILL_TIMING_DIR)/logs/prepare.log \
	  || { grep -E "FAIL|ERROR" $(FILL_TIMING_DIR)/logs/prepare.log | head -5; tail -5 $(FILL_TIMING_DIR)/logs/prepare.log; \
	       echo "FAIL fill_timing: the extraction did not finish"; exit 1; }
	for state in filled unfilled; do for scale in $(FILL_CAP_SCALES); do \
	  sed -e "s/^\*C_UNIT 1 PF/*C_UNIT $${scale#*:} PF/" $(FILL_TIMING_DIR)/$$state.spef \
	    > $(FILL_TIMING_DIR)/$${state}_$${scale%:*}.spef; \
	done; done
	for state in filled unfilled; do for mode in $(FILL_TIMING_MODES); do for corner in $(FILL_TIMING_CORNERS); do \
	  echo "$$state $$mode $$corner"; done; done; done | \
	  xargs -P 6 -L 1 sh -c 'FILL_STEP=time FILL_STATE=$$0 FILL_MODE=$$1 FILL_CORNER=$$2 FILL_WORK=$(FILL_TIMING_DIR) FILL_SDC_DIR=$(FILL_TIMING_SDC) \
	    FILL_ODB=$(FILL_TIMING_ODB) $(LAYPNR) -exit -no_init -threads 1 flow/fill_timing.tcl \
	    > $(FILL_TIMING_DIR)/logs/$$0_$$1_$$2.log 2>&1; exit 0'
	python3 scripts/fill_timing_summary.py --work $(FILL_TIMING_DIR) --modes $(FILL_TIMING_MODES) \
	  --corners $(FILL_TIMING_CORNERS) --signoff-report $(FILL_TIMING_REPORT)

# BAD INPUT
# The same check with the sample clock 0.5 ns shorter in func and bist must fail.
FILL_TIMING_BAD := build/checks/fill_timing_bad

check-fill-timing-bad:
	rm -rf $(FILL_TIMING_BAD) && mkdir -p $(FILL_TIMING_BAD)/constraints
	cp constraints/* $(FILL_TIMING_BAD)/constraints/
	sed -i 's/^set sample_period 10.0$$/set sample_period 9.5/' $(FILL_TIMING_BAD)/constraints/func.sdc \
	  $(FILL_TIMING_BAD)/constraints/bist.sdc
	grep -q "sample_period 9.5" $(FILL_TIMING_BAD)/constraints/func.sdc
	@if $(MAKE) --no-print-directory check-fill-timing FILL_TIMING_DIR=$(FILL_TIMING_BAD)/run \
	    FILL_TIMING_SDC=$(FILL_TIMING_BAD)/constraints > $(FILL_TIMING_BAD)/run.log 2>&1; then \
	  echo "FAIL fill_timing-bad: passed with a 9.5 ns sample clock"; exit 1; \
	else grep -E "^(fault|FAIL)" $(FILL_TIMING_BAD)/run.log | head -4; echo "PASS fill_timing-bad: the check failed"; fi
