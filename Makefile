# Jaufen-IFM build: vectors, bench, synthesis, layout and checks.
SHELL := /bin/bash
.DEFAULT_GOAL := ci

# The patched copy of revisions B and C, named before the includes, whose rules depend on it.
ECO_SRC := build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

include tools/flow.mk
-include tools/checks.mk
-include tools/layout_checks.mk
-include tools/handoff.mk
-include tools/fill_timing.mk
-include tools/eco.mk
-include tools/eco_checks.mk
-include tools/revc.mk
-include eco/checks.mk

SIGNOFF_CONFIG := signoff/jaufen_ifm.toml

.PHONY: vectors vectors-check bench bench-revc picture check-signal-layers drc-extra ci clean python-packages

# PYTHON PACKAGES
# The checks read with NumPy; the spare map and the hand-off's IR maps are drawn with matplotlib.
# Installed from PyPI where missing, so that every machine draws the same pictures.
PYTHON_PACKAGES := numpy matplotlib
python-packages:
	@for pkg in $(PYTHON_PACKAGES); do \
	  python3 -c "import $$pkg" 2>/dev/null || python3 -m pip install --quiet $$pkg || exit 1; \
	done

signoff handoff: python-packages

# VECTORS
# The generated RTL package, the bit-exact cases and the receive-band saturation vectors are committed;
# these rebuild and compare them.
vectors:
	python3 model/filter_design.py
	python3 model/gen_cases.py
	python3 model/gen_band_edges.py

vectors-check:
	rm -rf build/vectors build/vectors_band_edges && mkdir -p build/vectors
	python3 model/gen_cases.py --out build/vectors
	diff -r -q tests/cases build/vectors --exclude README.rst
	python3 model/gen_band_edges.py --out build/vectors_band_edges
	diff -r -q tests/band_edges build/vectors_band_edges --exclude README.rst

# PATCHED SOURCES
# Revisions B and C are release 1.0 with the patches in eco/, applied in name order to a copy so
# that the release's own files stay as they are: revision B's LOG_FREEZE (model, rtl and tb), then
# revision C's TLM_RX_EN mend (tlm_rx_en_*). The copy's design description names the copied files.
.PHONY: eco-src
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/* tb/* model/* tests/cases/*/*) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --copy $(ECO_SRC)

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# The same checks on revision C's patched copy. CI leaves out its coverage and mutants, which make
# signoff runs.
BENCH_REVC_CHECKS ?= lock,design,bench,coverage,mutants
bench-revc: eco-src
	signoff run signoff/jaufen_ifm_revc.toml --only $(BENCH_REVC_CHECKS) --out build/signoff_bench_revc

# SIGNAL LAYERS OF THE ROUTED DESIGN
SIGNAL_LAYERS_DEF ?= $(FINAL_DIR)/6_final.def
check-signal-layers:
	@test -f "$(SIGNAL_LAYERS_DEF)" || { echo "FAIL signal-layers: no routed DEF $(SIGNAL_LAYERS_DEF)"; exit 1; }
	python3 scripts/check_signal_layers.py $(SIGNAL_LAYERS_DEF)

# LAYOUT PICTURE
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE_PNG ?= doc/images/layout_placed.png
picture: $(PICTURE_DEF)
	mkdir -p doc/images
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) klayout -zz -r flow/picture.py

# POWER GRID CHECKS ON A SIGN-OFF RUN
# The checks read the currents that a sign-off run's IR analysis wrote, and the layout that run
# exported, so that each grid segment is judged at the width it had in that run. The run must have
# read the final layout; an empty POWER_LAYOUT judges an older run on its own.
POWER_RUN ?= build/signoff_full
POWER_WORK := build/hh_work
POWER_SCALE ?= 1.25
POWER_LAYOUT ?= $(FINAL_DIR)/6_final.def
POWER_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
CURRENT_DENSITY = python3 scripts/current_density.py --tech-lef $(POWER_TECH_LEF) --lef $(POWER_LEFS) \
  --scale $(POWER_SCALE)

.PHONY: check-current-density check-current-density-bad

# CURRENT DENSITY AT 1.25 TIMES THE WORKLOAD
check-current-density:
	$(CURRENT_DENSITY) --run $(POWER_RUN) $(if $(POWER_LAYOUT),--layout-def $(POWER_LAYOUT))

# BAD INPUTS
# Each case must fail: a run folder that does not exist, the limits at a quarter of their value, a VDD
# file with one unreadable current, and one with a rail segment carrying 1 mA. The target passes
# only when the script fails on every case.
check-current-density-bad:
	@mkdir -p $(POWER_WORK)
	@awk -F, 'NR == 2 { $$7 = "n/a" } { print }' OFS=, $(POWER_RUN)/ir/VDD.current.csv > $(POWER_WORK)/VDD.unreadable.csv
	@awk -F, 'NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" && $$3 == $$6 { $$7 = "1.0e-03"; done = 1 } { print }' \
	  OFS=, $(POWER_RUN)/ir/VDD.current.csv > $(POWER_WORK)/VDD.overloaded.csv
	@status=0; \
	for case in "--run $(POWER_WORK)/no_run" "--limit-scale 0.25" "--nets VDD --current-csv $(POWER_WORK)/VDD.unreadable.csv" \
	  "--nets VDD --current-csv $(POWER_WORK)/VDD.overloaded.csv"; do \
	  echo "bad input: $$case"; \
	  if $(CURRENT_DENSITY) --run $(POWER_RUN) $$case > $(POWER_WORK)/bad.log 2>&1; then \
	    echo "FAIL current-density-bad: passed with $$case"; status=1; \
	  else grep -m 3 '^FAULT' $(POWER_WORK)/bad.log; tail -n 1 $(POWER_WORK)/bad.log; fi; \
	done; \
	if test $$status = 0; then echo "PASS current-density-bad: every bad input failed"; fi; exit $$status

# POWER BY GROUP
# The instance power of a sign-off run, grouped as in the plan's power budget.
POWER_GROUPS_RUN ?= $(SIGNOFF_DIR)
POWER_GROUPS_NETLIST ?= $(FINAL_NETLIST)
POWER_GROUPS_BAD := build/power_groups_bad

.PHONY: power-groups power-groups-bad

power-groups:
	python3 scripts/power_groups.py --run $(POWER_GROUPS_RUN) --netlist $(POWER_GROUPS_NETLIST)

# Each case must fail: one instance's power unreadable, and the run's total 10% above the instances'.
power-groups-bad:
	rm -rf $(POWER_GROUPS_BAD) && mkdir -p $(POWER_GROUPS_BAD)/unreadable/power $(POWER_GROUPS_BAD)/total/power
	awk -F'\t' 'NR == 100 { $$6 = "n/a" } { print }' OFS='\t' $(POWER_GROUPS_RUN)/power/instances.tsv \
	  > $(POWER_GROUPS_BAD)/unreadable/power/instances.tsv
	cp $(POWER_GROUPS_RUN)/report.json $(POWER_GROUPS_BAD)/unreadable/
	cp $(POWER_GROUPS_RUN)/power/instances.tsv $(POWER_GROUPS_BAD)/total/power/
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['figures']['power_mw'] *= 1.1; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(POWER_GROUPS_RUN)/report.json $(POWER_GROUPS_BAD)/total/report.json
	@status=0; for case in unreadable total; do \
	  if python3 scripts/power_groups.py --run $(POWER_GROUPS_BAD)/$$case --netlist $(POWER_GROUPS_NETLIST) \
	      > $(POWER_GROUPS_BAD)/$$case.log 2>&1; then echo "FAIL power-groups-bad: passed on $$case"; status=1; \
	  else grep -m 1 "^FAULT" $(POWER_GROUPS_BAD)/$$case.log; fi; \
	done; test $$status = 0 && echo "PASS power-groups-bad: every bad input failed"; exit $$status

# CLOCK TREE LOADS
# Every buffer and inverter of the clock tree drives a load (scripts/tree_loads.py).
TREE_LOADS_NETLIST ?= $(FINAL_NETLIST)
TREE_LOADS_BAD := build/tree_loads_bad

.PHONY: check-tree-loads check-tree-loads-bad

check-tree-loads:
	python3 scripts/tree_loads.py --netlist $(TREE_LOADS_NETLIST)

# Must fail: the final netlist with one more buffer on a leaf net of the tree, driving nothing.
check-tree-loads-bad:
	rm -rf $(TREE_LOADS_BAD) && mkdir -p $(TREE_LOADS_BAD)
	@net=$$(grep -o -m 1 'clknet_leaf_[0-9]*_[A-Za-z0-9_]*' $(TREE_LOADS_NETLIST)); \
	test -n "$$net" || { echo "FAIL check-tree-loads-bad: no leaf net in $(TREE_LOADS_NETLIST)"; exit 1; }; \
	sed "s/^endmodule/ sg13g2_buf_2 tree_loads_bad (.A($$net), .X(tree_loads_bad_net));\nendmodule/" \
	  $(TREE_LOADS_NETLIST) > $(TREE_LOADS_BAD)/netlist.v; \
	if python3 scripts/tree_loads.py --netlist $(TREE_LOADS_BAD)/netlist.v > $(TREE_LOADS_BAD)/bad.log 2>&1; then \
	  echo "FAIL check-tree-loads-bad: passed with an unloaded buffer on $$net"; exit 1; \
	else grep -m 1 '^FAULT' $(TREE_LOADS_BAD)/bad.log; echo "PASS check-tree-loads-bad: the bad input failed"; fi

# DESIGN RULES WITH THE KIT'S EXTRA RULES
# Left out of every other run at this size (signoff/jaufen_ifm.toml, DECKS); this runs the drc
# check alone on the final GDS with them, from a copy of the configuration. With more than two
# cores the command cuts the extra deck into six runs by rule group; with two it ran as one run on
# one core and had not ended after five hours.
EXTRA_RULES_DIR := build/signoff_extra_rules

drc-extra: $(FINAL_GDS)
	mkdir -p $(EXTRA_RULES_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_RULES_DIR)/jaufen_ifm.toml
	grep -q '^extra_rules = true$$' $(EXTRA_RULES_DIR)/jaufen_ifm.toml
	signoff run $(EXTRA_RULES_DIR)/jaufen_ifm.toml --only drc -j 8 --out $(EXTRA_RULES_DIR)/run

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

clean:
	rm -rf build/*
