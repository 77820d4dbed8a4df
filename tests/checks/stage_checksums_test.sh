#!/bin/bash
# scripts/stage_checksums.py: two equal builds compare equal; a changed stage output, a missing one, a GDS that
# differs beyond its dates and a truncated GDS each fail the comparison
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# a GDS library: HEADER, BGNLIB with dates, LIBNAME, UNITS, BGNSTR with dates, STRNAME, ENDSTR, ENDLIB
gds() {
  python3 - "$1" "$2" "$3" <<'PY'
import struct, sys
path, year, name = sys.argv[1], int(sys.argv[2]), sys.argv[3].encode()
def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data
dates = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
name += b"\0" * (len(name) % 2)
data = (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
        + record(0x0305, bytes(16)) + record(0x0502, dates) + record(0x0606, name) + record(0x0700)
        + record(0x0400))
open(path, "wb").write(data + bytes(2048 - len(data) % 2048))
PY
}

build() {
  local folder=$1 year=$2
  mkdir -p "$folder/views"
  for name in 1_synth.v 2_1_floorplan.odb 2_floorplan.odb 3_1_scan.odb 3_2_global.odb 3_place.odb 3_4_scan.odb \
      4_1_tree.odb 4_2_func.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_3_eco.odb 6_final.odb 6_final.v 6_final.def \
      views/rfc_SS.lib views/rfc_TT.lib views/rfc_FF.lib views/rfc.lef; do
    echo "content of $name" > "$folder/$name"
  done
  printf '*SPEF "IEEE 1481-1998"\n*DATE "%s"\n*DESIGN "rfc"\n' "$year" > "$folder/6_final.spef"
  gds "$folder/6_final.gds" "$year" TOP
}

expect() {
  local want=$1 label=$2
  shift 2
  python3 scripts/stage_checksums.py "$@" > "$work/out.txt" 2>&1
  local got=$?
  if { [[ $want == pass ]] && ((got == 0)); } || { [[ $want == fail ]] && ((got != 0)); }; then
    echo "ok: $label ($want): $(tail -n 1 "$work/out.txt")"
  else
    echo "WRONG: $label: expected $want, exit $got"
    cat "$work/out.txt"
    status=1
  fi
}

build "$work/a" 2026
build "$work/b" 2027
expect pass "equal builds, dates apart" compare "$work/a" "$work/b"
expect pass "list of a whole build" list "$work/a"

cp -r "$work/b" "$work/changed"
echo "other placement" > "$work/changed/3_place.odb"
expect fail "a placement that differs" compare "$work/a" "$work/changed"
grep -q "first: 3_place.odb" "$work/out.txt" || { echo "WRONG: first difference not named"; status=1; }

cp -r "$work/b" "$work/spef"
printf '*SPEF "IEEE 1481-1998"\n*DATE "2026"\n*DESIGN "other"\n' > "$work/spef/6_final.spef"
expect fail "a SPEF that differs beyond its date" compare "$work/a" "$work/spef"

cp -r "$work/b" "$work/gds"
gds "$work/gds/6_final.gds" 2027 TOQ
expect fail "a GDS that differs beyond its dates" compare "$work/a" "$work/gds"

cp -r "$work/b" "$work/short"
head -c 30 "$work/b/6_final.gds" > "$work/short/6_final.gds"
expect fail "a truncated GDS" compare "$work/a" "$work/short"

cp -r "$work/b" "$work/missing"
rm "$work/missing/views/rfc_FF.lib"
expect fail "a missing view" compare "$work/a" "$work/missing"
expect fail "list with a missing view" list "$work/missing"
expect pass "a build stopped at the tree, compared up to it" compare "$work/a" "$work/missing" --upto 4_1_tree.odb

exit $status
