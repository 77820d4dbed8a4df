#!/bin/bash
# scripts/check_floorplan.py on planted floorplan and placement faults
set -uo pipefail
cd "$(dirname "$0")/../.."

floorplan=${FLOORPLAN_DB:-build/rfc/2_floorplan.odb}
placed=${PLACED_DB:-build/rfc/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

for database in "$floorplan" "$placed"; do
  if [[ ! -f $database ]]; then
    echo "FAILED: no database $database (run make place first)"
    exit 1
  fi
done

# plant NAME SOURCE TCL: a copy of SOURCE with the edit TCL applied, as $work/NAME.odb
plant() {
  local name=$1 source=$2 edit=$3
  cat > "$work/$name.tcl" <<EOF
read_db $source
set block [ord::get_db_block]
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "\$name.u_macro\\\$" [\$inst getName]]} { return \$inst }
  }
}
$edit
write_db $work/$name.odb
EOF
  if ! openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1; then
    echo "FAILED: could not plant $name"
    sed 's/^/  /' "$work/$name.log" | tail -5
    failures=$((failures + 1))
  fi
}

# expect STATUS WORDS NAME FLOORPLAN PLACED: the check exits with STATUS and prints WORDS
expect() {
  local want=$1 words=$2 name=$3 output status
  shift 3
  output=$(openroad -no_init -no_splash -exit -python scripts/check_floorplan.py "$@" 2>&1)
  status=$?
  if [[ $status == "$want" ]] && grep -qF -- "$words" <<< "$output"; then
    echo "ok: $name"
  else
    echo "FAILED: $name (exit $status, expected $want and \"$words\")"
    grep -E "FAIL|Error|error" <<< "$output" | sed 's/^/  /' | head -8
    failures=$((failures + 1))
  fi
}

plant swapped_macros "$placed" '
set west [macro u_history_lo]
set east [macro u_colsum_lo]
$west setPlacementStatus PLACED
$east setPlacementStatus PLACED
set x [lindex [$west getLocation] 0]
$west setLocation [lindex [$east getLocation] 0] [lindex [$west getLocation] 1]
$east setLocation $x [lindex [$east getLocation] 1]'

plant turned_macro "$floorplan" '
[macro u_coef_mem] setPlacementStatus PLACED
[macro u_coef_mem] setOrient MY
[macro u_coef_mem] setPlacementStatus FIRM'

plant swapped_pins "$placed" '
proc centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set third [centre guide_data\[3\]]
set fourth [centre guide_data\[4\]]
place_pin -pin_name guide_data\[3\] -layer M5 -location $fourth -pin_size {0.024 0.192}
place_pin -pin_name guide_data\[4\] -layer M5 -location $third -pin_size {0.024 0.192}'

plant result_on_west "$floorplan" '
place_pin -pin_name result_valid -layer M4 -location {0.096 60.012} -pin_size {0.192 0.024}'

plant grown_core "$floorplan" '
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 30000}]]'

plant square_die "$floorplan" '
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2160}]]'

plant signals_on_m8 "$placed" '
$block setMaxRoutingLayer 8'

plant no_density_limit "$floorplan" '
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}'

plant cell_in_halo "$placed" '
set box [[macro u_colsum_hi] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { break }
}
$inst setLocation [expr {[$box xMin] - 540}] [expr {[$box yMin] + 27000}]'

plant two_chains "$placed" '
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  if {[llength $flops] == 4} { break }
}
foreach {port first second} [list scan_in\[0\] [lindex $flops 0] [lindex $flops 1] scan_in\[1\] [lindex $flops 2] [lindex $flops 3]] {
  set net [[$block findBTerm $port] getNet]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $net
  [$second findITerm SI] disconnect
  [$second findITerm SI] connect [[$first findITerm QN] getNet]
}'

expect 0 "check_floorplan: PASS" "the flow's databases pass" "$floorplan" "$placed"
expect 1 "FAIL macro order" "two macros swapped" "$floorplan" "$work/swapped_macros.odb"
expect 1 "FAIL macro orientation" "a macro turned away from its channel" "$work/turned_macro.odb" "$placed"
expect 1 "FAIL north pin order" "two north pins swapped" "$floorplan" "$work/swapped_pins.odb"
expect 1 "FAIL pin sides" "a stream pin on the west edge" "$work/result_on_west.odb" "$placed"
expect 1 "FAIL routing layers in the database" "signals allowed on M8" "$floorplan" "$work/signals_on_m8.odb"
expect 1 "FAIL solve region density limit" "no density limit in the solve region" "$work/no_density_limit.odb" "$placed"
expect 1 "FAIL cells clear of macro halos" "a flop inside a macro halo" "$floorplan" "$work/cell_in_halo.odb"
expect 1 "FAIL scan chains" "two chains stitched instead of sixteen" "$floorplan" "$work/two_chains.odb"
expect 1 "FAIL utilization:" "a core grown beyond the utilization target" "$work/grown_core.odb" "$placed"
expect 1 "FAIL die aspect ratio" "a die 2.16 um taller than 2:1" "$work/square_die.odb" "$placed"
DIE_ASPECT_RATIO=1.9 expect 1 "FAIL aspect setting" "a flow setting off the die aspect ratio" "$floorplan" "$placed"
CORE_UTILIZATION=60 expect 1 "FAIL utilization setting" "a flow setting off the utilization target" "$floorplan" "$placed"
exit $((failures > 0))
