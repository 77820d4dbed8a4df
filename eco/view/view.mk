# Release 1.2: output view select, a functional ECO on release 1.1's routed database

VIEW_DIR := $(BUILD)/view
VIEW_SRC := $(VIEW_DIR)/src
VIEW_PATCHES := $(sort $(wildcard eco/view/*.patch))
VIEW_COPIED := design.json $(wildcard tb/*.sv model/*.py tests/*.py tests/cases/*.hex)

.PHONY: view-sources

# patched copy of the sources
# The patches apply to a fresh copy in name order, and design.json of the copy names its own files. The copy is
# made again whenever a patch or a copied file changes; what reads it depends on the content stamps of its files.
view-sources: $(VIEW_DIR)/sources.done

$(VIEW_DIR)/sources.done: $(call stamped,$(VIEW_PATCHES) $(VIEW_COPIED) eco/view/design_json.py)
	rm -rf $(VIEW_SRC)
	mkdir -p $(VIEW_SRC)
	cp -r --parents $(VIEW_COPIED) $(VIEW_SRC)/
	for patch in $(VIEW_PATCHES); do patch -s -p1 -d $(VIEW_SRC) < $$patch || exit 1; done
	python3 eco/view/design_json.py $(VIEW_SRC)/design.json $(VIEW_SRC) > $(VIEW_DIR)/design.json
	touch $@

# patched RTL through the frozen synthesis script
# This netlist is the reference of the ECO's equivalence and the source of the cones that the ECO copies.
VIEW_SYNTH_FILES = $(addprefix $(VIEW_SRC)/,$(SYNTH_FILES))

$(call stamped,$(VIEW_SYNTH_FILES)): $(VIEW_DIR)/sources.done

$(VIEW_DIR)/1_synth.v: $(call stamped,$(VIEW_SYNTH_FILES) flow/synth.tcl) $(SYNTH_OUT)/synth.settings $(PLATFORM_STAMP)
	SYNTH_OUT=$(VIEW_DIR) SYNTH_FILES="$(VIEW_SYNTH_FILES)" SYNTH_VT="$(SYNTH_VT)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	SOLVE_MULTIPLIERS=$(SOLVE_MULTIPLIERS) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) \
	SYNTH_DRIVER=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.898 \
	SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	yosys -q -l $(VIEW_DIR)/synth.log -c flow/synth.tcl
	cat $(VIEW_DIR)/synth_cells.txt

# ECO stages
# Each stage reads the one before and writes its own database into $(VIEW_DIR), as the frozen flow's stages do
# into $(BUILD)/rfc. The start is release 1.1's filled database, which make rebuilds from the frozen scripts.
VIEW_RESULTS := $(abspath $(VIEW_DIR))
VIEW_STAGES := $(VIEW_DIR)/eco/patch.tcl $(VIEW_DIR)/eco_1_patch.odb $(VIEW_DIR)/eco_2_route.odb

# The stages' settings are private, so that a stage of the frozen flow that make rebuilds on the way keeps its own.
$(VIEW_STAGES): private THREADS = $(BACKEND_THREADS)
$(VIEW_DIR)/eco_2_route.odb: private THREADS = $(ROUTE_THREADS)
VIEW_OPENROAD = set -o pipefail; export RESULTS_DIR=$(VIEW_RESULTS) REPORTS_DIR=$(VIEW_RESULTS)/reports \
	LOGS_DIR=$(VIEW_RESULTS)/logs; mkdir -p $(VIEW_RESULTS)/logs $(VIEW_RESULTS)/reports && \
	openroad -no_init -no_splash -exit -threads $(THREADS) $(1) 2>&1 | tee $(VIEW_RESULTS)/logs/$(2).log

# the two netlists as Yosys JSON
$(VIEW_DIR)/eco/frozen.json: $(SYNTH_OUT)/1_synth.v $(call stamped,eco/view/netlist_json.tcl)
	mkdir -p $(@D)
	NETLIST_IN=$< JSON_OUT=$@ yosys -q -c eco/view/netlist_json.tcl

$(VIEW_DIR)/eco/patched.json: $(VIEW_DIR)/1_synth.v $(call stamped,eco/view/netlist_json.tcl)
	mkdir -p $(@D)
	NETLIST_IN=$< JSON_OUT=$@ yosys -q -c eco/view/netlist_json.tcl

# changed and new registers and the gates of their cones
$(VIEW_DIR)/eco/patch.tcl: $(VIEW_DIR)/eco/frozen.json $(VIEW_DIR)/eco/patched.json $(SYNTH_OUT)/6_final.odb \
		$(call stamped,eco/view/cones.py)
	mkdir -p $(VIEW_DIR)/reports
	python3 eco/view/cones.py $(VIEW_DIR)/eco/frozen.json $(VIEW_DIR)/eco/patched.json $(SYNTH_OUT)/6_final.v \
	  $(PLATFORM_DIR)/lib/NLDM --out $@ --report $(VIEW_DIR)/reports/eco_cones.txt

# netlist patch, placement of the new cells and the scan chains
$(VIEW_DIR)/eco_1_patch.odb: $(VIEW_DIR)/eco/patch.tcl $(call stamped,eco/view/eco_patch.tcl)
	export ECO_START=$(abspath $(SYNTH_OUT)/6_final.odb) ECO_PATCH=$(abspath $<) \
	  ECO_CHAINS_IN=$(abspath $(SYNTH_OUT)/scan_chains.txt); $(call VIEW_OPENROAD,eco/view/eco_patch.tcl,eco_1_patch)

# incremental routing
# Only the touched nets are routed, every other net held as it is. Where violations stay between a new wire and a
# held one, the held nets in them join the routed ones, and the routing starts again from the patched database, up
# to ECO_ROUTE_ATTEMPTS times.
export ECO_ROUTE_ITERATIONS ?= 12
ECO_ROUTE_ATTEMPTS ?= 3
$(VIEW_DIR)/eco_2_route.odb: $(VIEW_DIR)/eco_1_patch.odb $(call stamped,eco/view/eco_route.tcl)
	cp $(VIEW_DIR)/eco_touched_nets.txt $(VIEW_DIR)/eco_2_route_nets.txt
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  export ECO_SOURCE=eco_1_patch ECO_STAGE=eco_2_route ECO_NETS=eco_2_route_nets.txt; \
	  if $(call VIEW_OPENROAD,eco/view/eco_route.tcl,eco_2_route_$$attempt); then exit 0; fi; \
	  [[ -s $(VIEW_DIR)/eco_2_route_involved_nets.txt ]] || exit 1; \
	  echo "attempt $$attempt: $$(wc -l < $(VIEW_DIR)/eco_2_route_involved_nets.txt) more held nets to route"; \
	  { cat $(VIEW_DIR)/eco_2_route_nets.txt; echo; cat $(VIEW_DIR)/eco_2_route_involved_nets.txt; } | grep . | sort -u \
	    > $(VIEW_DIR)/eco_2_route_nets.new; \
	  mv $(VIEW_DIR)/eco_2_route_nets.new $(VIEW_DIR)/eco_2_route_nets.txt; \
	done; exit 1

# timing, a session for each corner, and the threshold swaps that it chose
VIEW_CORNER_STAGES := $(foreach corner,SS TT FF,$(VIEW_DIR)/eco_2_route_swaps_$(corner).txt $(VIEW_DIR)/eco_3_swap_swaps_$(corner).txt)
$(VIEW_CORNER_STAGES) $(VIEW_DIR)/eco_3_swap.odb: private THREADS = $(BACKEND_THREADS)

$(VIEW_DIR)/eco_2_route_swaps_%.txt: $(VIEW_DIR)/eco_2_route.odb $(call stamped,eco/view/eco_timing.tcl flow/timing.tcl)
	export ECO_SOURCE=eco_2_route ECO_CORNER=$* FLOW_CORNERS=$*; \
	  $(call VIEW_OPENROAD,eco/view/eco_timing.tcl,eco_2_route_timing_$*)

$(VIEW_DIR)/eco_3_swap.odb: $(foreach corner,SS TT FF,$(VIEW_DIR)/eco_2_route_swaps_$(corner).txt) \
		$(call stamped,eco/view/eco_swap.tcl)
	export ECO_SOURCE=eco_2_route ECO_STAGE=eco_3_swap \
	  ECO_SWAPS="$(foreach corner,SS TT FF,eco_2_route_swaps_$(corner).txt)"; \
	  $(call VIEW_OPENROAD,eco/view/eco_swap.tcl,eco_3_swap)

$(VIEW_DIR)/eco_3_swap_swaps_%.txt: $(VIEW_DIR)/eco_3_swap.odb $(call stamped,eco/view/eco_timing.tcl flow/timing.tcl)
	export ECO_SOURCE=eco_3_swap ECO_CORNER=$* FLOW_CORNERS=$*; \
	  $(call VIEW_OPENROAD,eco/view/eco_timing.tcl,eco_3_swap_timing_$*)

# final database, GDS and hand-off views
# The frozen flow's rules make them in $(VIEW_DIR), from the last ECO stage. The views name the last commit that
# changed the frozen flow or the ECO.
VIEW_MAKE = $(MAKE) PHYSICAL_DIR=$(VIEW_DIR) FINAL_SOURCE=eco_3_swap VIEW_INPUTS="$(VIEW_INPUTS) eco"
VIEW_CHECKED := $(foreach corner,SS TT FF,$(VIEW_DIR)/eco_3_swap_swaps_$(corner).txt)

.PHONY: view-final view-views view-commit-views view-checks view-check-tests
view-final: $(VIEW_DIR)/eco_3_swap.odb $(VIEW_CHECKED)
	$(VIEW_MAKE) $(VIEW_DIR)/6_final.odb

view-views: view-final
	$(VIEW_MAKE) views

view-commit-views:
	scripts/commit_views.sh $(VIEW_DIR)/views views/view

# own checks of the ECO
# Floorplan, pins, chains and SLVT share of the final database; the clock report with the SRAM clock lead; a scan
# shift through every chain with the new flops; no register of release 1.1 renamed or lost; the abstract equal to
# release 1.1's apart from its first line.
VIEW_OWN_CHECKS := view-final-check view-clock-report view-scan-shift view-registers view-lef view-check-tests

view-checks:
	status=0; \
	for target in $(VIEW_OWN_CHECKS); do $(MAKE) $$target || { echo "own check $$target FAILED"; status=1; }; done; \
	exit $$status

.PHONY: $(VIEW_OWN_CHECKS)
view-final-check: view-final
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  $(SYNTH_OUT)/2_floorplan.odb $(VIEW_DIR)/6_final.odb
	python3 scripts/slvt_share.py $(VIEW_DIR)/6_final.v

view-clock-report: view-final
	$(VIEW_MAKE) clock-report CLOCK_STAGE=6_final

view-scan-shift: view-final
	scripts/scan_shift.sh $(VIEW_DIR)/6_final.v $(VIEW_DIR)/scan_chains.txt $(BUILD)/checks/view_scan_shift

view-registers: view-final
	python3 eco/view/check_registers.py $(SYNTH_OUT)/6_final.v $(VIEW_DIR)/6_final.v | tee $(VIEW_DIR)/reports/registers.txt | tail -1

view-lef: view-views
	eco/view/check_lef.sh $(SYNTH_OUT)/views/rfc.lef $(VIEW_DIR)/views/rfc.lef

view-check-tests:
	for test in eco/view/tests/*_test.sh; do bash $$test || exit 1; done

# CI part of the ECO: lock, design and the patched bench, the early sign-off on the resynthesized netlist and the
# tests of the ECO's own checks. Coverage and mutants of the patched RTL run in make signoff.
.PHONY: ci-view
ci-view: view-sources $(VIEW_DIR)/1_synth.v
	signoff run signoff/rfc_view.toml --only lock,design,bench --out $(BUILD)/signoff/rfc_view_ci
	signoff run signoff/rfc_view.toml --early $(VIEW_DIR)/1_synth.v
	$(MAKE) view-check-tests

# stage checksums of the ECO, and the comparison with another build's (COMPARE_WITH=path/to/build/view)
.PHONY: view-stage-checksums
view-stage-checksums:
	python3 eco/view/stage_checksums.py $(if $(COMPARE_WITH),compare,list) $(VIEW_DIR) $(COMPARE_WITH) \
	  $(if $(STAGE_UPTO),--upto $(STAGE_UPTO))
