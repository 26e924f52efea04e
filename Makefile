# Pipirima-HFD build. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
export TMPDIR ?= /tmp

include flow/flow.mk
-include model/model.mk

SIGNOFF = signoff run signoff/pipirima.toml

.PHONY: all check bench early floorplan-check signoff

all: place

# CHECKS THAT CI RUNS
check: bench global-place early floorplan-check

# Mutants rerun every bench run for each of 50 mutants, so they take the most time: give them six cores.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bench

EARLY_OUT ?= build/signoff/early
early: global-place
	$(SIGNOFF) --early $(FLOW_DIR)/4_1_global_place.odb --out $(EARLY_OUT)

# FULL SIGN-OFF
signoff:
	$(SIGNOFF) --out build/signoff/pipirima
