#!/bin/bash
# def_short_tails.py must drop a short wire end, keep a long one, draw a short wire alone as its rectangle, and fail on a DEF without nets and on a short
# end whose coordinate it cannot resolve
set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

nets() {
  printf 'VERSION 5.8 ;\nDESIGN t ;\nNETS 2 ;\n%s\nEND NETS\nEND DESIGN\n' "$1"
}
nets '- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M1 ( 100 50 ) VIA12 ( 156750 * )
  ( 156753 * 0 ) ;
- b ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M1 ( 100 90 ) VIA12 ( 2000 * ) ( 2200 * 0 )
  NEW M2 ( 37050 121455 ) ( 37053 * 0 ) ;' > "$work/clean.def"
nets '- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M1 ( 100 50 ) VIA12 ( * 70 ) ( 104 * 0 ) ;' > "$work/unresolved.def"
printf 'VERSION 5.8 ;\nDESIGN t ;\nEND DESIGN\n' > "$work/empty.def"

status=0
if python3 scripts/def_short_tails.py "$work/clean.def" "$work/out.def"; then
  if grep -q '156753' "$work/out.def" || ! grep -q '( 2200 \* 0 )' "$work/out.def" ||
     ! grep -q 'NEW M2 ( 37050 121455 ) RECT ( -9 -9 3 9 )' "$work/out.def"; then
    echo "FAILED: clean: the short end stayed, the long one went, or the short wire is not its rectangle"
    status=1
  else
    echo "ok: clean"
  fi
else
  echo "FAILED: clean DEF rejected"
  status=1
fi
for bad in unresolved empty; do
  if python3 scripts/def_short_tails.py "$work/$bad.def" "$work/out.def"; then
    echo "FAILED: $bad passed"
    status=1
  else
    echo "ok: $bad"
  fi
done
exit $status
