#!/bin/bash
set -uo pipefail
name="$REVISION $LEVEL"
openroad="openroad -exit -no_init -threads $THREADS"

# INPUTS
# Nothing is built here, so a missing or stale layout stops the hand-off with its file's name.
missing=0
for file in final.odb final.gds final.v final.spef; do
  if [ ! -s $OUT/$file ]; then
    echo "handoff $name: missing $OUT/$file"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
for file in final.gds final.v final.spef; do
  if [ $OUT/$file -ot $OUT/final.odb ]; then
    echo "handoff $name: $OUT/$file is older than $OUT/final.odb"
    exit 1
  fi
done

rm -rf $HANDOFF_OUT $HANDOFF_LOGS
mkdir -p $HANDOFF_OUT $HANDOFF_LOGS

session() {
  local log=$HANDOFF_LOGS/$1.log
  shift
  local start=$(date +%s)
  if ! env "$@" > $log 2>&1; then
    tail -20 $log
    echo "handoff $name: $(basename $log .log) failed, see $log"
    exit 1
  fi
  echo "handoff $name: $(basename $log .log) took $(( $(date +%s) - start )) s"
}

# The top's hardened blocks must match the timing models that its views are written with.
if [ $LEVEL = ni_top ]; then
  session macro_pins $openroad scripts/handoff/macro_pins.tcl
fi

# LAYOUT AND NETLIST
cp $OUT/final.gds $HANDOFF_OUT/$LEVEL.gds
cp $OUT/final.v $HANDOFF_OUT/$LEVEL.v

# PARASITICS, ABSTRACT AND TIMING MODELS
# One session a corner for each. The slice's views come from the flow's own script, which gives the
# abstract that the top is built with.
for corner in ss tt ff; do
  session spef_$corner SPEF_CORNER=$corner SPEF_FILE=$HANDOFF_OUT/${LEVEL}_$corner.spef $openroad scripts/handoff/spef.tcl
done
if [ $LEVEL = ni_slice ]; then
  views=$FLOW_DIR/scripts/views.tcl
else
  views=scripts/handoff/views.tcl
fi
for corner in ss tt ff; do
  session views_$corner VIEW_CORNER=$corner VIEW_STAGE=final VIEW_DIR=$HANDOFF_OUT $openroad $views
done

# CONSTRAINTS
for mode in func shift; do
  files=HANDOFF_SDC_$mode
  if [ -z "${!files}" ]; then
    echo "handoff $name: no SDC files for mode $mode"
    exit 1
  fi
  session sdc_$mode SDC_MODE_FILES="${!files}" SDC_FILE=$HANDOFF_OUT/${LEVEL}_$mode.sdc $openroad scripts/handoff/sdc.tcl
done

# PIN ORDER
session pin_order PIN_DB=$OUT/final.odb PIN_ORDER_OUT=$HANDOFF_OUT/${LEVEL}_pin_order.csv \
  PIN_ORDER_IN=$HANDOFF_OUT/${LEVEL}_pin_order.csv $openroad scripts/pin_order.tcl

# CHECKSUMS
# Every view must be there and name the level before the list is written.
expected="$LEVEL.gds $LEVEL.lef $LEVEL.v ${LEVEL}_pin_order.csv"
for corner in ss tt ff; do expected="$expected ${LEVEL}_$corner.lib ${LEVEL}_$corner.spef"; done
for mode in func shift; do expected="$expected ${LEVEL}_$mode.sdc"; done
for file in $expected; do
  if [ ! -s $HANDOFF_OUT/$file ]; then
    echo "handoff $name: $file was not written"
    exit 1
  fi
done
grep -q "^MACRO $LEVEL\$" $HANDOFF_OUT/$LEVEL.lef || { echo "handoff $name: $LEVEL.lef has no macro $LEVEL"; exit 1; }
for corner in ss tt ff; do
  grep -q "cell *( *\"*$LEVEL\"* *)" $HANDOFF_OUT/${LEVEL}_$corner.lib \
    || { echo "handoff $name: ${LEVEL}_$corner.lib has no cell $LEVEL"; exit 1; }
  grep -q "^\*DESIGN \"$LEVEL\"" $HANDOFF_OUT/${LEVEL}_$corner.spef \
    || { echo "handoff $name: ${LEVEL}_$corner.spef is not of $LEVEL"; exit 1; }
done
(cd $HANDOFF_OUT && sha256sum $expected > SHA256SUMS)
echo "handoff $name: $(wc -l < $HANDOFF_OUT/SHA256SUMS) files in $HANDOFF_OUT"
