# Jaufen-IFM build: vectors, bench, synthesis, layout and checks.
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/flow.mk
-include tools/checks.mk
-include tools/layout_checks.mk
-include tools/handoff.mk

SIGNOFF_CONFIG := signoff/jaufen_ifm.toml

.PHONY: vectors vectors-check bench picture check-signal-layers ci clean

# VECTORS
# The generated RTL package and the bit-exact cases are committed; these rebuild and compare them.
vectors:
	python3 model/filter_design.py
	python3 model/gen_cases.py

vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	python3 model/gen_cases.py --out build/vectors
	diff -r -q tests/cases build/vectors --exclude README.rst

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# SIGNAL LAYERS OF THE ROUTED DESIGN
ROUTED_DEF ?= $(lastword $(sort $(wildcard $(FLOW_WORK)/results/ihp-sg13g2/jaufen_ifm/base/6_final.def)))
check-signal-layers:
	@test -n "$(ROUTED_DEF)" || { echo "FAIL signal-layers: no routed DEF"; exit 1; }
	python3 scripts/check_signal_layers.py $(ROUTED_DEF)

# LAYOUT PICTURE
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE_PNG ?= doc/images/layout_placed.png
picture: $(PICTURE_DEF)
	mkdir -p doc/images
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) klayout -zz -r flow/picture.py

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

clean:
	rm -rf build/*
