# Mirroring of placed cells about their vertical axis, in an order fixed by the design alone
#
# The installed optimize_mirroring sorts the nets by half-perimeter wire length and walks them in that order, but
# its nets come from a map keyed by memory address, and nets of equal length keep that order. Its choice of cells
# then varies between two sessions of the same input (two builds of one commit placed cells in different
# orientations). mirror_cells does the same kind of work in an order that depends only on the design: nets by
# length, then by name; a cell is mirrored where that shortens the sum of its nets. A flip about the vertical axis
# keeps the cell on its sites, so the placement stays legal.
#
# Nets that take part: signal and clock nets of at most mirror_max_pins cell pins; the installed command leaves
# out nets of more than 100 cell pins as well. A pin's position is the centre of its shapes (else of its cell), a
# port's the centre of its placed pin.

set mirror_max_pins 100

proc mirror_net_used {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= $::mirror_max_pins}]
}

# Fills the caches: ::mirror_x, ::mirror_y and ::mirror_cell by pin key, ::mirror_pins by net name (its pin keys),
# ::mirror_cell_pins by cell name (its pin keys and their nets' names), ::mirror_ports by net name (port points).
proc mirror_read {} {
  array unset ::mirror_x
  array unset ::mirror_y
  array unset ::mirror_cell
  array unset ::mirror_pins
  array unset ::mirror_cell_pins
  array unset ::mirror_ports
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![mirror_net_used $net]} {
      continue
    }
    set name [$net getName]
    set keys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]/[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set ::mirror_x($key) $x
      set ::mirror_y($key) $y
      set ::mirror_cell($key) [$inst getName]
      lappend keys $key
      lappend ::mirror_cell_pins([$inst getName]) $key $name
    }
    set ::mirror_pins($name) $keys
    set points {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
          set box [$bpin getBBox]
          lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    set ::mirror_ports($name) $points
    lappend nets $net
  }
  return $nets
}

# half-perimeter length of a net from the caches, with the x of the pins in the dict MOVED taken from it
proc mirror_length {name {moved {}}} {
  set xmin ""
  foreach key $::mirror_pins($name) {
    if {[dict exists $moved $key]} {
      set x [dict get $moved $key]
    } else {
      set x $::mirror_x($key)
    }
    set y $::mirror_y($key)
    if {$xmin eq ""} {
      set xmin $x; set xmax $x; set ymin $y; set ymax $y
    } else {
      if {$x < $xmin} { set xmin $x } elseif {$x > $xmax} { set xmax $x }
      if {$y < $ymin} { set ymin $y } elseif {$y > $ymax} { set ymax $y }
    }
  }
  foreach {x y} $::mirror_ports($name) {
    if {$xmin eq ""} {
      set xmin $x; set xmax $x; set ymin $y; set ymax $y
    } else {
      if {$x < $xmin} { set xmin $x } elseif {$x > $xmax} { set xmax $x }
      if {$y < $ymin} { set ymin $y } elseif {$y > $ymax} { set ymax $y }
    }
  }
  if {$xmin eq ""} {
    return [list 0 {}]
  }
  return [list [expr {$xmax - $xmin + $ymax - $ymin}] [list $xmin $ymin $xmax $ymax]]
}

# total half-perimeter length of the nets that take part, in microns
proc mirror_total_length {} {
  set total 0
  foreach name [array names ::mirror_pins] {
    incr total [lindex [mirror_length $name] 0]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mirror_cells {} {
  set block [ord::get_db_block]
  mirror_read
  # nets by length, longest first, then by name
  set order {}
  foreach name [array names ::mirror_pins] {
    lassign [mirror_length $name] length box
    if {$box ne {}} {
      lappend order [list $name $length $box]
    }
  }
  set order [lsort -integer -decreasing -index 1 [lsort -ascii -index 0 $order]]
  # candidates: movable core cells with a pin on the edge of one of those boxes, in the order first met
  set candidates {}
  set seen [dict create]
  set before 0
  foreach entry $order {
    lassign $entry name length box
    incr before $length
    lassign $box xmin ymin xmax ymax
    foreach key $::mirror_pins($name) {
      set cell $::mirror_cell($key)
      if {[dict exists $seen $cell]} {
        continue
      }
      set x $::mirror_x($key)
      set y $::mirror_y($key)
      if {$x == $xmin || $x == $xmax || $y == $ymin || $y == $ymax} {
        dict set seen $cell 1
        lappend candidates $cell
      }
    }
  }
  # A candidate is mirrored where the sum of its nets' lengths falls.
  set mirrored 0
  set considered 0
  foreach cell $candidates {
    set inst [$block findInst $cell]
    if {[$inst isFixed] || ![$inst isCore] || [$inst getOrient] ni {R0 MY MX R180}} {
      continue
    }
    incr considered
    set box [$inst getBBox]
    set sum [expr {[$box xMin] + [$box xMax]}]
    set moved [dict create]
    set cell_nets [dict create]
    foreach {key name} $::mirror_cell_pins($cell) {
      dict set moved $key [expr {$sum - $::mirror_x($key)}]
      dict set cell_nets $name 1
    }
    set delta 0
    foreach name [dict keys $cell_nets] {
      incr delta [expr {[lindex [mirror_length $name $moved] 0] - [lindex [mirror_length $name] 0]}]
    }
    if {$delta < 0} {
      $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      dict for {key x} $moved {
        set ::mirror_x($key) $x
      }
      incr mirrored
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set after [mirror_total_length]
  utl::info FLW 140 [format "mirrored %d of %d candidate cells; net length %.1f um before, %.1f um after" \
    $mirrored $considered [expr {$before / double($dbu)}] $after]
}
