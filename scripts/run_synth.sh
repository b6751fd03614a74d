#!/bin/bash
# ORFS synthesis of a level, cleaned first when its configuration, constraints or RTL changed.
# ORFS itself goes by file dates, which miss an edit of config.mk.
# Usage: run_synth.sh LEVEL MAKE_TARGET   (ORFS, SYNTH_DONT_USE and FLOW_THREADS from make)
set -euo pipefail
level=$1
target=$2
config=flow/$level/config.mk
out=build/flow/$level
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
hash=$( (sha256sum "$config" constraints/${level}_func.sdc $files; echo "$SYNTH_DONT_USE") | sha256sum | cut -d' ' -f1)
if [[ ! -f $out/synth.stamp || $(cat "$out/synth.stamp") != "$hash" ]]; then
    rm -f "$out/synth.stamp"
    $ORFS DESIGN_CONFIG=$config clean_synth
fi
$ORFS DESIGN_CONFIG=$config DONT_USE_CELLS="$SYNTH_DONT_USE" "$target"
echo "$hash" > "$out/synth.stamp"
