#!/bin/bash
set -u
placed=$1
shift
mkdir -p build/flow/cases
missed=0

# Each entry is NAME:CHECK:ITEM, and a case passes only when its check fails with CHECK FAIL ITEM.
for entry in "$@"; do
  IFS=: read -r name check item <<<"$entry"
  log=build/flow/cases/$name.log
  : >"$log"
  database=$placed
  sdc=$SDC_FILES
  if [[ -f tests/cases/$name.sdc ]]; then
    sdc="${SDC_FILES%% *} tests/cases/$name.sdc"
  else
    database=build/flow/cases/$name.odb
    CASE_IN=$placed CASE_OUT=$database openroad -exit -no_init tests/cases/$name.tcl >>"$log" 2>&1 || { echo "case $name: the bad input could not be made"; missed=1; continue; }
  fi
  case $check in
    ci) script=flow/scripts/ci_checks.tcl ;;
    floorplan) script=scripts/check_floorplan.tcl ;;
  esac
  if SDC_FILES=$sdc CHECK_DB=$database openroad -exit -no_init -threads "$THREADS" "$script" >>"$log" 2>&1; then
    echo "case $name: $check passed a bad input"
    missed=1
  elif grep -q "CHECK FAIL $item" "$log"; then
    echo "case $name: failed as expected: $(grep -m1 "CHECK FAIL $item" "$log")"
  else
    echo "case $name: $check failed without CHECK FAIL $item (see $log)"
    missed=1
  fi
done
exit $missed
