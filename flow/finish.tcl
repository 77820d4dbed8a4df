# Fill, final database, DEF and netlist of rfc
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
load_design $results/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_sdc_strict $::env(CTS_SDC)

# fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# port nets
# The placement gave each output port a buffer that drives a net of its own, while the driver's net kept the
# port's name. The netlist names a port's net after the port, so the two nets met there: the sign-off's structure
# check found a loop and two drivers on result_valid. Each output port's net now takes the port's name, and the
# driver's net a name of its own. Only names change.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename "port_driver_net_$renamed"
  }
  $net rename [$bterm getName]
  incr renamed
}
utl::info FLW 120 "$renamed output port nets renamed after their ports"

# final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v

# hold slack of the final netlist on the placement estimate, against the extraction below (margin study)
estimate_parasitics -placement
write_hold_slacks $reports/hold_slacks_final_placement.txt

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
# extract_parasitics alone annotates nothing: the timer reads the SPEF that it
# writes. Without this step the stage reported timing with no wire parasitics.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef_corners $results/6_final.spef
file delete $reports/final_timing.txt
report_stage_timing $reports/final_timing.txt "routed, extracted"
write_hold_slacks $reports/hold_slacks_final_extracted.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -scenes SS \
  > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
report_design_area > $reports/final_area.txt
