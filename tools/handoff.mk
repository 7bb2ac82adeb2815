# HAND-OFF VIEWS FROM THE FINISHED LAYOUT
# The target has no prerequisites, so that it never starts a flow stage. It reads the routed
# database and the GDS as they stand, and fails when either is missing. The database is copied
# first and compared with the one beside the GDS, so that a layout run started meanwhile cannot
# mix two layouts in one hand-off.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_VIEWS := jaufen_ifm.gds jaufen_ifm.v jaufen_ifm_pg.v jaufen_ifm.lef \
  $(foreach corner,$(HANDOFF_CORNERS),jaufen_ifm_$(corner).lib jaufen_ifm_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),jaufen_ifm_$(mode).sdc)
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_WORK)/6_final.odb \
  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/jaufen_ifm_func_views.sdc $(LAYPNR) -exit -no_init -threads $(THREADS) \
  flow/handoff_views.tcl

.PHONY: handoff

handoff:
	@test -s $(RESULTS)/6_final.odb || { echo "FAIL handoff: no routed database $(RESULTS)/6_final.odb"; exit 1; }
	@test -s $(FINAL_GDS) || { echo "FAIL handoff: no final GDS $(FINAL_GDS)"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.odb $(HANDOFF_WORK)/6_final.odb
	cp $(FINAL_GDS) $(HANDOFF_DIR)/jaufen_ifm.gds
	@cmp -s $(HANDOFF_WORK)/6_final.odb $(FINAL_DIR)/6_final.odb \
	  || { echo "FAIL handoff: $(RESULTS)/6_final.odb differs from the one in $(FINAL_DIR)"; exit 1; }
	HANDOFF_STEP=design HANDOFF_CORNER=slow_1p08V_125C $(HANDOFF_RUN) > $(HANDOFF_WORK)/design.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/design.log; exit 1; }
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/jaufen_ifm_func.sdc > $(HANDOFF_WORK)/jaufen_ifm_func_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=corner HANDOFF_CORNER=$$corner $(HANDOFF_RUN) > $(HANDOFF_WORK)/$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
	done
	@status=0; for view in $(HANDOFF_VIEWS); do \
	  if test -s $(HANDOFF_DIR)/$$view; then printf "%-36s %12d bytes\n" $$view $$(stat -c %s $(HANDOFF_DIR)/$$view); \
	  else echo "FAIL handoff: $$view missing or empty"; status=1; fi; \
	done; exit $$status
