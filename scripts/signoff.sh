#!/bin/bash
# Runs the sign-off command on both levels and then the project's own checks, each to the end, and
# fails if any of them failed. The layouts must exist (make signoff builds them first).
set -u
threads=${SIGNOFF_THREADS:-8}
summary=build/signoff/summary.txt
mkdir -p build/signoff
: > $summary
failed=0
start=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "=== $name: $*"
  "$@" > build/signoff/$name.log 2>&1
  local status=$?
  tail -5 build/signoff/$name.log
  local verdict=pass
  if [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
    failed=1
  fi
  printf '%-18s %-16s %5d s\n' "$name" "$verdict" $(( $(date +%s) - begin )) | tee -a $summary
}

# SIGN-OFF COMMAND
# SIGNOFF OPEN exits 0, so a level passes here when every miss is on the pending list.
step signoff-slice signoff run signoff/ni_slice.toml -j $threads --record --out build/signoff/ni_slice
step signoff-top signoff run signoff/ni_top.toml -j $threads --record --out build/signoff/ni_top

# OWN CHECKS
for target in $OWN_CHECKS; do
  step $target make --no-print-directory $target
done

echo "sign-off took $(( $(date +%s) - start )) s" | tee -a $summary
cat $summary
exit $failed
