# Timing repair of the routed rfc on extracted parasitics, as an incremental ECO
#
# Repair on global-route parasitics misses what extraction shows. This stage
# extracts the routed wires, repairs setup at SS and hold at every corner on
# them, legalizes only the new and resized cells while every other cell stays
# locked, and reroutes only the nets whose pins were added, moved or resized.
# An earlier version let the legalizer move every cell, and its detailed
# routing stopped with a segmentation fault (runs/runs.csv, eco-1-trial).
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

load_design $results/5_route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(CTS_SDC)
free_scan_enable
set block [ord::get_db_block]

# parasitics of the routed wires
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/5_3_routed.spef
read_spef_corners $results/5_3_routed.spef
file delete $reports/eco_timing.txt
report_stage_timing $reports/eco_timing.txt "routed, extracted, before the ECO"

# placement of every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental -resistance_aware
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns $::env(SETUP_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells may move: the rest are locked while the legalizer
# runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] end] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on an added, moved, turned or resized instance lose their wires, so
# that the incremental global route and the detailed router redo them alone.
set added 0
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 100 "ECO: $added instances added, $changed moved or resized, $rerouted nets to reroute"
if {$added == 0 && $changed == 0} {
  utl::warn FLW 101 "ECO: repair changed nothing"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -resistance_aware

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antenna.txt]
global_connect
check_supplies
utl::info FLW 102 "ECO routing left $violations violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
  write_db $results/5_3_eco_failed.odb
  utl::error FLW 103 "ECO routing is not clean, see $reports/eco_drc.rpt and $reports/eco_antenna.txt"
}
write_db $results/5_3_eco.odb

# timing after the ECO, extracted again
# extract_parasitics alone annotates nothing: the timer reads the SPEF.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/5_3_eco.spef
read_spef_corners $results/5_3_eco.spef
report_stage_timing $reports/eco_timing.txt "routed, extracted, after the ECO"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -scenes SS \
  > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > $reports/eco_hold_paths.txt
