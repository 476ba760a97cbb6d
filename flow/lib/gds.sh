#!/bin/sh
# streams build/LEVEL/6_final.def to GDS with the kit's cells, the given macro LEFs and any GDS of hardened blocks
set -eu
build=$1
design=$2
macro_lefs=$3
block_gds=$4
platform=$FLOW_HOME/platforms/asap7

# the generated layer technology names its LEFs relative to the DEF's folder, or the GDS loses its vias
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" $macro_lefs \
  --reference-dir "$build"

# the fakeram macros have no layout in the kit, so their cells stay empty
GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $block_gds" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
