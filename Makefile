# Angaran-CORR correlator: build, check and sign-off targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all ci bench function early signoff model clean

all: place

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# The landing checks, run by .ci/run
ci: model function check-floorplan early

bench:
	$(SIGNOFF) run signoff/correlator.toml --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run signoff/correlator.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run signoff/correlator.toml --early $(BUILD)/correlator/3_place.odb --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/correlator $(BUILD)/signoff
