#!/bin/bash
# Streams the final DEF with the kit's cells and any hardened blocks' GDS into OUT/final.gds.
set -euo pipefail
platform=$FLOW_HOME/platforms/asap7
tech=$(realpath -m $OUT)/gds
mkdir -p $tech
cp $platform/lef/asap7_tech_1x_201209.lef $tech/tech.lef

# The layer file's LEF paths count from the DEF's folder, so every path is made absolute.
lefs="$tech/tech.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
for lef in $GDS_MACRO_LEFS; do lefs="$lefs $(realpath $lef)"; done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $tech/klayout.lyt --lef-files $lefs --reference-dir $(realpath $OUT)

# The kit's register files and RAMs have no layout; their cells stay empty in the stream.
cells="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
for gds in $GDS_MACROS; do cells="$cells $(realpath $gds)"; done
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$LEVEL -rd in_def=$(realpath $OUT/final.def) \
  -rd in_files="$cells" -rd seal_file="" -rd out_file=$(realpath $OUT)/final.partial.gds \
  -rd tech_file=$tech/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
mv $OUT/final.partial.gds $OUT/final.gds
