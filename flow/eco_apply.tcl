# Applies the threshold swaps that flow/eco.tcl chose to the routed rfc, and writes 5_3_eco.odb
#
# This session reads the routed database again and extracts nothing, so the router's patches, which
# extract_parasitics drops, stay in the database. Each swap names the master that the cell must have before it;
# any other master stops the stage.
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
load_design $results/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $reports/eco_swaps.txt]
set applied 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # fields split on spaces, since a list read would take the backslashes out of escaped names
  lassign [regexp -all -inline {\S+} $line] round name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 130 "ECO swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::error FLW 131 "ECO swap: $name is [[$inst getMaster] getName], the list expects $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    utl::error FLW 132 "ECO swap: no master $to"
  }
  $inst swapMaster $master
  incr applied
}
close $handle
utl::info FLW 133 "ECO: $applied threshold swaps applied"

global_connect
check_supplies
write_db $results/5_3_eco.odb
