# Clock arrivals and slack summaries for the back-end stages

# scan enable
# The flow leaves scan_en free, so that the shift paths into SI get their hold
# repair, which case analysis would hide. Its own paths are cut: it is a
# constant in every mode that sign-off times, and its buffer tree is far
# slower than a core_clk period.
proc free_scan_enable {} {
  set enable [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $enable
  set_false_path -from $enable
}

# latest (max) or earliest (min) arrival of a rising edge in ps, over the loaded corners
proc vertex_arrival {vertex side} {
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    return ""
  }
  return [sta::time_sta_ui $found]
}

proc pin_arrival {name {side max}} {
  sta::worst_slack_cmd max
  vertex_arrival [lindex [[get_pins $name] vertices] 0] $side
}

# register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macros} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_leaf_arrival {clock {side max}} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set total [expr {$total + [vertex_arrival [lindex [$pin vertices] 0] $side]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 80 "no register is clocked by $clock"
  }
  return [expr {$total / $count}]
}

# setup and hold at each corner, appended to a report and the log
proc report_stage_timing {file title} {
  set handle [open $file a]
  set lines [list "== $title"]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend lines [format "%-3s setup worst %8.1f tns %10.1f   hold worst %8.1f tns %10.1f ps" \
      $corner $setup $setup_total $hold $hold_total]
  }
  foreach line $lines {
    puts $handle $line
    puts $line
  }
  close $handle
}

# routed parasitics
# The kit has one set of extraction rules for every corner, so one SPEF serves
# them all; it is read into each corner by name.
proc read_spef_corners {file} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $file
  }
}

# hold slack at FF of every endpoint within slack_max ps, one line an endpoint (pin or port, slack in ps), for
# the study of how hold slack changes from one parasitic estimate to the next (scripts/hold_margin.py)
proc write_hold_slacks {file {slack_max 60}} {
  set handle [open $file w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    puts $handle [format "%s %.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
  close $handle
  utl::info FLW 159 "$count hold endpoints within $slack_max ps at FF written to [file tail $file]"
}
