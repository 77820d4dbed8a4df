# Threshold swaps of the rfc ECO that belong to no one round: which cells are clock cells, and the hold round
# Sourced by flow/eco.tcl; it needs ::db and ::reports.

# whether a cell belongs to the clock network: it drives a clock net (tree buffers and clock gates), or it is
# combinational and a clock net feeds it (the SRAM clock buffers). Registers, clocked at their clock pin, stay
# open to the swap.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}


# hold
# An endpoint that extraction shows under ECO_HOLD_MARGIN at any corner gets a slower cell on its path: the
# driver whose worst setup slack is largest moves one threshold flavour up (SLVT to LVT, LVT to RVT), which
# keeps its outline, pins and wires. On a bare scan link that driver is the launching flop. A driver is taken
# only while its setup slack stays at least ECO_HOLD_SETUP_GUARD, far more than the flavour step costs it; clock
# cells are left as they are, and so are do-not-touch cells. Every corner is searched: the first build with
# this round (hold-1a) met hold at FF on extraction but missed it by 1.5 ps at SS on scan_in[12], whose port
# buffer drives a long wire to a late leaf.
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return ""
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Swaps, writing each to the open swap list; returns the number of cells swapped.
proc hold_swaps {handle margin guard rounds} {
  set hold_swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # The paths are read in full first: a slack query starts a new search, which frees the path ends.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      set drivers {}
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} {
          continue
        }
        lappend drivers [get_full_name $pin]
      }
      lappend paths [list [sta::time_sta_ui [$path_end slack]] $drivers]
    }
    set picks [dict create]
    foreach path $paths {
      lassign $path slack drivers
      set best ""
      foreach name $drivers {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[on_clock_net $inst] || [$inst isDoNotTouch] || [slower_twin $inst] eq "" || [dict exists $picks [$inst getName]]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $guard} {
          continue
        }
        if {$best eq "" || $setup > $best_setup} {
          set best $inst
          set best_setup $setup
        }
      }
      if {$best ne ""} {
        dict set picks [$best getName] [list $best "hold [format %.1f $slack] ps"]
      }
    }
    set count 0
    dict for {name pick} $picks {
      lassign $pick inst reason
      set twin [slower_twin $inst]
      puts $handle "hold$round $name [[$inst getMaster] getName] [$twin getName] $reason"
      $inst swapMaster $twin
      incr count
    }
    incr hold_swapped $count
    report_stage_timing $::reports/eco_timing.txt "after hold round $round, $count cells swapped to a slower flavour"
    if {$count == 0} {
      break
    }
  }
  utl::info FLW 104 "ECO: $hold_swapped cells swapped to a slower flavour for hold"
  return $hold_swapped
}
