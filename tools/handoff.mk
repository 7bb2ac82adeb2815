# HAND-OFF VIEWS FROM THE FINISHED LAYOUT
# The target has no prerequisites, so that it never starts a flow stage. It reads the routed
# database and the GDS as they stand, and fails when either is missing. The database is copied
# first and compared with the one beside the GDS, so that a layout run started meanwhile cannot
# mix two layouts in one hand-off. The IR reports come from a sign-off run, which must have read
# the same layout, and the timing reports of the filled database from its own check.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_VIEWS := jaufen_ifm.gds jaufen_ifm.v jaufen_ifm_pg.v jaufen_ifm.lef \
  $(foreach corner,$(HANDOFF_CORNERS),jaufen_ifm_$(corner).lib jaufen_ifm_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),jaufen_ifm_$(mode).sdc)
HANDOFF_SIGNOFF ?= build/signoff_full
HANDOFF_LAYOUT_RUN ?=
HANDOFF_TIMING ?= build/signoff_checks/fill_timing
HANDOFF_TIMING_REPORTS := summary.txt $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner).rpt))
HANDOFF_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
HANDOFF_SPARES := spare_(\d+)_(?:nand|nor|inv|mux|flop)_\d+
HANDOFF_LIMITS := signoff/jaufen_ifm.limits.toml
HANDOFF_REPORTS := jaufen_ifm_pins.csv jaufen_ifm_spares.csv jaufen_ifm_spare_map.png \
  reports/ir.txt reports/ir_VDD.png reports/ir_VSS.png reports/power.txt $(addprefix reports/timing/,$(HANDOFF_TIMING_REPORTS))
HANDOFF_FAILED := $(HANDOFF_WORK)/failed.txt
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_WORK)/6_final.odb \
  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/jaufen_ifm_func_views.sdc $(LAYPNR) -exit -no_init -threads $(THREADS) \
  flow/handoff_views.tcl

HANDOFF_SPARE_ARGS ?=
HANDOFF_MAP_ARGS ?=

.PHONY: handoff handoff-release handoff-eco handoff-level

# Revision C's views in build/handoff_revc. Release 1.0's (handoff-release) and revision B's
# (handoff-eco) come from their own builds.
handoff:
	$(MAKE) --no-print-directory handoff-revc

handoff-release:
	$(MAKE) --no-print-directory handoff-level

handoff-eco:
	$(MAKE) --no-print-directory handoff-level RESULTS=$(ECO_RESULTS) FINAL_DIR=$(ECO_FINAL_DIR) \
	  FINAL_GDS=$(ECO_FINAL_GDS) HANDOFF_DIR=build/handoff_revb HANDOFF_WORK=build/handoff_work_revb \
	  HANDOFF_SIGNOFF=$(ECO_SIGNOFF_DIR) HANDOFF_TIMING=$(ECO_OWN_CHECKS_DIR)/fill_timing \
	  HANDOFF_SPARE_ARGS=--mark-used HANDOFF_MAP_ARGS=--unused-only

handoff-level:
	@test -s $(RESULTS)/6_final.odb || { echo "FAIL handoff: no routed database $(RESULTS)/6_final.odb"; exit 1; }
	@test -s $(FINAL_GDS) || { echo "FAIL handoff: no final GDS $(FINAL_GDS)"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.odb $(HANDOFF_WORK)/6_final.odb
	cp $(FINAL_DIR)/6_final.def $(HANDOFF_WORK)/6_final.def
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

	@# PIN LIST, SPARES, TIMING AND IR
	@# Each report runs even when an earlier one failed, so that one run names every missing view.
	@rm -f $(HANDOFF_FAILED); mkdir -p $(HANDOFF_DIR)/reports/timing
	python3 scripts/pin_list.py --def $(HANDOFF_WORK)/6_final.def --lef $(HANDOFF_LEFS) --pins $(PINS) \
	  --sdc $(HANDOFF_DIR)/jaufen_ifm_func.sdc --limits $(HANDOFF_LIMITS) --out $(HANDOFF_DIR)/jaufen_ifm_pins.csv \
	  || echo "pin list (scripts/pin_list.py)" >> $(HANDOFF_FAILED)
	python3 scripts/spare_list.py --def $(HANDOFF_WORK)/6_final.def --lef $(HANDOFF_LEFS) --pattern '$(HANDOFF_SPARES)' \
	  --out $(HANDOFF_DIR)/jaufen_ifm_spares.csv $(HANDOFF_SPARE_ARGS) || echo "spare list" >> $(HANDOFF_FAILED)
	python3 scripts/spares.py --def $(HANDOFF_WORK)/6_final.def --lef $(HANDOFF_LEFS) --pattern '$(HANDOFF_SPARES)' \
	  --map $(HANDOFF_DIR)/jaufen_ifm_spare_map.png $(HANDOFF_MAP_ARGS) || echo "spare map" >> $(HANDOFF_FAILED)
	@for report in $(HANDOFF_TIMING_REPORTS); do \
	  if test -s $(HANDOFF_TIMING)/$$report; then cp $(HANDOFF_TIMING)/$$report $(HANDOFF_DIR)/reports/timing/; \
	  else echo "FAIL handoff: no timing report $(HANDOFF_TIMING)/$$report"; fi; \
	done
	python3 scripts/ir_map.py --run $(HANDOFF_SIGNOFF) --final-def $(HANDOFF_WORK)/6_final.def \
	  --out $(HANDOFF_DIR)/reports/ir.txt --maps $(HANDOFF_DIR)/reports \
	  || echo "IR report of $(HANDOFF_SIGNOFF), see the FAULT lines above" >> $(HANDOFF_FAILED)
	python3 scripts/power_groups.py --run $(HANDOFF_SIGNOFF) --netlist $(FINAL_DIR)/6_final.v \
	  > $(HANDOFF_DIR)/reports/power.txt || echo "power report of $(HANDOFF_SIGNOFF)" >> $(HANDOFF_FAILED)

	@# MANIFEST
	python3 scripts/manifest.py --dir $(HANDOFF_DIR) --database $(FINAL_DIR)/6_final.odb --run $(HANDOFF_SIGNOFF) \
	  --layout-run "$(HANDOFF_LAYOUT_RUN)" --out $(HANDOFF_DIR)/MANIFEST || echo "manifest" >> $(HANDOFF_FAILED)
	@status=0; for view in $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) MANIFEST; do \
	  if test -s $(HANDOFF_DIR)/$$view; then printf "%-36s %12d bytes\n" $$view $$(stat -c %s $(HANDOFF_DIR)/$$view); \
	  else echo "FAIL handoff: $$view missing or empty"; status=1; fi; \
	done; \
	if test -s $(HANDOFF_FAILED); then sed 's/^/FAIL handoff: /' $(HANDOFF_FAILED); status=1; fi; exit $$status

# PLACEMENT PICTURE BY UNIT
UNIT_PICTURE ?= doc/images/placement_by_unit.png
UNIT_PICTURE_RUN ?= $(FINAL_DIR)/6_final.def

.PHONY: unit-picture

unit-picture:
	@test -s $(FINAL_DIR)/6_final.def || { echo "FAIL unit-picture: no final DEF $(FINAL_DIR)/6_final.def"; exit 1; }
	python3 scripts/unit_picture.py --def $(FINAL_DIR)/6_final.def --lef $(HANDOFF_LEFS) --out $(UNIT_PICTURE) \
	  --title "Placement by unit, $(UNIT_PICTURE_RUN); unnamed logic takes the unit of its neighbours"
