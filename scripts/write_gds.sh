#!/bin/bash
# GDS of one level from its final DEF, with the cells' GDS and, at the top, the shard's merged in
# Usage: write_gds.sh LEVEL
set -euo pipefail
level=$1
out=build/flow/$level
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out/gds"

# The kit's fakeram LEFs come without GDS, so the macros stay empty cells in the stream
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in R L SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeram7_256x32.lef")
cells=("$platform"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)
if [[ $level == frd_top ]]; then
    lefs+=(build/flow/frd_shard/views/frd_shard.lef)
    cells+=(build/flow/frd_shard/final.gds)
fi

# The tech file names its LEFs relative to the DEF's folder
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" --output "$out/gds/klayout.lyt" \
    --lef-files "${lefs[@]}" --reference-dir "$out"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$out/final.def" \
    -rd in_files="${cells[*]}" \
    -rd seal_file="" \
    -rd out_file="$out/final.gds" \
    -rd tech_file="$out/gds/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$out/gds.log" 2>&1 || { tail -20 "$out/gds.log"; exit 1; }
grep -E "ERROR|WARNING" "$out/gds.log" | head -20 || true

# Written again without the stream's date stamps, so that a rerun of an unchanged layout gives the
# same bytes: a hardened block's sign-off judges its GDS by content, and the top's levels check
# failed in run closure-5 on a shard GDS that a rerun had written again with a new date
"${PYTHON_EXE:-python3}" - "$out/final.gds" <<'PYTHON'
import os
import sys
import klayout.db as db
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path + ".tmp", options)
os.replace(path + ".tmp", path)
PYTHON
echo "$level: $out/final.gds"
