#!/bin/bash
# scripts/check_withdrawn.sh on planted views
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect.sh

check=scripts/check_withdrawn.sh
views=tests/checks/withdrawn
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# expect STATUS WORDS NAME VIEW...: the check exits with STATUS and prints WORDS
expect() {
  local want=$1 words=$2 name=$3
  shift 3
  expect_run "$want" "$words" "$name" "$check" "$@"
}

# planted views
gzip -c $views/planted_netlist.v > "$work/planted.lib.gz"
mkdir -p "$work/platform/lef"
cp $views/clean_netlist.v "$work/platform/lef/fakeram7_256x256.lef"

expect 0 "withdrawn: pass" "clean netlist passes" $views/clean_netlist.v
expect 1 "planted_netlist.v names fakeram7_256x256" "instance in a netlist fails" $views/clean_netlist.v $views/planted_netlist.v
expect 1 "planted.lib.gz names fakeram7_256x256" "compressed view fails" "$work/planted.lib.gz"
expect 1 "is named after fakeram7_256x256" "file named after it in a platform fails" "$work/platform"
expect 1 "is missing" "missing view fails" $views/clean_netlist.v "$work/1_synth.v"

# committed views
mkdir -p "$work/committed" "$work/empty"
cp $views/views/* "$work/committed/"
expect 0 "committed: 2 files, 0 findings" "clean committed views pass" "$work/committed"
cp $views/planted_view.lib "$work/committed/rfc_TT.lib"
expect 1 "rfc_TT.lib names fakeram7_256x256" "withdrawn macro in a committed Liberty fails" $views/clean_netlist.v "$work/committed"
expect 1 "holds no files" "empty committed folder fails" "$work/empty"

# The rule must name the committed folder itself, so that a checkout without it fails.
rule=$(make --no-print-directory -n check-withdrawn BUILD="$work/build" 2>&1 | sed -e :join -e '/\\$/N; s/\\\n//; t join' | grep 'check_withdrawn')
if grep -Eq 'check_withdrawn\.sh .* views +\|' <<< "$rule"; then
  echo "ok: make check-withdrawn scans the committed views"
else
  echo "FAILED: make check-withdrawn does not scan views/"
  sed 's/^/  /' <<< "$rule"
  failures=$((failures + 1))
fi

exit $((failures > 0))
