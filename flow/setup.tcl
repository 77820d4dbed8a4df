# OpenROAD set-up: source it first in every stage, then read the design with load_design

set platform $::env(PLATFORM_DIR)
if {![info exists ::env(THREADS)]} {
  error "THREADS is not set; run the stages from make"
}
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# views
set flow_flavours {L R SL}
set flow_macros {fakeram_256x128 fakeram7_256x32}
set flow_corners {SS TT FF}
# A timing view is written with its one corner loaded alone.
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}

set flow_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flow_flavours {
  lappend flow_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $flow_macros {
  lappend flow_lefs $platform/lef/$macro.lef
}

# Standard cells come first, so that the session works in their ps and fF. The SRAMs have one typical view, which
# serves every corner.
set flow_libs [dict create]
foreach corner $flow_corners {
  foreach flavour $flow_flavours {
    foreach {part ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      dict lappend flow_libs $corner $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_$ending
    }
  }
  foreach macro $flow_macros {
    dict lappend flow_libs $corner $platform/lib/NLDM/$macro.lib
  }
}

if {[info exists ::env(FLOW_VIEW_LIST)]} {
  set handle [open $::env(FLOW_VIEW_LIST) w]
  puts $handle [join [concat $flow_lefs {*}[dict values $flow_libs]] \n]
  close $handle
}

# libraries and corners
foreach lef $flow_lefs {
  read_lef $lef
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib [dict get $flow_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# design, cells and parasitics
# The timer needs a linked design before dont-use cells and wire parasitics can be set, and read_db replaces the
# layer values of the LEFs read above, so all of that comes after the design is read.
proc load_design {file} {
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_verilog $file
    link_design rfc
  }

  set_dont_use $::env(DONT_USE_CELLS)

  # Clock wires take M5's resistance (19 ohm/um). The platform's estimate of 51 ohm/um is well above the M4 and M5
  # wires that carry most of the tree. The platform gives M8 and M9 no resistance, which stops drop analysis of
  # straps there, so they take the extraction rules' values.
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
