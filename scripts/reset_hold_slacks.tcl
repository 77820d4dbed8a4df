# Hold slack at FF of the scan-shift paths from core_rst_n of the final rfc, on the placement estimate and on the
# extracted parasitics, one line an endpoint, for the derivation of SHIFT_HOLD_MARGIN (scripts/hold_margin.py
# compares the two files). Run by make hold-margins on a finished build; it writes no database.
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set out $::env(HOLD_SLACK_DIR)
file mkdir $out
load_design $results/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

proc write_reset_slacks {file} {
  set handle [open $file w]
  set count 0
  foreach path_end [find_timing_paths -from [get_ports core_rst_n] -path_delay min -scenes FF \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 60] {
    puts $handle [format "%s %.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
  close $handle
  if {$count == 0} {
    utl::error FLW 170 "no hold or removal path from core_rst_n within 60 ps at FF"
  }
  utl::info FLW 171 "$count endpoints of core_rst_n written to [file tail $file]"
}

estimate_parasitics -placement
write_reset_slacks $out/reset_slacks_placement.txt
read_spef_corners $results/6_final.spef
write_reset_slacks $out/reset_slacks_extracted.txt
