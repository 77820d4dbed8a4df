# Clock tree, macro clocks and timing repair of rfc; CTS_STEP picks the step
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/mirror.tcl
source $::env(FLOW_DIR)/scan_units.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set step $::env(CTS_STEP)
if {$step eq "tree"} {
  load_design $results/3_4_scan.odb
} else {
  load_design $results/4_1_tree.odb
}
read_sdc_strict $::env(CTS_SDC)
free_scan_enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# clock branches
# A register's branch is the clock gate above it, or "ungated", and its depth
# the number of buffers between them.
proc clock_branch {iterm} {
  set depth 0
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [list ungated $depth]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    set iterm [$inst findITerm A]
    incr depth
  }
}

# mean register arrival of each branch, the worst over the loaded corners
proc branch_means {} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin [register_clock_pins core_clk] {
    set branch [lindex [clock_branch [sta::sta_to_db_pin $pin]] 0]
    dict lappend times $branch [vertex_arrival [lindex [$pin vertices] 0] max]
  }
  set means [dict create]
  dict for {branch list} $times {
    dict set means $branch [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  return $means
}

if {$step eq "tree"} {
  # macro clock pins
  # The SRAMs are left out of the tree and join it afterwards at an earlier
  # tap. The tree builder would otherwise balance them with the registers.
  set macro_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  foreach iterm $macro_pins {
    $iterm disconnect
  }
  utl::info FLW 70 "[llength $macro_pins] macro clock pins taken off core_clk"

  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

  # early clock gates
  # The tree builder balances the clock gates' branches with buffers that
  # several gates share, and leaves some branches up to 30 ps ahead of the
  # ungated registers at SS. Each early gate gets buffers ahead of its clock
  # pin until its registers' mean arrival is within CTS_TRIM_EARLY of the
  # ungated registers' mean. The gate is then clocked later as well, which
  # its enable check gains.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set trim_buffer [lindex [get_lib_cells $::env(CTS_TRIM_BUFFER)] 0]
  set means [branch_means]
  set target [dict get $means ungated]
  set trimmed 0
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {branch mean} $means {
      if {$branch eq "ungated" || $mean >= $target - $::env(CTS_TRIM_EARLY)} {
        continue
      }
      lassign [[[$block findInst $branch] findITerm CLK] getAvgXY] found x y
      insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $branch/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_trim_$trimmed -net_name clock_trim_net_$trimmed
      incr trimmed
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    set means [branch_means]
  }
  utl::info FLW 73 "$trimmed buffers ahead of early clock gates"

  # A few registers hang a level above the leaves of their branch and are
  # clocked up to 60 ps early. They move to the nearest leaf buffer.
  set members [dict create]
  foreach pin [register_clock_pins core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_branch $iterm] branch depth
    dict lappend members $branch [list $iterm $depth]
  }
  set moved 0
  dict for {branch registers} $members {
    set counts [dict create]
    foreach register $registers {
      dict incr counts [lindex $register 1]
    }
    set leaf_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set leaves {}
    foreach register $registers {
      lassign $register iterm depth
      if {$depth == $leaf_depth} {
        lappend leaves [[$iterm getNet] getFirstOutput]
      }
    }
    # Duplicates go in the order first met: sorting the objects themselves would order them by address, which
    # differs between sessions and would break ties in distance differently.
    set unique [dict create]
    foreach leaf $leaves {
      dict set unique $leaf 1
    }
    set leaves [dict keys $unique]
    foreach register $registers {
      lassign $register iterm depth
      if {$depth >= $leaf_depth} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      foreach leaf $leaves {
        lassign [$leaf getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [$nearest getNet]
      incr moved
    }
  }
  utl::info FLW 74 "$moved registers moved down to a leaf of their branch"

  # scan chains in clock order (flow/scan_order.tcl); the repair step repairs the new links' slew and load
  estimate_parasitics -placement
  source $::env(FLOW_DIR)/scan_order.tcl
  estimate_parasitics -placement
  set means [branch_means]
  dict for {branch mean} $means {
    puts [format "branch %-48s mean arrival %6.1f ps" $branch $mean]
  }

  write_db $results/4_1_tree.odb
  exit
}

file delete $reports/cts_timing.txt
set macro_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {[[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    lappend macro_pins $iterm
  }
}
if {[llength $macro_pins] == 0} {
  utl::error FLW 72 "no unclocked SRAM found on the tree database"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro taps
# Each SRAM clock pin gets a buffer of its own beside it, fed from the buffer
# of the ungated tree whose output best leads the registers' mean arrival by
# MACRO_CLOCK_LEAD at SS. A gated branch would stop the SRAM clock.
proc ungated_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found $inst
      lappend found {*}[ungated_tree $output]
    }
  }
  return $found
}

set leaf_mean [mean_leaf_arrival core_clk]
set target [expr {$leaf_mean - $::env(MACRO_CLOCK_LEAD)}]
set taps {}
foreach inst [ungated_tree $clock_net] {
  lappend taps [list $inst [pin_arrival [$inst getName]/Y]]
}

# The buffer is taken to add about 25 ps, and a micron of wire about half a
# picosecond on the tap. A second round corrects each SRAM by what the first
# one missed.
proc pick_tap {taps pin_x pin_y target} {
  global dbu
  set best ""
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + 25.0 + 0.5 * $distance - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set buffers {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap [pick_tap $taps $pin_x $pin_y $target]
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block $macro_buffer "[$macro getName]_clock_buffer"]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  set net [odb::dbNet_create $block "[$macro getName]_clock"]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend buffers $buffer
}

# The new buffers may stand on the macros' halo until legalized.
detailed_placement
estimate_parasitics -placement
foreach iterm $macro_pins buffer $buffers {
  set miss [expr {[pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] - $target}]
  if {abs($miss) > 10.0} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tap [pick_tap $taps $pin_x $pin_y [expr {$target - $miss}]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$tap findITerm Y] getNet]
  }
}
estimate_parasitics -placement

set handle [open $reports/macro_clock.txt w]
puts $handle [format "register mean arrival at SS %.1f ps, SRAM target %.1f ps" $leaf_mean $target]
set least 1e9
foreach iterm $macro_pins buffer $buffers {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set arrival [pin_arrival $name]
  set least [expr {min($least, $leaf_mean - $arrival)}]
  set tap [[[$buffer findITerm A] getNet] getName]
  puts $handle [format "%-28s from %-24s arrival %6.1f ps  lead %6.1f ps" $name $tap $arrival [expr {$leaf_mean - $arrival}]]
}
close $handle
utl::info FLW 71 [format "least SRAM clock lead at SS %.1f ps" $least]

# port budgets
# The SDC is read again now that the tree exists, so that the port delays
# count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(CTS_SDC)
check_constrained
free_scan_enable
estimate_parasitics -placement
report_stage_timing $reports/cts_timing.txt "after the tree"

# timing repair
# The port buffers are do-not-touch through placement. From here on they are
# released, since repair_timing stops (RSZ-3009) on a port net whose only load
# is do-not-touch, and buffer removal is left out of every repair so that they
# stay.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
# The scan links stitched again after the tree run up to the scan ports on the west edge: their slew and load
# are repaired first.
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns $::env(SETUP_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_stage_timing $reports/cts_timing.txt "after repair"

detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_stage_timing $reports/cts_timing.txt "after detailed placement"

global_connect
check_supplies
write_db $results/4_2_func.odb

report_cts -out_file $reports/cts.txt
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -scenes SS \
  > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > $reports/cts_hold_paths.txt
report_design_area
