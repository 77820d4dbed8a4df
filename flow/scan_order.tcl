# Scan chains of rfc stitched again once the tree is built, in clock order
#
# Sourced by the tree step of flow/cts.tcl after the tree and its trims, with the design and the SDC loaded. The
# chains that flow/scan_stitch.tcl stitched by location before the tree cross from one clock leaf to the next
# at random, and a link whose capture flop is clocked later than its launch flop needs a hold buffer. Here each
# core chain takes the flops of one region of the core, region by region in rows of SCAN_REGION_COLUMNS, so
# that the chains keep nearly equal lengths. Inside a chain the flops of one leaf (the clock buffer or gate that
# drives their clock pins) are neighbours, and the leaves follow one another from the latest clock arrival at
# FF to the earliest, so that every link that crosses leaves is captured no later than it is launched, except
# the links to and from the two flops nearest the mean arrival that head and end each chain. Chain 15 keeps the
# fabric_clk flops. The scan ports, their buffers and scan_chains.txt keep their names and format.

# early and late arrival of the rising clock edge at a clock pin at FF, in ps
proc ff_clock_times {pin} {
  set times {}
  foreach side {min max} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "FF" || ![string match "*(clock prop)*" [$path tag]]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      utl::error FLW 150 "no propagated clock at FF on [get_full_name $pin]"
    }
    lappend times $found
  }
  return $times
}

# the instance that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 151 "scan flop [$inst getName] has no clock driver"
  }
  return [[$net getFirstOutput] getInst]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Orders one chain's units: leaves from the latest mean arrival at FF to the earliest, and inside a leaf the
# nearest unit next, starting from the point given. The first unit of a chain is a single flop.
proc clock_order {units start} {
  global unit_leaf leaf_arrival
  set by_leaf [dict create]
  foreach unit $units {
    dict lappend by_leaf [dict get $unit_leaf $unit] $unit
  }
  set leaves [lsort -command {apply {{a b} {
    global leaf_arrival
    set late [expr {[dict get $leaf_arrival $b] - [dict get $leaf_arrival $a]}]
    expr {$late > 0 ? 1 : ($late < 0 ? -1 : [string compare $a $b])}
  }}} [dict keys $by_leaf]]
  set order {}
  set point $start
  foreach leaf $leaves {
    set left [dict get $by_leaf $leaf]
    while {[llength $left] > 0} {
      set best -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        set unit [lindex $left $index]
        if {[llength $order] == 0 && [llength $unit] > 1} {
          continue
        }
        set reach [distance $point [[lindex $unit 0] getLocation]]
        if {$best < 0 || $reach < $best_reach} {
          set best $index
          set best_reach $reach
        }
      }
      if {$best < 0} {
        utl::error FLW 152 "the first leaf of a chain, $leaf, holds synchronizer stages alone"
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $unit
      set point [[lindex $unit end] getLocation]
    }
  }
  return $order
}

set scan_block [ord::get_db_block]
set scan_units [scan_units $scan_block]

# leaf and arrival at FF of every scan flop; a unit belongs to the leaf of its first flop
sta::worst_slack_cmd max
set unit_leaf [dict create]
set flop_leaf [dict create]
set flop_arrival [dict create]
set leaf_sum [dict create]
set leaf_points [dict create]
foreach unit [concat [dict get $scan_units core] [dict get $scan_units fabric]] {
  foreach inst $unit {
    set leaf [[clock_leaf $inst] getName]
    lassign [ff_clock_times [get_pins "[$inst getName]/CLK"]] early late
    set arrival [expr {($early + $late) / 2.0}]
    dict set flop_leaf $inst $leaf
    dict set flop_arrival $inst $arrival
    dict lappend leaf_sum $leaf $arrival
    dict lappend leaf_points $leaf [$inst getLocation]
  }
  dict set unit_leaf $unit [dict get $flop_leaf [lindex $unit 0]]
}
set domain_mean [dict create]
foreach name {core fabric} {
  set times [lmap inst [concat {*}[dict get $scan_units $name]] {dict get $flop_arrival $inst}]
  dict set domain_mean $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set leaf_arrival [dict create]
set leaf_x [dict create]
set leaf_y [dict create]
dict for {leaf times} $leaf_sum {
  dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set points [dict get $leaf_points $leaf]
  dict set leaf_x $leaf [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  dict set leaf_y $leaf [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

# Chain ends
# The first and last flop of a chain face the scan ports, whose budgets count from the registers' mean arrival,
# and sign-off holds every port register within 50 ps of that mean. In clock order a chain would start on its
# latest leaf and end on its earliest: on the first build so ordered (hold-1a) four such flops lay up to 53 ps
# from the mean at SS, and a scan_in path missed hold at SS by 1 ps. So the single flop nearest the mean
# arrival heads the chain and the unit whose last flop is nearest it ends the chain. Their two links into and
# out of the ordered leaves are captured later than launched, and the hold repair buffers them.
# Used for the fabric chain, whose flops all lie near their mean.
proc port_ends {order mean} {
  global flop_arrival
  set head -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    set unit [lindex $order $index]
    if {[llength $unit] > 1} {
      continue
    }
    set off [expr {abs([dict get $flop_arrival [lindex $unit 0]] - $mean)}]
    if {$head < 0 || $off < $head_off} {
      set head $index
      set head_off $off
    }
  }
  if {$head < 0} {
    utl::error FLW 160 "a chain holds synchronizer stages alone"
  }
  set first [lindex $order $head]
  set order [lreplace $order $head $head]
  set tail -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    set off [expr {abs([dict get $flop_arrival [lindex $order $index end]] - $mean)}]
    if {$tail < 0 || $off < $tail_off} {
      set tail $index
      set tail_off $off
    }
  }
  set last [lindex $order $tail]
  set order [lreplace $order $tail $tail]
  return [concat [list $first] $order [list $last]]
}

# regions
# The core units are sorted by the centre of their leaf, so that a leaf is split between two chains only
# where a cut falls inside it.
proc leaf_key {unit axis} {
  global unit_leaf leaf_x leaf_y
  set leaf [dict get $unit_leaf $unit]
  if {$axis eq "x"} {
    return [list [dict get $leaf_x $leaf] $leaf]
  }
  return [list [dict get $leaf_y $leaf] $leaf]
}
proc by_leaf_centre {axis units} {
  set keyed [lmap unit $units {list [leaf_key $unit $axis] [lindex [[lindex $unit 0] getLocation] 0] $unit}]
  set keyed [lsort -command {apply {{a b} {
    set c [expr {[lindex $a 0 0] - [lindex $b 0 0]}]
    if {$c != 0} { return [expr {$c > 0 ? 1 : -1}] }
    set c [string compare [lindex $a 0 1] [lindex $b 0 1]]
    if {$c != 0} { return $c }
    expr {[lindex $a 1] - [lindex $b 1]}
  }}} $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set core_chain_count [expr {$::env(SCAN_CHAINS) - 1}]
set columns $::env(SCAN_REGION_COLUMNS)
if {$core_chain_count % $columns != 0} {
  utl::error FLW 153 "$core_chain_count core chains do not fill rows of $columns regions"
}
set rows [expr {$core_chain_count / $columns}]

# core chain ends
# A region lying wholly on early or late leaves has no flop near the mean arrival: in build hold-2, which took
# the ends from each chain's own region, chain 11 began on a flop 38.5 ps after the ports' reference at FF and
# its scan_in path missed hold by 0.3 ps at FF after the ECO. So the ends of the core chains come from the
# whole core: the single flops nearest the mean arrival form a pool of SCAN_END_POOL per end, and each chain
# takes the pool flop nearest its scan_in buffer as its head and the one nearest its scan_out buffer as its
# tail. They leave the regions before these are cut, so the chains keep equal lengths.
set pool_keyed {}
foreach unit [dict get $scan_units core] {
  if {[llength $unit] == 1} {
    lappend pool_keyed [list [expr {abs([dict get $flop_arrival [lindex $unit 0]] - [dict get $domain_mean core])}] \
      [[lindex $unit 0] getName] $unit]
  }
}
set pool_keyed [lsort -real -index 0 [lsort -index 1 $pool_keyed]]
set pool [lmap item [lrange $pool_keyed 0 [expr {2 * $core_chain_count * $::env(SCAN_END_POOL) - 1}]] {lindex $item 2}]
proc nearest_unit {pool point} {
  set best -1
  for {set index 0} {$index < [llength $pool]} {incr index} {
    set reach [distance $point [[lindex $pool $index 0] getLocation]]
    if {$best < 0 || $reach < $best_reach} {
      set best $index
      set best_reach $reach
    }
  }
  return $best
}
set chain_ends {}
set taken [dict create]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set in_buffer [$scan_block findInst "scan_in_buffer_$chain"]
  set out_buffer [port_driver [$scan_block findBTerm "scan_out\[$chain\]"]]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 161 "chain $chain has no scan port buffers from the stitching before the tree"
  }
  set head [nearest_unit $pool [$in_buffer getLocation]]
  set first [lindex $pool $head]
  set pool [lreplace $pool $head $head]
  set tail [nearest_unit $pool [$out_buffer getLocation]]
  set last [lindex $pool $tail]
  set pool [lreplace $pool $tail $tail]
  lappend chain_ends [list $first $last]
  dict set taken $first 1
  dict set taken $last 1
}
set core_rest {}
foreach unit [dict get $scan_units core] {
  if {![dict exists $taken $unit]} {
    lappend core_rest $unit
  }
}

set regions {}
foreach row [cut [by_leaf_centre y $core_rest] $rows] {
  lappend regions {*}[cut [by_leaf_centre x $row] $columns]
}
lappend regions [dict get $scan_units fabric]

# restitching
set order_chains {}
set chain 0
foreach region $regions {
  set in_buffer [$scan_block findInst "scan_in_buffer_$chain"]
  if {$in_buffer eq "NULL"} {
    utl::error FLW 154 "no scan_in_buffer_$chain from the stitching before the tree"
  }
  if {$chain < $core_chain_count} {
    lassign [lindex $chain_ends $chain] first last
    lappend order_chains [concat [list $first] [clock_order $region [$in_buffer getLocation]] [list $last]]
  } else {
    lappend order_chains [port_ends [clock_order $region [$in_buffer getLocation]] [dict get $domain_mean fabric]]
  }
  incr chain
}

set chain 0
set dropped_nets [dict create]
foreach order $order_chains {
  set flops [concat {*}$order]
  set previous [[[$scan_block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    dict set dropped_nets [[$si getNet] getName] 1
    $si disconnect
    $si connect $previous
    set previous [qn_net $inst]
  }
  set driver [port_driver [$scan_block findBTerm "scan_out\[$chain\]"]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 155 "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  dict set dropped_nets [[$input getNet] getName] 1
  $input disconnect
  $input connect $previous
  incr chain
}

# Buffers that served only the old links now drive nothing: they go, and so does a buffer that fed only them.
# Nets are taken by name in the order the chains met them, so that the block's object ids stay repeatable.
set removed 0
set names [dict keys $dropped_nets]
while {[llength $names] > 0} {
  set next [dict create]
  foreach name $names {
    set net [$scan_block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      dict set next [$input_net getName] 1
    }
  }
  set names [dict keys $next]
}
utl::info FLW 156 "$removed buffers of the chains before the tree removed"

# chain list for the scan shift simulation, replacing the list of the stitching before the tree
set handle [open $results/scan_chains.txt w]
puts $handle "# generated by flow/scan_order.tcl: chain (scan_in and scan_out bit), then its flops from scan_in to scan_out"
set chain 0
foreach order $order_chains {
  set names [lmap inst [concat {*}$order] {string map {\\ {}} [$inst getName]}]
  puts $handle "$chain [join $names { }]"
  incr chain
}
close $handle

# report: per chain its flops, leaves, links across leaves, links captured later than launched (midway
# arrivals at FF) and the wire between flops
set handle [open $reports/scan_order.txt w]
puts $handle "# chains in clock order after the tree; arrivals are midway (early and late) at FF, in ps"
set total_cross 0
set total_late 0
set lengths {}
set chain 0
foreach order $order_chains {
  set flops [concat {*}$order]
  lappend lengths [llength $flops]
  set cross 0
  set late 0
  set worst 0.0
  set wire 0
  set leaves [dict create]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    dict set leaves [dict get $flop_leaf $inst] 1
    if {$index == 0} {
      continue
    }
    set last [lindex $flops [expr {$index - 1}]]
    set wire [expr {$wire + [distance [$last getLocation] [$inst getLocation]]}]
    if {[dict get $flop_leaf $last] ne [dict get $flop_leaf $inst]} {
      incr cross
      set later [expr {[dict get $flop_arrival $inst] - [dict get $flop_arrival $last]}]
      if {$later > 0} {
        incr late
        set worst [expr {max($worst, $later)}]
      }
    }
  }
  incr total_cross $cross
  incr total_late $late
  set mean [dict get $domain_mean [expr {$chain < $core_chain_count ? "core" : "fabric"}]]
  puts $handle [format "chain %2d  %5d flops  %4d leaves  %4d links across leaves  %3d captured later (most %.1f ps)  %8.1f um between flops  ends %+.1f %+.1f ps from the mean" \
    $chain [llength $flops] [dict size $leaves] $cross $late $worst [expr {$wire / double([$scan_block getDbUnitsPerMicron])}] \
    [expr {[dict get $flop_arrival [lindex $flops 0]] - $mean}] [expr {[dict get $flop_arrival [lindex $flops end]] - $mean}]]
  incr chain
}
close $handle
utl::info FLW 157 "restitched [llength $order_chains] chains of [join $lengths {, }] flops in clock order:\
 $total_cross links across leaves, $total_late of them captured later than launched"
set flop_total [dict size $flop_leaf]
if {[tcl::mathop::+ {*}$lengths] != $flop_total} {
  utl::error FLW 158 "the chains hold [tcl::mathop::+ {*}$lengths] of $flop_total scan flops"
}
