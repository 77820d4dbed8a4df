# Global and detailed routing of rfc; ROUTE_STEP picks the step
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set step $::env(ROUTE_STEP)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$step eq "global"} {
  load_design $results/4_cts.odb
} else {
  load_design $results/5_1_grt.odb
}
set ::clock_tree_built 1
read_sdc_strict $::env(CTS_SDC)
free_scan_enable

# layers
# Signals and clocks use M2 to M7. M8 and M9 carry the power mesh alone.
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)

if {$step eq "global"} {
  file delete $reports/route_timing.txt

  # Global routing stops with an error on overflow, after writing the
  # congestion report, so no congested guide reaches the detailed router.
  # Layers are assigned by their resistance: without it, the long nets stayed
  # on M2 and M3 (35% used, M5 to M7 under 12%), and setup at SS read -79.8 ps
  # before repair against -54.3 ps with it, hold at FF -38.2 against +0.1 ps
  # (runs/runs.csv, grt-4-layers).
  # hold slack on the placement estimate, for the margin study
  estimate_parasitics -placement
  write_hold_slacks $reports/hold_slacks_placement.txt
  global_route -congestion_report_file $reports/congestion.rpt -verbose -resistance_aware
  estimate_parasitics -global_routing
  report_stage_timing $reports/route_timing.txt "after global routing"
  write_hold_slacks $reports/hold_slacks_global_route.txt

  # repair on global-route parasitics
  # global_route sets its resistance-aware mode anew on every call, so the
  # incremental calls name it too: without it the repaired nets went back to
  # M2 and M3, and SS setup read -59.0 ps after repair where it had read
  # -36.2 ps inside it (runs/runs.csv, grt-5).
  # Slew is repaired with a margin: extraction read a 110 um net of the first full pass, which the repair on
  # these parasitics had left as it was, at 382 ps against the 320 ps limit (runs/full-pass-1.rst).
  global_route -start_incremental -resistance_aware
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns $::env(SETUP_REPAIR_TNS)
  # ROUTE_HOLD_MARGIN covers the loss of hold slack from these parasitics to
  # extraction; flow/backend.mk says where its figure comes from, and the
  # hold_slacks_*.txt reports of this stage and the final one measure it again.
  # The SRAMs' clock-to-output comes from a typical view, which SS does not slow while it slows the flops'
  # tree, so at SS their hold paths rest on the tree's extracted delay more than any others. Build r12 lost over
  # 10 ps on two of them from here to extraction and missed SS hold by 0.2 ps. For this repair the SRAMs' early
  # derate is SRAM_HOLD_EARLY_DERATE instead of the constraints' 0.90, about 20 ps more margin on those paths.
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -cell_delay -early $::env(SRAM_HOLD_EARLY_DERATE) $sram_cells
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt -resistance_aware
  estimate_parasitics -global_routing
  report_stage_timing $reports/route_timing.txt "after repair on global routes"
  write_hold_slacks $reports/hold_slacks_global_route_repaired.txt

  global_connect
  check_supplies
  write_db $results/5_1_grt.odb
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -scenes SS \
    > $reports/grt_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > $reports/grt_hold_paths.txt
  report_design_area
  exit
}

# detailed routing
# The layer range comes from set_routing_layers above.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]

# antennas
# The kit's technology LEF states no antenna rules and the library has no
# diode, so the check must find nothing and there is nothing to repair.
set antennas [check_antennas -report_file $reports/antenna.txt]

global_connect
check_supplies
utl::info FLW 90 "detailed routing left $violations violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
  write_db $results/5_route_failed.odb
  utl::error FLW 91 "routing is not clean, see $reports/route_drc.rpt and $reports/antenna.txt"
}
write_db $results/5_route.odb
