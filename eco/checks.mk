# REVISION B LAYOUT CHECKS
# Each check reads the layouts as they stand and never starts the flow. The scripts need KLayout's
# Python module.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_CHECKS_DIR ?= build/checks/eco
RELEASE_DEF ?= $(FINAL_DIR)/6_final.def
RELEASE_GDS ?= $(FINAL_GDS)
RELEASE_DEF_MD5 := 26f36fb8c3dd5c90afa10c72dc5657e3
RELEASE_SUMS := eco/release_1.0.sums

.PHONY: release-sums check-start check-start-bad check-layers check-layers-bad

# RELEASE CHECKSUMS
# Written once from the release 1.0 build; the DEF's checksum is that of the released database.
release-sums:
	@test "$$(md5sum < $(RELEASE_DEF) | cut -d ' ' -f 1)" = "$(RELEASE_DEF_MD5)" \
	  || { echo "FAIL release-sums: $(RELEASE_DEF) is not release 1.0's DEF"; exit 1; }
	$(LAYOUT_PYTHON) scripts/layout_sums.py write --def $(RELEASE_DEF) --gds $(RELEASE_GDS) --sums $(RELEASE_SUMS) \
	  --target release-sums

# START OF THE ECO
START_DEF ?= $(RELEASE_DEF)
START_GDS ?= $(RELEASE_GDS)

check-start:
	$(LAYOUT_PYTHON) scripts/layout_sums.py check --def $(START_DEF) --gds $(START_GDS) --sums $(RELEASE_SUMS)

# A DEF with one component 1 nm to the right, and a GDS with one Metal2 wire 0.48 um to the right:
# the check must stop on each and name exactly the DEF or that one layer. It must also stop on a
# GDS cut after its first megabyte and on a DEF that does not exist.
START_BAD := $(ECO_CHECKS_DIR)/start_bad

check-start-bad:
	rm -rf $(START_BAD) && mkdir -p $(START_BAD)
	awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( " ($$(NF - 4) + 1)); done = 1 } { print }' \
	  $(START_DEF) > $(START_BAD)/moved_component.def
	$(LAYOUT_PYTHON) scripts/gds_move_shape.py $(START_GDS) $(START_BAD)/moved_wire.gds --layer Metal2
	head -c 1000000 $(START_GDS) > $(START_BAD)/cut.gds
	@status=0; \
	bad() { \
	  log=$(START_BAD)/check_$$1.log; \
	  if $(LAYOUT_PYTHON) scripts/layout_sums.py check --def $$2 --gds $$3 --sums $(RELEASE_SUMS) > $$log 2>&1; then \
	    status=1; echo "NOT CAUGHT: the check passes $$2 and $$3"; \
	  elif test "$$(grep -c '^FAULT' $$log)" -le 1 && grep -q "$$4" $$log; then grep -E '^(FAULT|FAIL)' $$log; \
	  else status=1; cat $$log; echo "the check failed on $$2 and $$3, but not on the doctored item alone"; fi; \
	}; \
	bad def $(START_BAD)/moved_component.def $(START_GDS) "^FAULT: DEF "; \
	bad gds $(START_DEF) $(START_BAD)/moved_wire.gds "^FAULT: GDS layer 10/0 "; \
	bad cut_gds $(START_DEF) $(START_BAD)/cut.gds "^FAIL start: cannot read"; \
	bad no_def $(START_BAD)/missing.def $(START_GDS) "^FAIL start: no such file"; \
	if test $$status = 0; then echo "PASS start-bad: the check stopped on the doctored DEF and GDS, a cut GDS and a missing DEF"; \
	else echo "FAIL start-bad"; fi; exit $$status

# LAYERS CHANGED BY THE ECO
# Every mask outside LAYERS_PLANNED must come out of the ECO unchanged, fill included.
LAYERS_START_GDS ?= $(RELEASE_GDS)
LAYERS_ECO_GDS ?=
LAYERS_PLANNED ?= Metal1,Via1,Metal2,Via2,Metal3

check-layers:
	@test -n "$(LAYERS_ECO_GDS)" || { echo "FAIL compare_layers: no revision B GDS given (LAYERS_ECO_GDS)"; exit 1; }
	$(LAYOUT_PYTHON) scripts/compare_layers.py $(LAYERS_START_GDS) $(LAYERS_ECO_GDS) --planned $(LAYERS_PLANNED)

# The start against itself must pass with no changed mask, and a copy with one Metal4 wire moved must fail
# on Metal4 alone.
LAYERS_BAD := $(ECO_CHECKS_DIR)/layers_bad

check-layers-bad:
	rm -rf $(LAYERS_BAD) && mkdir -p $(LAYERS_BAD)
	$(LAYOUT_PYTHON) scripts/gds_move_shape.py $(LAYERS_START_GDS) $(LAYERS_BAD)/metal4_moved.gds --layer Metal4
	@status=0; \
	log=$(LAYERS_BAD)/itself.log; \
	if $(LAYOUT_PYTHON) scripts/compare_layers.py $(LAYERS_START_GDS) $(LAYERS_START_GDS) --planned $(LAYERS_PLANNED) \
	    > $$log 2>&1 && grep -q "^changed masks: none$$" $$log; then grep -E "^(changed|PASS)" $$log; \
	else status=1; cat $$log; echo "the start against itself did not pass with no changed mask"; fi; \
	log=$(LAYERS_BAD)/metal4_moved.log; \
	if $(LAYOUT_PYTHON) scripts/compare_layers.py $(LAYERS_START_GDS) $(LAYERS_BAD)/metal4_moved.gds \
	    --planned $(LAYERS_PLANNED) > $$log 2>&1; then \
	  status=1; cat $$log; echo "NOT CAUGHT: the comparison passes a moved Metal4 wire"; \
	elif grep -q "^changed masks: Metal4$$" $$log; then grep -E "^(layer|changed|FAIL)" $$log; \
	else status=1; cat $$log; echo "the comparison failed, but not on Metal4 alone"; fi; \
	if test $$status = 0; then echo "PASS layers-bad: the start matches itself, and the moved Metal4 wire fails"; \
	else echo "FAIL layers-bad"; fi; exit $$status

# NETS REROUTED BY THE ECO
# The nets whose wires or pins differ between the release's final DEF and revision B's must be
# exactly the change's list, and no more than the goal that its configuration sets from the record.
REROUTED_START ?= $(RELEASE_DEF)
REROUTED_FINAL ?= $(ECO_FINAL_DEF)
REROUTED_CHANGES ?= $(ECO_LAYOUT_DIR)/changed.txt
REROUTED_MAX := $(shell awk '/figure = "nets_rerouted"/ { goal = 1 } goal && /^max/ { print $$3; exit }' signoff/jaufen_ifm_eco1.toml)

.PHONY: check-rerouted check-rerouted-bad

check-rerouted:
	@test -n "$(REROUTED_MAX)" || { echo "FAIL rerouted_nets: no nets_rerouted goal in signoff/jaufen_ifm_eco1.toml"; exit 1; }
	python3 scripts/rerouted_nets.py --start $(REROUTED_START) --final $(REROUTED_FINAL) \
	  --changes $(REROUTED_CHANGES) --max $(REROUTED_MAX)

# A copy of revision B's DEF with one wire of an unlisted net moved by 1 nm must fail on that net
# alone, and a copy cut inside its NETS section must fail as unreadable.
REROUTED_BAD := $(ECO_CHECKS_DIR)/rerouted_bad

check-rerouted-bad:
	rm -rf $(REROUTED_BAD) && mkdir -p $(REROUTED_BAD)
	python3 scripts/eco_def_doctor.py $(REROUTED_FINAL) --changes $(REROUTED_CHANGES) \
	  --moved $(REROUTED_BAD)/moved_wire.def --cut $(REROUTED_BAD)/cut.def > $(REROUTED_BAD)/doctor.txt
	@status=0; net=$$(sed -n 's/^moved a wire of //p' $(REROUTED_BAD)/doctor.txt); \
	log=$(REROUTED_BAD)/moved_wire.log; \
	if python3 scripts/rerouted_nets.py --start $(REROUTED_START) --final $(REROUTED_BAD)/moved_wire.def \
	    --changes $(REROUTED_CHANGES) --max $(REROUTED_MAX) > $$log 2>&1; then \
	  status=1; echo "NOT CAUGHT: the check passes a moved wire of $$net"; \
	elif test "$$(grep -c '^FAULT' $$log)" = 2 && grep -qxF "FAULT: net $$net differs and the change does not list it" $$log; then \
	  grep '^FAULT' $$log; \
	else status=1; cat $$log; echo "the check failed, but not on the moved wire of $$net alone"; fi; \
	log=$(REROUTED_BAD)/cut.log; \
	if python3 scripts/rerouted_nets.py --start $(REROUTED_START) --final $(REROUTED_BAD)/cut.def \
	    --changes $(REROUTED_CHANGES) --max $(REROUTED_MAX) > $$log 2>&1; then \
	  status=1; echo "NOT CAUGHT: the check passes a DEF cut inside its nets"; \
	elif grep -q "^FAIL rerouted_nets: .*cut.def: no 'END NETS'" $$log; then cat $$log; \
	else status=1; cat $$log; echo "the check failed on the cut DEF for another reason"; fi; \
	if test $$status = 0; then echo "PASS rerouted-bad: the moved wire and the cut DEF fail"; \
	else echo "FAIL rerouted-bad"; fi; exit $$status
