# Hold and removal repair of rfc in scan shift, after the functional repair of the clock-tree stage
#
# The functional SDC cuts core_rst_n for hold, since it only reaches the reset synchronizer there. In shift,
# test_mode takes the synchronizer out and the pin drives the core reset directly, in step with the shift clock,
# so its paths to the registers' resets and to their reset logic need hold and removal margin of their own. This
# stage reads the shift SDC alone and repairs those paths at every corner to SHIFT_HOLD_MARGIN; the functional
# SDC bounds the same paths only by a 1000 ps maximum delay, which the added buffers leave far from binding.
#
# Every other shift path, the scan links among them, was repaired in the functional stage with the same clocks,
# derates and hold uncertainty, to HOLD_MARGIN. A second repair of every shift path to that same margin then
# adds buffers only where shift timing differs from functional timing. The exceptions that keep the first
# repair to the reset paths are set and unset in this session alone; no SDC that sign-off reads holds them.
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/mirror.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
load_design $results/4_2_func.odb
set ::clock_tree_built 1
read_sdc_strict $::env(SHIFT_SDC)
check_constrained
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file delete $reports/shift_timing.txt
report_stage_timing $reports/shift_timing.txt "shift mode, before repair"
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/shift_hold_before.txt

# reset paths from core_rst_n
set reset_port [get_ports core_rst_n]
set other_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_rst_n"} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -from $other_inputs
report_stage_timing $reports/shift_timing.txt "shift mode, paths from core_rst_n, before repair"
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
report_stage_timing $reports/shift_timing.txt "shift mode, paths from core_rst_n, after repair"
report_checks -path_delay min -group_path_count 5 -digits 1 -from $reset_port > $reports/shift_reset_paths.txt
unset_path_exceptions -hold -from [all_registers -clock_pins]
unset_path_exceptions -hold -from $other_inputs

# every shift path, to the functional margin
report_stage_timing $reports/shift_timing.txt "shift mode, every path, after the reset repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_stage_timing $reports/shift_timing.txt "shift mode, after repair"

detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_stage_timing $reports/shift_timing.txt "shift mode, after detailed placement"
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/shift_hold_paths.txt

global_connect
check_supplies
write_db $results/4_cts.odb
