#!/usr/bin/env bash
# Streams the level's final DEF with the kit's cell layouts into its GDS.
set -euo pipefail
build=$BUILD_DIR
platform=$FLOW_HOME/platforms/asap7
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$LEVEL.json)
mkdir -p "$build/gds"

# TECHNOLOGY
# KLayout finds each LEF from the DEF's folder, so the run-time technology
# file lists them with that folder as reference.
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/gds/klayout_tech.lef"
lefs=("$build/gds/klayout_tech.lef" "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef
      "$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeregfile_64x64.lef")
layouts=("$platform"/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds)
if [[ $LEVEL == lire_top ]]; then
  lefs+=("$(dirname "$build")/lire_port/lire_port.lef")
  layouts+=("$(dirname "$build")/lire_port/final.gds")
fi
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/gds/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# MERGE
# The kit's memories are abstracts with no layout of their own.
GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name="$top" -rd in_def="$build/final.def" \
  -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$build/final.gds" \
  -rd tech_file="$build/gds/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
