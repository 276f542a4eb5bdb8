# =============================================================================
# Makefile : build, test and sign-off targets of the qid block
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        := build
THREADS      ?= 4
PYTHON       ?= python3

RTL_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS  := $(wildcard sram/*.sv)
UNIT_BENCHES := $(wildcard tb/unit/*_tb.sv)

.PHONY: all lint unit unit-regs xcheck bench mutants early model model-test ci signoff signoff-closed signoff-eco release-closed release-eco clean

all: lint unit model-test

# -----------------------------------------------------------------------------
# RTL checks
# -----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl --top-module qid $(RTL_FILES) $(SRAM_MODELS) \
	  tb/cells/ICGx1_ASAP7_75t_R.sv

# Each unit bench is named after its module and prints PASS or FAIL
unit:
	mkdir -p $(BUILD)/unit
	for bench in $(UNIT_BENCHES); do \
	  top=$$(basename $$bench .sv); \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb/unit \
	    --top-module $$top -Mdir $(BUILD)/unit/$$top $(RTL_FILES) $(SRAM_MODELS) \
	    tb/cells/ICGx1_ASAP7_75t_R.sv $$bench >/dev/null; \
	  $(BUILD)/unit/$$top/V$$top +verilator+quiet > $(BUILD)/unit/$$top.log; \
	  grep -E "PASS|FAIL" $(BUILD)/unit/$$top.log | tail -1; \
	  ! grep -q FAIL $(BUILD)/unit/$$top.log; \
	  grep -q PASS $(BUILD)/unit/$$top.log; \
	done

# The register file's reset bench alone, for CI
unit-regs:
	$(MAKE) unit UNIT_BENCHES=tb/unit/qid_regs_tb.sv

# Four-state simulation: no control output unknown after reset
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	murphi/run_models.sh $(BUILD)/model

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/qid.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/qid.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants

early: flow-place-global
	signoff run signoff/qid.toml --early $(BUILD)/flow/3_place_global.odb --out $(BUILD)/signoff/early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: lint model-test xcheck unit-regs mutants flow-place-global flow-check early

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------

# Every stage to GDS, then the whole sign-off of the closed database, with
# its stage reports, hand-off views, the update's headroom, the routed
# picture and the own checks made beside it (signoff-closed); then the late
# kit update by ECO, its views and checks, and its whole sign-off
# (signoff-eco). The closed half stops when its final database or GDS can't
# be built; past that, each part runs even when another fails, and the
# target fails if any did. The two halves are targets of their own, so that
# each can run in one piece within a working session; signoff-eco takes the
# closed database that build/ holds, and builds it first if it is missing or
# out of date. The sign-off reads only the synthesized netlist, the final
# database and its GDS, so it starts as soon as they are written.
SIGNOFF_BUILD = flow-final flow-route-image views eco-headroom

signoff:
	status=0; \
	$(MAKE) signoff-closed || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-closed:
	$(MAKE) $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds
	status=0; \
	signoff run signoff/qid.toml -D flow_out=$(FLOW_OUT) -j $(THREADS) --record --out $(BUILD)/signoff/full \
	  > $(BUILD)/signoff_closed.log 2>&1 & run=$$!; \
	$(MAKE) -k $(SIGNOFF_BUILD) checks xcheck || status=1; \
	wait $$run || status=1; \
	tail -n 40 $(BUILD)/signoff_closed.log; \
	exit $$status

signoff-eco:
	status=0; \
	$(MAKE) -k eco eco-views eco-check || status=1; \
	signoff run signoff/qid_eco.toml -D flow_out=$(FLOW_OUT) -j $(THREADS) --record --out $(BUILD)/signoff/eco || status=1; \
	exit $$status

# A release run applies the release bars and compares its figures with
# runs/signoff.csv, so it can't record them: it follows the recorded run of
# the same database, in a run of its own
release-closed:
	signoff run signoff/qid.toml -D flow_out=$(FLOW_OUT) -j $(THREADS) --release --out $(BUILD)/signoff/release_closed

release-eco:
	signoff run signoff/qid_eco.toml -D flow_out=$(FLOW_OUT) -j $(THREADS) --release --out $(BUILD)/signoff/release_eco

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include flow/eco_headroom.mk
include flow/eco.mk
include flow/views.mk
include checks.mk
