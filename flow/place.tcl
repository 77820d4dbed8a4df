# Placement of rfc
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/mirror.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
load_design $results/2_floorplan.odb
read_sdc_strict $::env(SDC_FILE)

proc save_stage {name} {
  global_connect
  check_supplies
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc report_clocks {title} {
  set handle [open $::env(REPORTS_DIR)/place_timing.txt a]
  puts $handle "== $title"
  foreach clock {core_clk fabric_clk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach end [sta::endpoints] {
      set slack [sta::endpoint_slack $end $clock max]
      if {$slack < 0.0} {
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $handle [format "%-10s wns %8.1f ps  tns %10.1f ps  failing %d" $clock $worst $total $failing]
  }
  close $handle
}
file delete $reports/place_timing.txt

# scan swap
lassign [swap_to_scan $::env(SCAN_ENABLE_PORT)] swapped kept
utl::info FLW 50 "swapped $swapped flops for scan flops, kept [llength $kept] with asynchronous reset: [join $kept {, }]"
save_stage 3_1_scan
check_constrained

# global placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The detailed placer reads a density limit as a hard blockage, so the
# limits go once the global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
  }
}
save_stage 3_2_global

# port buffers
# Every signal port meets a buffer of its own at the block's edge, so that the
# chip sees one known load or driver on each. A port already on a lone buffer
# keeps it (scan_out), an unread input and the clock ports are left out: the
# clock tree gives the clocks their root buffers, and the scan stitch gives each
# scan_in its buffer. buffer_ports would skip the inputs held by case analysis.
proc buffer_block_ports {cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
      continue
    }
    set name [$bterm getName]
    if {$name in {core_clk fabric_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "port_buffer_net_$added"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    incr added
  }
  return $added
}
utl::info FLW 51 "[buffer_block_ports $::env(PORT_BUFFER)] port buffers added"
# Repair may resize them but must not take them out. Supplies are joined first,
# since global_connect leaves a do-not-touch cell alone.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# tie cells
# Each tie load gets a tie cell of its own beside it, so that no tie drives a
# long net.
foreach tie $::env(TIE_CELLS) {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# electrical repair
estimate_parasitics -placement
report_clocks "after global placement"
repair_design
save_stage 3_3_resized

# timing repair
# The flow repairs setup at the slow corner. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
report_clocks "after repair_timing"

# detailed placement
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_clocks "after detailed placement"
save_stage 3_place
write_def $results/3_place.def

# reports
set handle [open $reports/place_paths.txt w]
close $handle
foreach clock {core_clk fabric_clk} {
  report_checks -path_group $clock -path_delay max -group_path_count 20 -format end -digits 1 \
    >> $reports/place_paths.txt
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 >> $reports/place_paths.txt
}
report_design_area
report_design_area > $reports/place_area.txt
