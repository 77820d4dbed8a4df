# Latest arrival of scan_en and test_mode at their loads, at SS on the final layout's SPEF
# Usage: openroad -no_init -no_splash -exit scripts/test_input_arrival.tcl (make test-input-arrival)
# Reads PLATFORM_DIR, FLOW_DIR, RESULTS_DIR, REPORTS_DIR and SDC_FILE.

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/timing.tcl
source $platform/liberty_suppressions.tcl
foreach flavour {L R SL} {
  foreach {part ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_SS_nldm_$ending
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# both pins switching at the core_clk edge at the port
# Case analysis holds them constant in every timed mode, so it is lifted here, and the arrival counts from the pin.
set report [open $::env(REPORTS_DIR)/test_input_arrival.txt w]
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_input_delay 0 -clock core_clk [get_ports $port]
}
sta::worst_slack_cmd max

proc latest_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

foreach port {scan_en test_mode} {
  set latest ""
  set latest_pin ""
  set loads 0
  foreach pin [all_fanout -from [get_ports $port] -endpoints_only -flat] {
    set arrival [latest_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    incr loads
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$loads == 0} {
    puts stderr "test_input_arrival: no timed load of $port"
    exit 1
  }
  set line [format "%-10s %6d loads  latest arrival %8.1f ps at %s (SS)" $port $loads $latest $latest_pin]
  puts $line
  puts $report $line
}
close $report
