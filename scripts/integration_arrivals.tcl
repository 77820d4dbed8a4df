# Latest arrivals at SS on the final layout's SPEF: core_rst_n at the readies, scan_en and test_mode at their loads
# Usage: openroad -no_init -no_splash -exit scripts/integration_arrivals.tcl (make integration-arrivals)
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
set report [open $::env(REPORTS_DIR)/integration_arrivals.txt w]

proc report_line {line} {
  puts $line
  puts $::report $line
}

# core_rst_n to the readies, with the functional case analysis
# The paths run through the reset synchronizer's asynchronous set, an arc that the timer leaves out by default.
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach port {guide_ready compose_ready} {
  set path_ends [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -path_delay max]
  if {[llength $path_ends] == 0} {
    puts stderr "integration_arrivals: no path from core_rst_n to $port"
    exit 1
  }
  set arrival [sta::time_sta_ui [[[lindex $path_ends 0] path] arrival]]
  report_line [format "%-13s latest arrival from core_rst_n %8.1f ps (SS)" $port $arrival]
}

# scan_en and test_mode switching at a core_clk edge at the port
# Case analysis holds them constant in every timed mode, so it is lifted here, and the arrival counts from the pin.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_input_delay 0 -clock core_clk [get_ports $port]
}
sta::worst_slack_cmd max

foreach port {scan_en test_mode} {
  set latest ""
  set latest_pin ""
  set path_ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1]
  foreach path_end $path_ends {
    set arrival [sta::time_sta_ui [[$path_end path] arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name [[$path_end path] pin]]
    }
  }
  if {[llength $path_ends] == 0} {
    puts stderr "integration_arrivals: no timed load of $port"
    exit 1
  }
  report_line [format "%-13s %6d endpoints, latest arrival %8.1f ps at %s (SS)" $port [llength $path_ends] $latest \
                 $latest_pin]
}
close $report
