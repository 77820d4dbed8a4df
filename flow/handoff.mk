# Hand-off views and report excerpts

# flow inputs
# The views name the last commit that changed these paths, so a later commit that adds only views and documents
# builds views with the same first line. The hand-off, report and build-comparison scripts are left out for the
# same reason.
export VIEW_INPUTS := Makefile design.json rtl constraints flow scripts \
	:!flow/handoff.mk :!scripts/commit_views.sh :!scripts/handoff_reports.py :!scripts/area_breakdown.py \
	:!scripts/stage_checksums.py :!scripts/hold_diagnosis.tcl :!scripts/hold_diagnosis.py :!scripts/hold_margin.py \
	:!scripts/check_hold_budget.py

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
