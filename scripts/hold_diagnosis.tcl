# Endpoints, clock leaves and slack before repair of the hold buffers of one rfc stage (func, shift or route)
# Usage: HOLD_BUILD=build/rfc HOLD_STAGE=shift HOLD_OUT=DIR openroad -no_init -exit -threads 4 scripts/hold_diagnosis.tcl

proc fail {message} {
  utl::error FLW 200 "hold_diagnosis: $message"
}

foreach name {HOLD_BUILD HOLD_STAGE HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set build [file normalize $::env(HOLD_BUILD)]
set stage $::env(HOLD_STAGE)
set out [file normalize $::env(HOLD_OUT)]
# Nothing is written beside the databases, since the build folder may belong to another job.
if {[string first $build/ $out/] == 0} {
  fail "HOLD_OUT $out lies inside the build folder $build"
}

# make's settings, for a run outside make
set repo [file normalize [file join [file dirname [info script]] ..]]
set defaults [dict create \
  FLOW_DIR $repo/flow \
  SETUP_TCL $repo/flow/setup.tcl \
  PLATFORM_DIR [file normalize $build/../platform/asap7] \
  THREADS 4 \
  DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} \
  SCAN_ENABLE_PORT scan_en \
  CTS_SDC $repo/constraints/rfc_func.sdc \
  SHIFT_SDC $repo/constraints/rfc_shift.sdc \
  HOLD_MARGIN 5 \
  SHIFT_HOLD_MARGIN 20 \
  ROUTE_HOLD_MARGIN 25]
dict for {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# stages
# earlier database, later database, SDC, scan enable released, margin
set stages [dict create \
  func [list 4_1_tree 4_2_func $::env(CTS_SDC) 1 $::env(HOLD_MARGIN)] \
  shift [list 4_2_func 4_cts $::env(SHIFT_SDC) 0 $::env(SHIFT_HOLD_MARGIN)] \
  route [list 4_cts 5_1_grt $::env(CTS_SDC) 1 $::env(ROUTE_HOLD_MARGIN)]]
if {![dict exists $stages $stage]} {
  fail "HOLD_STAGE is $stage, not one of [dict keys $stages]"
}
lassign [dict get $stages $stage] earlier later sdc release margin
foreach file [list $build/$earlier.odb $build/$later.odb $build/scan_chains.txt $sdc] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}

# The timer has no query for a clock's uncertainty, so the hold value is read from the SDC itself.
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set_clock_uncertainty -hold (\S+) } $sdc_text -> uncertainty]} {
  fail "$sdc sets no hold uncertainty"
}

source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(SETUP_TCL)
file mkdir $out

# helpers
proc plain {name} {
  string map {\\ {}} $name
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc one {value} {
  if {$value eq "-"} {
    return -
  }
  format %.1f $value
}

proc is_buffer {master} {
  expr {![$master isBlock] && [string match BUF* [$master getName]]}
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# class and detail of an input pin, or "logic" where the endpoint lies beyond it
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    return [list sram [regsub {\[\d+\]$} $pin {}]]
  }
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    switch -- $pin {
      SI {return {scan SI}}
      D {return {data D}}
      RESETN - SETN {return [list reset $pin]}
    }
    fail "hold buffer reaches [pin_name $iterm] of $cell"
  }
  if {[string match ICG* $cell] && $pin in {ENA SE}} {
    return [list other "clock gate $pin"]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      fail "hold buffer reaches [pin_name $iterm] of $cell, a clocked cell of no known kind"
    }
  }
  return {logic {}}
}

# worst hold path end to or through an object, at FF or over every scene
proc worst_path {option object {scenes FF}} {
  set worst ""
  set found [expr {$scenes eq "all" ? [find_timing_paths $option $object -path_delay min] \
    : [find_timing_paths $option $object -path_delay min -scenes $scenes]}]
  foreach path_end $found {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc endpoint_object {name type} {
  expr {$type eq "port" ? [get_ports $name] : [get_pins $name]}
}

# early and late arrival of the rising clock edge at a register's clock pin at FF, in ps
proc clock_times {pin} {
  set times {}
  foreach side {min max} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "FF" || ![string match "*(clock prop)*" [$path tag]]} {
        continue
      }
      set time [ps [$path arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      fail "no propagated clock at FF on [get_full_name $pin]"
    }
    lappend times $found
  }
  return $times
}

# Path pins run from the endpoint back to the clock source, so the launch register's clock pin follows its
# output, and the clock leaf is the first cell output after the clock pin.
proc clock_pin_after {path start} {
  set pins [$path pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  if {$index < 0 || $index + 1 >= [llength $pins]} {
    fail "no clock pin after $start on its path"
  }
  return [lindex $pins [expr {$index + 1}]]
}

proc leaf_of {path clock_pin} {
  set names [lmap pin [$path pins] {get_full_name $pin}]
  set index [lsearch -exact $names [get_full_name $clock_pin]]
  foreach pin [lrange [$path pins] [expr {$index + 1}] end] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      return [get_full_name [$pin instance]]
    }
  }
  return -
}

# endpoints a buffer serves
# The walk goes on through buffers of any kind. A buffer that feeds logic serves the endpoint of the worst hold
# path at FF through that logic pin, found while the buffers are still in.
proc served {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [plain [$bterm getName]] net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer [$load getMaster]]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      if {[lindex [pin_kind $iterm] 0] ne "logic"} {
        lappend found [list pin [pin_name $iterm] net]
        continue
      }
      set path_end [worst_path -through [get_pins [pin_name $iterm]]]
      if {$path_end eq ""} {
        fail "no hold path at FF through [pin_name $iterm], fed by [$inst getName]"
      }
      set type [expr {[$path_end is_output_delay] ? "port" : "pin"}]
      lappend found [list $type [get_full_name [$path_end pin]] logic]
    }
  }
  if {[llength $found] == 0} {
    fail "[$inst getName] feeds no endpoint"
  }
  return $found
}

# instances of the earlier database
set other [odb::dbDatabase_create]
odb::read_db $other $build/$earlier.odb
set known [dict create]
foreach inst [[[$other getChip] getBlock] getInsts] {
  dict set known [$inst getName] 1
}
odb::dbDatabase_destroy $other

# later database, timed as the stage timed it
load_design $build/$later.odb
set ::clock_tree_built 1
read_sdc_strict $sdc
if {$release} {
  free_scan_enable
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $known [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  fail "$later.odb has no hold buffer that $earlier.odb lacks"
}
utl::info FLW 201 "[llength $buffers] hold buffers added from $earlier.odb to $later.odb"
file delete $out/timing.txt
report_stage_timing $out/timing.txt "$later.odb as written, [file tail $sdc], placement estimate"

# scan chains
# scan_chains.txt names each chain's flops from scan_in to scan_out, without the netlist's escapes.
set predecessor [dict create]
set position [dict create]
set handle [open $build/scan_chains.txt]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set chain [lindex $line 0]
  set previous "scan_in\[$chain\]"
  set index 0
  foreach flop [lrange $line 1 end] {
    dict set predecessor $flop $previous
    dict set position $flop [list $chain $index]
    set previous $flop
    incr index
  }
}
close $handle
if {[dict size $predecessor] == 0} {
  fail "$build/scan_chains.txt lists no flop"
}

# buffer to endpoints
set handle [open $out/buffers.tsv w]
puts $handle [join {buffer master endpoints via} \t]
set served_count [dict create]
set endpoint_type [dict create]
foreach inst $buffers {
  set ends {}
  set vias {}
  foreach item [served $inst] {
    lassign $item type name via
    if {$name in $ends} {
      continue
    }
    if {$type eq "pin" && [get_pins -quiet $name] eq ""} {
      fail "[$inst getName] serves $name, which the timer does not find"
    }
    lappend ends $name
    lappend vias $via
    dict incr served_count $name
    dict set endpoint_type $name $type
  }
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [join $ends ,] [join $vias ,]] \t]
}
close $handle

# stage's buffers out
# remove_buffers with no instance removes every buffer of the block, the clock tree's too. It takes the names
# as separate words, and a single word holding the whole list matches no cell and so counts as none. The
# names are therefore spread, checked before, and counted after.
set names [lmap inst $buffers {$inst getName}]
if {[llength $names] == 0} {
  fail "empty list for remove_buffers"
}
if {[llength [get_cells $names]] != [llength $names]} {
  fail "the timer finds [llength [get_cells $names]] of [llength $names] hold buffers"
}
set count [llength [$block getInsts]]
remove_buffers {*}$names
set removed [expr {$count - [llength [$block getInsts]]}]
if {$removed != [llength $names]} {
  fail "remove_buffers took out $removed instances for [llength $names] hold buffers"
}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    fail "$name is still in the block after remove_buffers"
  }
}
utl::info FLW 202 "removed $removed hold buffers of $later.odb"
estimate_parasitics -placement
report_stage_timing $out/timing.txt "$later.odb without its [llength $names] hold buffers, placement estimate"

# endpoints without the buffers
# Every scan link is timed, buffered or not, so that the stage's buffered links can be set against the rest.
set endpoints [dict keys $served_count]
dict for {flop previous} $predecessor {
  set name "$flop/SI"
  if {![dict exists $served_count $name]} {
    lappend endpoints $name
    dict set endpoint_type $name pin
  }
}

set columns {stage endpoint class detail buffers launch launch_leaf launch_early launch_mid capture capture_leaf
  capture_late capture_mid crpr hold_time data_delay slack_ff worst_slack worst_scene chain link}
set handle [open $out/endpoints.tsv w]
puts $handle [join $columns \t]
sta::worst_slack_cmd max
set unclassified {}
foreach name $endpoints {
  set type [dict get $endpoint_type $name]
  set row [dict create stage $stage endpoint $name chain - link -]
  dict set row buffers [expr {[dict exists $served_count $name] ? [dict get $served_count $name] : 0}]
  if {$type eq "port"} {
    lassign {other "output port"} class detail
  } else {
    lassign [pin_kind [sta::sta_to_db_pin [get_pins $name]]] class detail
  }
  set path_end [worst_path -to [endpoint_object $name $type]]
  if {$path_end eq ""} {
    lappend unclassified "$name ($class): no hold path at FF once the buffers are out"
    continue
  }

  # launch and capture
  set path [$path_end path]
  set start [[$path start_path] pin]
  if {[$start is_top_level_port]} {
    set launch [get_full_name $start]
    set launch_early [ps [[$path start_path] arrival]]
    lassign {- -} launch_leaf launch_mid
  } else {
    set launch [get_full_name [$start instance]]
    set launch_clock [clock_pin_after $path [get_full_name $start]]
    set launch_leaf [leaf_of $path $launch_clock]
    lassign [clock_times $launch_clock] launch_early launch_late
    set launch_mid [expr {($launch_early + $launch_late) / 2}]
  }
  set target [$path_end target_clk_path]
  if {$target eq "NULL" || $target eq ""} {
    lassign {- - - - -} capture capture_leaf capture_late capture_mid crpr
  } else {
    set capture_clock [$target pin]
    set capture [get_full_name [$capture_clock instance]]
    set capture_leaf [leaf_of $target $capture_clock]
    set capture_late [ps [$target arrival]]
    lassign [clock_times $capture_clock] capture_early capture_latest
    set capture_mid [expr {($capture_early + $capture_latest) / 2}]
    set crpr [expr {$capture_late + $uncertainty + [ps [$path_end margin]] - [ps [$path_end data_required_time]]}]
  }
  dict set row hold_time [one [ps [$path_end margin]]]
  dict set row data_delay [one [expr {[ps [$path_end data_arrival_time]] - $launch_early}]]
  dict set row slack_ff [one [ps [$path_end slack]]]

  # scan links
  # An SI pin must be fed by its chain's predecessor, which is the scan_in port for the first flop.
  if {$class eq "scan"} {
    set flop [plain [lindex [split $name /] 0]]
    if {![dict exists $predecessor $flop]} {
      lappend unclassified "$name: the flop is in no chain of scan_chains.txt"
      continue
    }
    lassign [dict get $position $flop] chain link
    dict set row chain $chain
    dict set row link $link
    if {[plain $launch] ne [dict get $predecessor $flop]} {
      lappend unclassified "$name: launched from $launch, chain predecessor [dict get $predecessor $flop]"
      continue
    }
    if {[string match scan_in* $launch]} {
      lassign {other "scan_in port"} class detail
    }
  }

  # functional launch
  # In shift mode core_rst_n may reach D pins through the reset logic, and those paths count with the resets.
  if {$class eq "data"} {
    if {$launch eq "core_rst_n"} {
      lassign {reset "D from core_rst_n"} class detail
    } elseif {[$start is_top_level_port]} {
      set detail "D from a port"
    } elseif {[[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
      set detail "D from an SRAM"
    } else {
      set detail "D from a register"
    }
  }

  foreach key {class detail launch launch_leaf capture capture_leaf} {
    dict set row $key [set $key]
  }
  foreach key {launch_early launch_mid capture_late capture_mid crpr} {
    dict set row $key [one [set $key]]
  }

  # A new search frees the path ends of the last one, so the worst over every scene comes last.
  set worst [worst_path -to [endpoint_object $name $type] all]
  dict set row worst_slack [one [ps [$worst slack]]]
  dict set row worst_scene [lindex [[$worst path] tag] 1]
  puts $handle [join [lmap column $columns {dict get $row $column}] \t]
}
close $handle

if {[llength $unclassified] > 0} {
  foreach line [lrange $unclassified 0 19] {
    puts "unclassified: $line"
  }
  fail "[llength $unclassified] endpoints could not be classified"
}

set handle [open $out/stage.txt w]
foreach {key value} [list stage $stage build $build earlier $earlier.odb later $later.odb sdc $sdc \
  scan_enable_released $release margin $margin uncertainty $uncertainty buffers [llength $names] \
  endpoints [llength $endpoints]] {
  puts $handle "$key $value"
}
close $handle
utl::info FLW 203 "[llength $endpoints] endpoints written to $out/endpoints.tsv"
