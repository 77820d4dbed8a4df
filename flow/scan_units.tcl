# Scan flops of rfc, their clock domains and their shift units, for the stitching before and after the tree

# clock sinks
# Each clock port reaches its flops through clock gates, and once the tree is
# built through its buffers as well.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet]]
        }
      }
    } elseif {[$inst findITerm SI] ne "NULL"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

# synchronizers
# A first stage always shifts straight into its own second stage. It then
# feeds that flop alone in every mode, and is never the first or last flop of
# a chain.
proc next_stage {inst} {
  set found {}
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      lappend found $load
    } elseif {[string match INV* [[$load getMaster] getName]] || [string match BUF* [[$load getMaster] getName]]} {
      set out [[$load findITerm Y] getNet]
      foreach inner [$out getITerms] {
        if {[[$inner getMTerm] getName] eq "D"} {
          lappend found [$inner getInst]
        }
      }
    }
  }
  return $found
}

# Shift units of each domain: a synchronizer's two stages, in shift order, or one flop. Returns a dict from
# "core" and "fabric" to lists of units, in the block's instance order.
proc scan_units {block} {
  set domain [dict create]
  foreach {clock name} {core_clk core fabric_clk fabric} {
    foreach inst [clock_sinks [[$block findBTerm $clock] getNet]] {
      dict set domain [$inst getName] $name
    }
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {![dict exists $domain [$inst getName]]} {
      utl::error FLW 61 "scan flop [$inst getName] is reached by neither clock"
    }
    lappend scan_flops $inst
  }

  set paired [dict create]
  set units [dict create core {} fabric {}]
  foreach inst $scan_flops {
    if {![string match *first_stage* [$inst getName]]} {
      continue
    }
    set second [next_stage $inst]
    if {[llength $second] != 1 || [[lindex $second 0] findITerm SI] eq "NULL"} {
      utl::error FLW 62 "synchronizer stage [$inst getName] does not feed exactly one scan flop"
    }
    dict set paired [$inst getName] 1
    dict set paired [[lindex $second 0] getName] 1
    dict lappend units [dict get $domain [$inst getName]] [list $inst [lindex $second 0]]
  }
  foreach inst $scan_flops {
    if {![dict exists $paired [$inst getName]]} {
      dict lappend units [dict get $domain [$inst getName]] [list $inst]
    }
  }
  return $units
}

proc unit_x {unit} {
  lindex [[lindex $unit 0] getLocation] 0
}
proc unit_y {unit} {
  lindex [[lindex $unit 0] getLocation] 1
}
proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

# Cut units sorted by one key into parts of nearly equal flop count.
proc cut {units parts} {
  set total [unit_size $units]
  set groups {}
  set group {}
  set taken 0
  foreach unit $units {
    lappend group $unit
    incr taken [llength $unit]
    if {[llength $groups] < $parts - 1 && $taken >= $total * ([llength $groups] + 1) / double($parts)} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

# stitching
# SDFH has only QN, so each flop passes its inverted state on and a chain of
# odd length inverts.
proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
