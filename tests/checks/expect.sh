# Shared by tests/checks/*_test.sh, which source it after changing to the checkout's root.
# expect_run STATUS WORDS NAME COMMAND...: COMMAND must exit with STATUS and print WORDS; a miss prints the output
# and counts in the caller's failures.
expect_run() {
  local want=$1 words=$2 name=$3 output status
  shift 3
  output=$("$@" 2>&1)
  status=$?
  if [[ $status == "$want" ]] && grep -qF -- "$words" <<< "$output"; then
    echo "ok: $name"
  else
    echo "FAILED: $name (exit $status, expected $want and \"$words\")"
    sed 's/^/  /' <<< "$output"
    failures=$((failures + 1))
  fi
}
