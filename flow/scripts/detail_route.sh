#!/bin/bash
# Runs a detailed-route stage (flow/scripts/detail_route.tcl; DR_FROM, DR_TO, OUT and the flow's
# settings in the environment; the OpenROAD command line as arguments). A run that stops at pins
# without access point records them in <DR_TO>_reroute.txt; the stage then starts again in a new
# session, which routes those pins' nets anew, up to DR_ROUTE_RUNS runs. Any other failure ends
# it. The list holds for the stage's input database: it is cleared when that database is newer.
set -u
list="$OUT/${DR_TO}_reroute.txt"
if [ -f "$list" ] && [ "$list" -ot "$OUT/$DR_FROM.odb" ]; then rm -f "$list"; fi
runs="${DR_ROUTE_RUNS:-8}"
for run in $(seq 1 "$runs"); do
  before=$(cat "$list" 2>/dev/null | wc -l)
  "$@" && exit 0
  after=$(cat "$list" 2>/dev/null | wc -l)
  if [ "$after" -le "$before" ]; then
    echo "detail_route.sh: run $run of $DR_TO failed"
    exit 1
  fi
  echo "detail_route.sh: run $run of $DR_TO stopped at pins without access point; starting again"
done
echo "detail_route.sh: $DR_TO still stops at pins without access point after $runs runs"
exit 1
