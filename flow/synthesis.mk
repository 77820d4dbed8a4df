# Run-time platform and synthesis

BUILD ?= build
SOLVE_MULTIPLIERS ?= 6

# run-time platform
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
PLATFORM_STAMP := $(PLATFORM_DIR)/.fingerprint
export PLATFORM_DIR

.PHONY: platform synth check-withdrawn FORCE

platform: $(PLATFORM_STAMP)

# The script rebuilds only when it or the installed platform has changed, and leaves the stamp alone otherwise.
$(PLATFORM_STAMP): FORCE
	scripts/setup_platform.sh $(PLATFORM_DIR)

FORCE:

# content stamps
# A stage depends on the stamps of its scripts and inputs, which are rewritten only when their content changes. A
# new checkout, whose files all carry new dates, then redoes no stage of a kept build folder. Settings in the .mk
# files and on make's command line are not stamped: a stage that they change is redone by deleting its database.
STAMPS := $(BUILD)/stamps
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D); md5sum $* | cmp -s - $@ || md5sum $* > $@
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))

# cells barred from mapping and repair
# These are the platform's DONT_USE_CELLS and DFFHQx4, which has no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# sources
ifneq ($(wildcard design.json),)
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(SYNTH_FILES),)
$(error design.json gives no files)
endif
else
SYNTH_FILES := rtl/rfc_pkg.sv $(sort $(filter-out rtl/rfc_pkg.sv,$(wildcard rtl/*.sv)))
endif

# mapping
# LVT comes first, so it gives the flops. SLVT is left to ABC for the critical logic.
SYNTH_VT ?= LVT RVT SLVT
SYNTH_MACROS := fakeram_256x128 fakeram7_256x32
# The area script of the platform flow maps with a delay-driven 'map'. With six multipliers it left 175 ps at SS before
# placement, against 17 ps with the speed script, for 3% more cell area.
SYNTH_ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
SYNTH_SETTINGS := SOLVE_MULTIPLIERS=$(SOLVE_MULTIPLIERS) SYNTH_VT=$(SYNTH_VT) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) DONT_USE_CELLS=$(DONT_USE_CELLS)
SYNTH_OUT := $(BUILD)/rfc

# Every OpenROAD stage records the LEF and Liberty files it reads, for check-withdrawn.
export FLOW_VIEW_LIST := $(abspath $(SYNTH_OUT))/openroad_views.list

# Settings live in a file that changes only with them, so that a new SOLVE_MULTIPLIERS resynthesizes.
$(shell mkdir -p $(SYNTH_OUT) && echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_OUT)/synth.settings || echo '$(SYNTH_SETTINGS)' > $(SYNTH_OUT)/synth.settings)

synth: $(SYNTH_OUT)/1_synth.v

$(SYNTH_OUT)/1_synth.v: $(call stamped,$(SYNTH_FILES) flow/synth.tcl) $(SYNTH_OUT)/synth.settings $(PLATFORM_STAMP)
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_VT="$(SYNTH_VT)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	SOLVE_MULTIPLIERS=$(SOLVE_MULTIPLIERS) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) \
	SYNTH_DRIVER=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.898 \
	SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	yosys -q -l $(SYNTH_OUT)/synth.log -c flow/synth.tcl
	cat $(SYNTH_OUT)/synth_cells.txt
	scripts/check_withdrawn.sh $@

# the withdrawn SRAM in every view built so far and in the committed views
# The committed folder is named outright, so a checkout without it fails here. The log is quoted by handoff-reports.
check-withdrawn: $(PLATFORM_STAMP) $(SYNTH_OUT)/1_synth.v
	mkdir -p $(SYNTH_OUT)/reports
	set -o pipefail; scripts/check_withdrawn.sh $(PLATFORM_DIR) $(SYNTH_OUT)/1_synth.v \
	  $(wildcard $(SYNTH_OUT)/*.odb $(SYNTH_OUT)/*.def $(SYNTH_OUT)/*.gds $(SYNTH_OUT)/*.list $(SYNTH_OUT)/views/*) \
	  views | tee $(SYNTH_OUT)/reports/withdrawn.txt

# cells of each unit: logic goes with the nearest register or macro that it feeds
.PHONY: unit-cells
unit-cells: $(SYNTH_OUT)/1_synth.v
	set -o pipefail; python3 scripts/unit_cells.py $< | tee $(SYNTH_OUT)/unit_cells.txt
