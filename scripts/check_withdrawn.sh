#!/bin/bash
# Fails on any trace of the withdrawn SRAM in the views given, or on a view that is missing
set -uo pipefail

withdrawn=fakeram7_256x256

if (( $# == 0 )); then
  echo "usage: check_withdrawn.sh VIEW... (files or folders)" >&2
  exit 2
fi

traces=0
files=0

report() {
  echo "withdrawn: $1"
  traces=$((traces + 1))
}

check_file() {
  local path=$1 found
  files=$((files + 1))
  case $(basename "$path") in
    *"$withdrawn"*) report "$path is named after $withdrawn" ;;
  esac
  if [[ ! -r $path ]]; then
    report "$path can't be read"
    return
  fi
  # netlists, DEF, LEF and Liberty lists as text; .odb and GDS as bytes, where cell names stand in plain ASCII
  case $path in
    *.gz) found=$(gzip -dc -- "$path" | grep -acF -- "$withdrawn"; exit "${PIPESTATUS[0]}") ;;
    *)    found=$(grep -acF -- "$withdrawn" "$path"; (( $? < 2 ))) ;;
  esac
  if (( $? != 0 )); then
    report "$path could not be read whole"
  elif (( found > 0 )); then
    report "$path names $withdrawn ($found lines or records)"
  fi
}

for view in "$@"; do
  traces_before=$traces
  files_before=$files
  if [[ -L $view && ! -e $view ]]; then
    report "$view is a dangling link"
  elif [[ -d $view ]]; then
    if [[ -z $(find "$view" -mindepth 1 -type f -print -quit) ]]; then
      report "$view holds no files"
    fi
    while IFS= read -r -d '' path; do
      if [[ -d $path ]]; then
        case $(basename "$path") in *"$withdrawn"*) report "$path is named after $withdrawn" ;; esac
      elif [[ -e $path ]]; then
        check_file "$path"
      else
        report "$path is a dangling link"
      fi
    done < <(find "$view" -mindepth 1 -print0)
  elif [[ -f $view ]]; then
    check_file "$view"
  else
    report "$view is missing"
  fi
  echo "withdrawn: $view: $((files - files_before)) files, $((traces - traces_before)) findings"
done

if (( traces > 0 )); then
  echo "withdrawn: FAIL, $traces findings in $files files"
  exit 1
fi
echo "withdrawn: pass, no trace of $withdrawn in $files files"
