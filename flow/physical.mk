# Floorplan, power grid and placement

BUILD ?= build
THREADS ?= 4

PHYSICAL_DIR ?= $(BUILD)/rfc
NETLIST_FILE ?= $(BUILD)/rfc/1_synth.v
SDC ?= constraints/rfc_func.sdc
SETUP ?= flow/setup.tcl

# The scripts get absolute paths, make keeps the relative ones of its rules.
export RESULTS_DIR := $(abspath $(PHYSICAL_DIR))
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOGS_DIR := $(RESULTS_DIR)/logs
export FLOW_DIR := $(abspath flow)
export SETUP_TCL := $(abspath $(SETUP))
export NETLIST := $(abspath $(NETLIST_FILE))
export SDC_FILE := $(abspath $(SDC))
export THREADS

# floorplan
export CORE_UTILIZATION ?= 53
export DIE_ASPECT_RATIO ?= 2
export CORE_MARGIN ?= 2.16
# Rows of the core, 0 to size it from CORE_UTILIZATION. The outline is that of the RTL freeze (460 rows, a die of
# 257.04 x 128.52 um): release 1.2's netlist would size it one row taller, over the die area of the specification.
export CORE_ROWS ?= 460
export MACRO_CHANNEL ?= 15
export MACRO_HALO ?= 1.08
export SOLVE_DENSITY ?= 70
export NORTH_PIN_LIST := $(abspath flow/line_buffer_pins.txt)

# power grid
export TAP_DISTANCE ?= 25

# placement
export PLACE_DENSITY ?= 0.62
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export SCAN_ENABLE_PORT ?= scan_en
export SCAN_CHAINS ?= 16
export PORT_BUFFER ?= BUFx2_ASAP7_75t_L
export TIE_CELLS ?= TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H

# drop estimate
export IR_BUMP_PITCH ?= 50
export IR_LIMIT_PCT ?= 3

.PHONY: floorplan place place-check place-ir place-image

OPENROAD = set -o pipefail; mkdir -p $(LOGS_DIR) && \
	openroad -no_init -no_splash -exit -threads $(THREADS) $(1) 2>&1 | tee $(LOGS_DIR)/$(2).log

floorplan: $(PHYSICAL_DIR)/2_floorplan.odb
place: $(PHYSICAL_DIR)/3_place.odb

$(PHYSICAL_DIR)/2_1_floorplan.odb: $(NETLIST_FILE) $(call stamped,$(SDC) $(SETUP) flow/line_buffer_pins.txt flow/floorplan.tcl flow/pins.tcl flow/flow_checks.tcl)
	$(call OPENROAD,flow/floorplan.tcl,2_1_floorplan)

$(PHYSICAL_DIR)/2_floorplan.odb: $(PHYSICAL_DIR)/2_1_floorplan.odb $(call stamped,flow/pdn.tcl flow/flow_checks.tcl)
	$(call OPENROAD,flow/pdn.tcl,2_2_pdn)

$(PHYSICAL_DIR)/3_place.odb: $(PHYSICAL_DIR)/2_floorplan.odb $(call stamped,flow/place.tcl flow/scan_swap.tcl flow/mirror.tcl flow/flow_checks.tcl)
	$(call OPENROAD,flow/place.tcl,3_place)

# floorplan and scan targets on the floorplan and placed databases
place-check: $(PHYSICAL_DIR)/3_place.odb scripts/check_floorplan.py
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/3_place.odb

# drop estimate on the placed block
place-ir: $(PHYSICAL_DIR)/3_place.odb flow/ir.tcl
	$(call OPENROAD,flow/ir.tcl,3_ir)

# picture of the placed block
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

place-image: $(PHYSICAL_DIR)/3_place.odb scripts/layout_image.py
	mkdir -p runs
	$(PYTHON_EXE) scripts/layout_image.py $(RESULTS_DIR)/3_place.def runs/rfc_placed.png \
	  $(foreach lef,$(IMAGE_LEFS),--lef $(lef))
	convert runs/rfc_placed.png -resize 900x -colors 16 -define png:compression-level=9 runs/rfc_placed_small.png
