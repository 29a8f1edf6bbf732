#!/bin/bash
# Runs an ECO pass of flow/scripts/eco_route.tcl (ECO_PASS, OUT and the flow's settings in the
# environment; the OpenROAD command line as arguments). A run that stops at pins without access
# point records them in <stage>_reroute.txt; the pass then starts again in a new session, which
# reroutes those pins' nets as well, up to ECO_ROUTE_RUNS runs. Any other failure ends it.
set -u
case "$ECO_PASS" in
  route) stage=eco_route ;;
  repeat) stage=eco_repeat ;;
  hold) stage=eco_hold ;;
  *) echo "eco_route.sh: unknown ECO_PASS $ECO_PASS"; exit 1 ;;
esac
list="$OUT/${stage}_reroute.txt"
rm -f "$list"
runs="${ECO_ROUTE_RUNS:-4}"
for run in $(seq 1 "$runs"); do
  before=$(cat "$list" 2>/dev/null | wc -l)
  "$@" && exit 0
  after=$(cat "$list" 2>/dev/null | wc -l)
  if [ "$after" -le "$before" ]; then
    echo "eco_route.sh: run $run of $stage failed"
    exit 1
  fi
  echo "eco_route.sh: run $run of $stage stopped at pins without access point; starting again"
done
echo "eco_route.sh: $stage still stops at pins without access point after $runs runs"
exit 1
