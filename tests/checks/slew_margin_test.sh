#!/bin/bash
# scripts/slew_margin.py on planted slew reports: a good pair, an unread line, no header, no pin, two floors
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect.sh

script=scripts/slew_margin.py
work=build/checks/slew_margin_test
failures=0

rm -rf "$work"
mkdir -p "$work"

# expect STATUS WORDS NAME ROUTED EXTRACTED: the script exits with STATUS and prints WORDS
expect() { expect_run "$1" "$2" "$3" python3 "$script" "$4" "$5" 320 30; }

# report FLOOR PIN:SLEW...: a report_check_types -max_slew -violators listing
report() {
  local floor=$1
  shift
  printf 'max slew\n\nPin                                    Limit    Slew   Slack\n'
  printf -- '------------------------------------------------------------\n'
  for entry in "$@"; do
    printf '%-38s %7.2f %7.2f %7.2f (VIOLATED)\n' "${entry%%:*}" "$floor" "${entry#*:}" \
      "$(python3 -c "print($floor - ${entry#*:})")"
  done
  echo
}

report 120 a/A:230.0 b/B:200.0 > "$work/routed.txt"
report 120 a/A:330.0 b/B:290.0 c/C:150.0 > "$work/extracted.txt"
expect 0 "    280 ps          2      200.0 ps                37.5%" "good pair" "$work/routed.txt" "$work/extracted.txt"

{ cat "$work/extracted.txt"; echo "a/Z 120.00 bad"; } > "$work/unread.txt"
expect 1 "unread line" "unread line" "$work/routed.txt" "$work/unread.txt"

tail -n +2 "$work/extracted.txt" > "$work/headless.txt"
expect 1 "no 'max slew' header" "no header" "$work/routed.txt" "$work/headless.txt"

report 120 > "$work/empty.txt"
expect 1 "no pin" "no pin" "$work/routed.txt" "$work/empty.txt"

report 150 a/A:330.0 > "$work/floor.txt"
expect 1 "floors of 120.0 and 150.0" "two floors" "$work/routed.txt" "$work/floor.txt"

exit $((failures > 0))
