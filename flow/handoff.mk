# Hand-off views and report excerpts

# flow inputs
# The views name the last commit that changed these paths, so a later commit that adds only views and documents
# builds views with the same first line. The hand-off, report and build-comparison scripts are left out for the
# same reason, and so is the Makefile, which holds the targets of the checks. A stage reads only
# THREADS and SOLVE_MULTIPLIERS from it: the first is on make's command line in every recorded build, and the second
# is stamped in the synthesis settings file.
export VIEW_INPUTS := design.json rtl constraints flow scripts \
	:!flow/handoff.mk :!flow/bench.mk :!scripts/bench_design_json.py :!scripts/commit_views.sh :!scripts/handoff_reports.py :!scripts/area_breakdown.py \
	:!scripts/stage_checksums.py :!scripts/hold_diagnosis.tcl :!scripts/hold_diagnosis.py :!scripts/hold_margin.py \
	:!scripts/check_hold_budget.py :!scripts/reset_hold_slacks.tcl \
	:!scripts/slew_study.tcl :!scripts/slew_margin.py :!scripts/integration_arrivals.tcl

# commit of the flow's inputs, for the views' first line
# The file is rewritten only when the commit changes, and the views depend on it, so a commit that changes an input
# remakes them.
VIEW_COMMIT := $(PHYSICAL_DIR)/views/commit.txt
$(VIEW_COMMIT): FORCE
	@mkdir -p $(@D)
	scripts/commit_views.sh --commit > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEWS): $(VIEW_COMMIT)

# committed views
# Copies the built LEF and Liberty into views/ as they are. Nothing is built here: run make views first.
.PHONY: commit-views handoff-reports
commit-views:
	scripts/commit_views.sh $(PHYSICAL_DIR)/views views

# report excerpts
# HANDOFF_RUN names the sign-off run in the excerpts' first line, as runs/runs.csv lists it.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/rfc
HANDOFF_EXCERPTS ?= runs/handoff-excerpts.txt
HANDOFF_RUN ?=
handoff-reports:
	$(or $(PYTHON_EXE),python3) scripts/handoff_reports.py $(HANDOFF_SIGNOFF) $(PHYSICAL_DIR) \
	  $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) --out $(HANDOFF_EXCERPTS)

# stage checksums
# The checksum of every stage output of this build, and the comparison with another build's results folder
# (COMPARE_WITH=path/to/build/rfc); STAGE_UPTO ends the list at a stage file, for a build stopped there.
.PHONY: stage-checksums
COMPARE_WITH ?=
STAGE_UPTO ?=
stage-checksums:
	python3 scripts/stage_checksums.py $(if $(COMPARE_WITH),compare,list) $(PHYSICAL_DIR) $(COMPARE_WITH) \
	  $(if $(STAGE_UPTO),--upto $(STAGE_UPTO))

# hold margin study
# The change of hold slack at FF, endpoint by endpoint: placement estimate to global route (same netlist, before
# the global-route repair), global route after its repair to extraction, placement estimate to extraction of the
# final netlist, and the scan-shift paths from core_rst_n from placement estimate to extraction. Endpoints under
# 20 ps are taken, those that a repair to a margin of up to 20 ps sees; the reset paths all.
.PHONY: hold-margins
HOLD_REPORTS = $(PHYSICAL_DIR)/reports
hold-margins: THREADS = $(BACKEND_THREADS)
hold-margins: $(PHYSICAL_DIR)/6_final.odb scripts/reset_hold_slacks.tcl scripts/hold_margin.py
	export HOLD_SLACK_DIR=$(HOLD_REPORTS); $(call OPENROAD,scripts/reset_hold_slacks.tcl,reset_hold_slacks)
	{ python3 scripts/hold_margin.py $(HOLD_REPORTS)/hold_slacks_placement.txt \
	    $(HOLD_REPORTS)/hold_slacks_global_route.txt 20 && echo && \
	  python3 scripts/hold_margin.py $(HOLD_REPORTS)/hold_slacks_global_route_repaired.txt \
	    $(HOLD_REPORTS)/hold_slacks_final_extracted.txt 20 && echo && \
	  python3 scripts/hold_margin.py $(HOLD_REPORTS)/hold_slacks_final_placement.txt \
	    $(HOLD_REPORTS)/hold_slacks_final_extracted.txt 20 && echo && \
	  python3 scripts/hold_margin.py $(HOLD_REPORTS)/reset_slacks_placement.txt \
	    $(HOLD_REPORTS)/reset_slacks_extracted.txt 60; } > $(HOLD_REPORTS)/hold_margins.txt
	cat $(HOLD_REPORTS)/hold_margins.txt

# change of slew from the global-route estimate to extraction, for ROUTE_SLEW_MARGIN (doc/backend.rst, Routing)
.PHONY: slew-margins
SLEW_STUDY_FLOOR = 120
slew-margins: THREADS = $(BACKEND_THREADS)
slew-margins: $(PHYSICAL_DIR)/5_3_eco.odb scripts/slew_study.tcl scripts/slew_margin.py
	export SLEW_STUDY_FLOOR=$(SLEW_STUDY_FLOOR) SLEW_STUDY_STAGE=global_route \
	  SLEW_STUDY_FILE=$(HOLD_REPORTS)/slews_global_route.txt; $(call OPENROAD,scripts/slew_study.tcl,slew_study_grt)
	export SLEW_STUDY_FLOOR=$(SLEW_STUDY_FLOOR) SLEW_STUDY_STAGE=extracted \
	  SLEW_STUDY_FILE=$(HOLD_REPORTS)/slews_extracted.txt; $(call OPENROAD,scripts/slew_study.tcl,slew_study_extracted)
	python3 scripts/slew_margin.py $(HOLD_REPORTS)/slews_global_route.txt $(HOLD_REPORTS)/slews_extracted.txt \
	  320 $(ROUTE_SLEW_MARGIN) > $(HOLD_REPORTS)/slew_margins.txt
	cat $(HOLD_REPORTS)/slew_margins.txt

# latest arrivals at SS for the integration notes: scan_en and test_mode at their loads, core_rst_n at the readies
.PHONY: integration-arrivals
integration-arrivals: THREADS = $(BACKEND_THREADS)
integration-arrivals: $(PHYSICAL_DIR)/6_final.odb scripts/integration_arrivals.tcl
	$(call OPENROAD,scripts/integration_arrivals.tcl,integration_arrivals)
