# Slew of every load pin of rfc over SLEW_STUDY_FLOOR ps, worst over SS, TT and FF, on one parasitic estimate of
# a finished build, for the derivation of ROUTE_SLEW_MARGIN (scripts/slew_margin.py compares the two files).
# SLEW_STUDY_STAGE picks the estimate: "global_route" reads 5_1_grt.odb on its global routes (the netlist that
# the router gets), "extracted" reads 5_route.odb with the ECO stage's extraction of it (5_3_routed.spef), before
# any ECO swap. The design's slew limit is lowered to the floor in this session alone, so that the slew report
# lists every pin above it; the session writes no database. Run by make slew-margins.
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set stage $::env(SLEW_STUDY_STAGE)
set out $::env(SLEW_STUDY_FILE)
switch -- $stage {
  global_route { load_design $results/5_1_grt.odb }
  extracted    { load_design $results/5_route.odb }
  default      { utl::error FLW 175 "SLEW_STUDY_STAGE is '$stage', not global_route or extracted" }
}
set ::clock_tree_built 1
read_sdc_strict $::env(CTS_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef_corners $results/5_3_routed.spef
}
set_max_transition $::env(SLEW_STUDY_FLOOR) [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
set handle [open $out w]
puts $handle $text
close $handle
utl::info FLW 176 "slew report over $::env(SLEW_STUDY_FLOOR) ps on the $stage estimate written to [file tail $out]"
