# Scan chains, clock tree, routing and final layout

# threads
# Routing gets eight threads, every other back-end stage four.
BACKEND_THREADS ?= 4
ROUTE_THREADS ?= 8

# scan
export SCAN_PORT_BUFFER ?= BUFx2_ASAP7_75t_L
export SCAN_STRIP ?= 3
# After the tree the core chains are stitched again by region, in rows of this many regions (flow/scan_order.tcl).
export SCAN_REGION_COLUMNS ?= 5
# Flops nearest the mean clock arrival that may end a core chain, per chain end (flow/scan_order.tcl).
export SCAN_END_POOL ?= 10

# clock tree
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 10
export CTS_CLUSTER_DIAMETER ?= 25
export CTS_TRIM_BUFFER ?= BUFx4_ASAP7_75t_L
export CTS_TRIM_EARLY ?= 6
export MACRO_CLOCK_LEAD ?= 140
export MACRO_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_L
export MACRO_CLOCK_PIN ?= clk
export MACRO_CLOCK_LEAD_MIN ?= 60
# Hold margins: HOLD_MARGIN on the placement estimate after the tree (the shift stage's second repair uses it
# too), ROUTE_HOLD_MARGIN on global-route parasitics. The global-route repair sees every endpoint again, so
# HOLD_MARGIN need only keep that repair small; ROUTE_HOLD_MARGIN must cover the loss of slack from global
# route to extraction. Release 1.0.1 read +16.0 ps of FF hold after the global-route repair and +13.4 ps at
# sign-off (runs/release-1.0.1.rst); ROUTE_HOLD_MARGIN of 10 ps is set from that loss, and every build
# measures the loss again, endpoint by endpoint, in reports/hold_slacks_*.txt (scripts/hold_margin.py).
export HOLD_MARGIN ?= 5
export ROUTE_HOLD_MARGIN ?= 10
# early derate of the SRAMs' own delays in the repair on global routes (flow/route.tcl); the constraints use 0.90
export SRAM_HOLD_EARLY_DERATE ?= 0.80
# Slew on global-route parasitics is repaired to (100 - ROUTE_SLEW_MARGIN)% of its limit. On build hold-3
# (margin 20) a 104-load net from one buffer read 240 ps at FF on global routes and 344 ps extracted, against the
# 320 ps limit: its wire, not its driver, sets the edge. Every pin over 280 ps after extraction had read at least
# 227.7 ps on global routes, so the repair aims at 224 ps (runs/hold-3-slew-margins.txt; make slew-margins
# measures it again on each build).
export ROUTE_SLEW_MARGIN ?= 30
export ECO_SETUP_MARGIN ?= 5
export ECO_ROUNDS ?= 4
# hold on extracted parasitics at every corner that the ECO brings up by slower threshold flavours, and the setup slack
# that a cell must keep to be slowed
export ECO_HOLD_MARGIN ?= 2
export ECO_HOLD_SETUP_GUARD ?= 40
export SETUP_REPAIR_TNS ?= 0
export CTS_SDC := $(abspath $(SDC))
export SHIFT_SDC := $(abspath constraints/rfc_shift.sdc)
export SHIFT_HOLD_MARGIN ?= 20

# routing
export ROUTING_ADJUSTMENT ?= 0.25
export DETAILED_ROUTE_ITERATIONS ?= 64

# final layout
export FINAL_SOURCE ?= 5_3_eco
# Each threshold flavour needs its own fillers, beside cells of that flavour.
export FILL_CELLS ?= $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
GDS_CELLS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: scan cts route eco final gds clock-report route-image

scan: $(PHYSICAL_DIR)/3_4_scan.odb
cts: $(PHYSICAL_DIR)/4_cts.odb
route: $(PHYSICAL_DIR)/5_route.odb
eco: $(PHYSICAL_DIR)/5_3_eco.odb
final: $(PHYSICAL_DIR)/6_final.odb
gds: $(PHYSICAL_DIR)/6_final.gds

$(PHYSICAL_DIR)/3_4_scan.odb $(PHYSICAL_DIR)/4_1_tree.odb $(PHYSICAL_DIR)/4_2_func.odb $(PHYSICAL_DIR)/4_cts.odb $(PHYSICAL_DIR)/6_final.odb: THREADS = $(BACKEND_THREADS)
$(PHYSICAL_DIR)/5_1_grt.odb $(PHYSICAL_DIR)/5_route.odb $(PHYSICAL_DIR)/5_3_eco.odb: THREADS = $(ROUTE_THREADS)

$(PHYSICAL_DIR)/3_4_scan.odb: $(PHYSICAL_DIR)/3_place.odb $(call stamped,flow/scan_stitch.tcl flow/scan_units.tcl flow/flow_checks.tcl flow/timing.tcl)
	$(call OPENROAD,flow/scan_stitch.tcl,3_4_scan)

$(PHYSICAL_DIR)/4_1_tree.odb: $(PHYSICAL_DIR)/3_4_scan.odb $(call stamped,flow/cts.tcl flow/mirror.tcl flow/timing.tcl \
	flow/scan_units.tcl flow/scan_order.tcl)
	export CTS_STEP=tree; $(call OPENROAD,flow/cts.tcl,4_1_tree)

$(PHYSICAL_DIR)/4_2_func.odb: $(PHYSICAL_DIR)/4_1_tree.odb $(call stamped,flow/cts.tcl flow/mirror.tcl flow/timing.tcl \
	flow/scan_units.tcl)
	export CTS_STEP=repair; $(call OPENROAD,flow/cts.tcl,4_2_cts)

# hold and removal of the shift mode's reset paths
$(PHYSICAL_DIR)/4_cts.odb: $(PHYSICAL_DIR)/4_2_func.odb $(call stamped,flow/shift_hold.tcl flow/mirror.tcl constraints/rfc_shift.sdc)
	$(call OPENROAD,flow/shift_hold.tcl,4_3_shift)

$(PHYSICAL_DIR)/5_1_grt.odb: $(PHYSICAL_DIR)/4_cts.odb $(call stamped,flow/route.tcl)
	export ROUTE_STEP=global; $(call OPENROAD,flow/route.tcl,5_1_grt)

$(PHYSICAL_DIR)/5_route.odb: $(PHYSICAL_DIR)/5_1_grt.odb $(call stamped,flow/route.tcl)
	export ROUTE_STEP=detailed; $(call OPENROAD,flow/route.tcl,5_2_route)

# timing ECO on the routed database
$(PHYSICAL_DIR)/5_3_eco.odb: $(PHYSICAL_DIR)/5_route.odb $(call stamped,flow/eco.tcl flow/eco_hold.tcl flow/eco_apply.tcl flow/timing.tcl)
	$(call OPENROAD,flow/eco.tcl,5_3_eco)
	$(call OPENROAD,flow/eco_apply.tcl,5_3_eco_apply)

# The final stage reads the ECO's database; FINAL_SOURCE=5_route leaves the ECO out.
$(PHYSICAL_DIR)/6_final.odb: $(PHYSICAL_DIR)/$(FINAL_SOURCE).odb $(call stamped,flow/finish.tcl flow/timing.tcl)
	$(call OPENROAD,flow/finish.tcl,6_final)

# hand-off views: a timing model a corner, each in a session of its own, the abstract LEF, and the netlist, SPEF,
# SDC and GDS beside them
VIEW_CORNERS := SS TT FF
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(PHYSICAL_DIR)/views/rfc_$(corner).lib)

.PHONY: views
views: $(VIEWS) $(PHYSICAL_DIR)/6_final.gds
	cp $(PHYSICAL_DIR)/6_final.v $(PHYSICAL_DIR)/6_final.spef $(PHYSICAL_DIR)/6_final.gds $(PHYSICAL_DIR)/views/
	cp constraints/rfc_func.sdc constraints/rfc_shift.sdc $(PHYSICAL_DIR)/views/
	ls -l $(PHYSICAL_DIR)/views

$(PHYSICAL_DIR)/views/rfc_%.lib: $(PHYSICAL_DIR)/6_final.odb $(call stamped,flow/views.tcl flow/timing.tcl)
	export VIEW_CORNER=$* FLOW_CORNERS=$*; $(call OPENROAD,flow/views.tcl,views_$*)

$(VIEWS): THREADS = $(BACKEND_THREADS)

# clock insertion, skew and SRAM clock lead, a session for each corner
CLOCK_STAGE ?= 4_cts
clock-report: THREADS = $(BACKEND_THREADS)
clock-report: $(PHYSICAL_DIR)/$(CLOCK_STAGE).odb scripts/clock_report.tcl flow/timing.tcl
	export CLOCK_DB=$(RESULTS_DIR)/$(CLOCK_STAGE).odb; $(call OPENROAD,scripts/clock_report.tcl,clock_report)

# The stream's LEF paths count from the DEF's folder, so the technology file is
# written there. Cells stay instances; the SRAMs have no layout and stay empty.
$(PHYSICAL_DIR)/6_final.gds: $(PHYSICAL_DIR)/6_final.odb scripts/def_short_tails.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RESULTS_DIR)/rfc.lyt --lef-files $(STREAM_LEFS) --reference-dir $(RESULTS_DIR)
	python3 scripts/def_short_tails.py $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final_stream.def
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rfc -rd in_def=$(RESULTS_DIR)/6_final_stream.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(RESULTS_DIR)/6_final_stream.gds \
	  -rd tech_file=$(RESULTS_DIR)/rfc.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(LOGS_DIR)/6_gds.log
	@# A DEF read with missing LEFs or vias only warns, so any warning stops the step but three: the SRAMs' empty
	@# cells, the DEF's 1 nm unit, which the stream's 0.25 nm grid holds exactly, and the reader's joining of a
	@# path with a short first or last segment. scripts/def_short_tails.py drops the short wire ends whose joining
	@# lost metal; the sign-off's gds/wires item compares every wire of the GDS with the database.
	! grep -v 'Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU\|Joining path (or parts of it) because of short-edged' \
	  $(LOGS_DIR)/6_gds.log | grep -i 'warn\|error'
	mv $(RESULTS_DIR)/6_final_stream.gds $@

# picture of the routed block
route-image: $(PHYSICAL_DIR)/6_final.odb scripts/layout_image.py
	mkdir -p runs
	$(PYTHON_EXE) scripts/layout_image.py $(RESULTS_DIR)/6_final.def runs/rfc_route.png --wires \
	  $(foreach lef,$(IMAGE_LEFS),--lef $(lef))
	convert runs/rfc_route.png -resize 900x -colors 16 -define png:compression-level=9 runs/rfc_route_small.png
