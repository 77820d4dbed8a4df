# Feldkirch-RFC block: RTL to GDS, checks and sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SOLVE_MULTIPLIERS ?= 6
export THREADS SOLVE_MULTIPLIERS

.PHONY: all ci model edge-survey cases checks check-tests unit formal signoff final-check final-clock-report scan-shift hold-budget clean

all: place

include flow/synthesis.mk
include flow/physical.mk
include flow/backend.mk
include flow/handoff.mk
include flow/bench.mk

# Model and test inputs
model:
	python3 model/test_model.py
	python3 model/accuracy.py

# Random dark-to-bright edges near the gray axis against the accuracy criterion (about 7 minutes on 12
# processes; outside CI). Its output is kept in runs/edge-survey.txt.
edge-survey:
	python3 model/edge_survey.py 12000 12

cases:
	python3 tests/gen_cases.py

# Own checks on the synthesized netlist
checks: synth
	scripts/check_size.sh $(BUILD)/rfc/synth_cells.txt
	python3 scripts/slvt_share.py $(BUILD)/rfc/1_synth.v
	scripts/reset_xcheck.sh $(BUILD)/rfc/1_synth.v

# The checks' own tests, each seen failing on a planted fault
check-tests:
	bash tests/checks/run.sh

# Unit benches, built in $(BUILD)/unit. UNIT_RTL=FILE builds them with FILE in place of the rtl/ file of its
# name, and UNIT_BENCHES picks some of top, backend, boxsum and solve.
unit:
	BUILD=$(BUILD)/unit THREADS=$(THREADS) UNIT_RTL="$(UNIT_RTL)" tests/unit/run.sh $(UNIT_BENCHES)

# Proof of the reducer's start words. FORMAL_RTL=FILE proves FILE in place of rtl/rfc_reducer.sv.
formal:
	BUILD=$(BUILD) tests/formal/run.sh $(FORMAL_RTL)

# CI: bench, flow through global placement, early sign-off, floorplan targets
ci: bench-sources
	signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants
	$(MAKE) unit
	$(MAKE) formal
	$(MAKE) place-check
	$(MAKE) checks
	$(MAKE) check-withdrawn
	signoff run signoff/rfc.toml --early $(BUILD)/rfc/3_place.odb
	$(MAKE) check-tests

# The whole sign-off: every stage to GDS and the hand-off views, the project's own checks, then the command. Every
# check runs even when one before it fails; the target fails if any did. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
OWN_CHECKS := checks check-withdrawn place-check final-check final-clock-report scan-shift hold-budget unit formal check-tests
SIGNOFF_ARGS ?=
signoff: views bench-sources
	status=0; \
	for target in $(OWN_CHECKS); do $(MAKE) $$target || { echo "own check $$target FAILED"; status=1; }; done; \
	signoff run signoff/rfc.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# floorplan, pins, macros, routing layers and chains on the final database, and the SLVT share of the final netlist
final-check: $(BUILD)/rfc/6_final.odb scripts/check_floorplan.py
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  $(BUILD)/rfc/2_floorplan.odb $(BUILD)/rfc/6_final.odb
	python3 scripts/slvt_share.py $(BUILD)/rfc/6_final.v

# clock insertion, skew and SRAM clock lead on the routed tree
final-clock-report:
	$(MAKE) clock-report CLOCK_STAGE=6_final

# a shift through every chain of the final netlist
scan-shift: $(BUILD)/rfc/6_final.odb
	scripts/scan_shift.sh $(BUILD)/rfc/6_final.v $(BUILD)/rfc/scan_chains.txt

# hold buffers by stage and final logic area against the release's budgets
hold-budget: $(BUILD)/rfc/6_final.odb
	openroad -no_init -no_splash -exit -python scripts/area_breakdown.py $(BUILD)/rfc > $(BUILD)/rfc/reports/area_breakdown.txt
	python3 scripts/check_hold_budget.py $(BUILD)/rfc/reports/area_breakdown.txt

clean:
	rm -rf $(BUILD)/rfc $(BUILD)/platform $(BUILD)/signoff
