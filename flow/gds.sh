#!/usr/bin/env bash
# usage: BLOCK=name BUILD=dir flow/gds.sh [LEF GDS of a hardened block ...]
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
lefs+=("$platform/lef/fakeregfile_128x64.lef")
while [[ $# -ge 2 ]]; do
  lefs+=("$1")
  gds+=("$2")
  shift 2
done

# The layer tech finds its LEFs relative to the DEF's folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$BUILD/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$BUILD"

# The SRAM's kit view has no layout.
GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name="$BLOCK" -rd in_def="$BUILD/final.def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$BUILD/final.partial.gds" \
  -rd tech_file="$BUILD/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
mv "$BUILD/final.partial.gds" "$BUILD/final.gds"
