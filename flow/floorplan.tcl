# Floorplan of rfc
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(SETUP_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

load_design $::env(NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
read_sdc_strict $::env(SDC_FILE)
check_constrained

# outline
# The die is DIE_ASPECT_RATIO times as wide as high, and the core inside it,
# CORE_MARGIN from each edge, holds the synthesized cells and the macros at
# CORE_UTILIZATION percent. With rows of height h, n rows and aspect a, the
# core is a * (n h + 2 m) - 2 m wide and n h high; n is the whole number of
# rows whose core area comes nearest the target. For a = 2 the width
# 2 n h + 2 m is a whole number of sites, so the die is exactly 2:1.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
# core area a h^2 n^2 + 2 m h (a - 1) n = target
set qa [expr {$aspect * $row_height * $row_height}]
set qb [expr {2.0 * $margin * $row_height * ($aspect - 1.0)}]
set rows [expr {round((-$qb + sqrt($qb * $qb + 4.0 * $qa * $core_target)) / (2.0 * $qa))}]
# CORE_ROWS keeps the outline of an earlier netlist, so that the die and the pins stay as the chip has them
if {$::env(CORE_ROWS) > 0} {
  set rows $::env(CORE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set sites [expr {round(($aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]

# The margin is a whole number of rows, sites and M4 pitches, so that the
# rows and the macros' M4 pins start on their grids at the core's edges.
set die_ux [expr {$core_width + 2 * $margin}]
set die_uy [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set handle [open $reports/floorplan_size.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_target_um2 %.1f" $core_target]
puts $handle [format "core_um %.3f %.3f" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $handle [format "die_um %.3f %.3f" $die_ux $die_uy]
puts $handle [format "die_area_um2 %.1f" [expr {$die_ux * $die_uy}]]
puts $handle [format "die_aspect %.4f" [expr {$die_ux / $die_uy}]]
puts $handle [format "utilization_pct %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]
close $handle

# tracks
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 follows the cell pins: seven tracks in each row of 0.27 um.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# macros
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one macro instance for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc place_on_row {inst x orientation} {
  global core_ly
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The south row runs with the data flow from west to east. A mirrored (MY)
# macro has its pins on its east edge. A pair faces its pins across a
# channel, and back-to-back macros are kept a halo apart on each side.
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set back_gap [expr {2 * $halo}]
set west_row {
  u_pair_mem     MY channel
  u_history_lo   MY channel
  u_history_hi   R0 back
  u_colsum_lo    MY channel
  u_colsum_hi    R0 back
  u_colsum_ext   MY solve
}
set east_row {
  u_upsample_mem MY channel
  u_coef_mem     R0 edge
}

set placed {}
set back_gaps {}
set x $core_lx
foreach {name orientation after} $west_row {
  set inst [find_macro $name]
  place_on_row $inst $x $orientation
  lappend placed $inst
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  switch $after {
    channel {
      set x [snap [expr {$x + $channel}] $site_width]
    }
    back {
      set gap_lx $x
      set x [snap [expr {$x + $back_gap}] $site_width]
      lappend back_gaps [list $gap_lx $x]
    }
  }
}
set solve_lx $x

set east_width 0.0
foreach {name orientation after} $east_row {
  set width [expr {double([[[find_macro $name] getMaster] getWidth]) / $dbu}]
  set east_width [expr {$east_width + $width + ($after eq "channel" ? $channel : 0)}]
}
set x [snap [expr {$core_ux - $east_width}] $site_width]
set solve_ux $x
foreach {name orientation after} $east_row {
  set inst [find_macro $name]
  place_on_row $inst $x $orientation
  lappend placed $inst
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$x + $width}]
  if {$after eq "channel"} {
    set x [snap [expr {$x + $channel}] $site_width]
  }
}
if {$solve_ux - $solve_lx < $channel} {
  utl::error FLW 11 [format "no room for the solve region: %.1f um between the macro groups" [expr {$solve_ux - $solve_lx}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $placed]} {
  utl::error FLW 12 "the design has [llength $macros] macros, the macro row places [llength $placed]"
}
check_macros $macros

# keep-outs
# Rows are cut a halo around every macro. The gap between back-to-back
# macros gets a hard blockage as well, up to the lower of the two, so that no
# row segment survives there. Above a short macro the rows stay open.
cut_rows -halo_width_x $halo -halo_width_y $halo
set macro_top 0.0
foreach inst $macros {
  set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
}
foreach gap $back_gaps {
  lassign $gap gap_lx gap_ux
  set top $macro_top
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] >= round($gap_lx * $dbu) && [$box xMin] <= round($gap_ux * $dbu)} {
      set top [expr {min($top, double([$box yMax]) / $dbu)}]
    }
  }
  create_blockage -region [list $gap_lx $core_ly $gap_ux $top]
}

# The solve engine's multipliers gather in the macro-free region between the
# column sums and the upsampler memories. A density limit there leaves room
# for the repair buffers and keeps its routing in bounds.
create_blockage -region [list [expr {$solve_lx + $halo}] $core_ly [expr {$solve_ux - $halo}] $macro_top] \
  -max_density $::env(SOLVE_DENSITY)

# pins
source $::env(FLOW_DIR)/pins.tcl

write_db $results/2_1_floorplan.odb
report_design_area
