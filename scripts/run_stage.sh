#!/bin/bash
# Run one OpenROAD stage of a level when the content of its inputs has changed.
# Usage: run_stage.sh LEVEL STAGE INPUT...   (inputs include the previous stage's stamp)
# FRD_COMMAND runs another command than the stage's OpenROAD script.
set -euo pipefail
level=$1
stage=$2
shift 2

out=build/flow/$level
mkdir -p "$out"
stamp=$out/$stage.stamp
product=${FRD_PRODUCT:-$out/$stage.odb}
script=${FRD_SCRIPT:-flow/$level/$stage.tcl}
hash=$( (sha256sum "$@"; echo "threads ${FRD_THREADS:-6}") | sha256sum | cut -d' ' -f1)

if [[ -f $product && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
    echo "$level $stage: inputs unchanged, keeping $product"
    exit 0
fi

rm -f "$stamp"
echo "$level $stage: running, log in $out/$stage.log"
export FRD_LEVEL=$level FRD_THREADS=${FRD_THREADS:-6}
if [[ -n ${FRD_COMMAND:-} ]]; then
    run=($FRD_COMMAND)
else
    # OpenROAD reads its script a line at a time as it runs it, so an edit of the checkout's copy
    # during a stage of hours changed the rest of that stage (the top's third ECO round stopped with
    # "extra characters after close-quote" after its script had gained eight lines). The stage runs
    # a copy taken when it starts, whose content is what the stamp counts.
    mkdir -p "$out/scripts"
    frozen=$out/scripts/$stage.tcl
    cp "$script" "$frozen"
    run=(${FRD_PIN:-} openroad -no_init -no_splash -exit -threads "$FRD_THREADS" "$frozen")
fi
if ! "${run[@]}" > "$out/$stage.log" 2>&1; then
    tail -n 20 "$out/$stage.log"
    echo "$level $stage: failed"
    exit 1
fi
echo "$hash" > "$stamp"
