#!/bin/bash
# Scan shift simulation through every chain of a level's final netlist, with Verilator
# Usage: scan_shift_sim.sh LEVEL [NETLIST...]   (output under $CHECK_OUT, default build/checks)
set -euo pipefail
level=$1
shift
out=${CHECK_OUT:-build/checks}/$level/scan_shift
mkdir -p "$out"

fail() {
    echo "scan: $1"
    echo "SCAN FAIL"
    exit 1
}

# Netlists and the stitching reports, the shard's inside the top
shard=build/flow/frd_shard
case $level in
    frd_shard)
        netlists=($shard/final.v)
        reports=($shard/reports/scan_chains.rpt)
        options=()
        ;;
    frd_top)
        netlists=(build/flow/frd_top/final.v $shard/final.v)
        reports=(build/flow/frd_top/reports/scan_chains.rpt $shard/reports/scan_chains.rpt)
        options=(-DTOP --hierarchical tests/scan/shard_block.vlt)
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
if (($#)); then netlists=("$@"); fi
for file in "${netlists[@]}" "${reports[@]}"; do
    [[ -f $file ]] || fail "$file is missing"
done

# Chain lengths in scan_out order
# At the top, chains 4*s to 4*s+3 are shard s's chains 0 to 3, and the top's own chains follow as 32 to 36.
lengths() {
    awk -v first="$2" -v count="$3" '$1 == "chain" && $2 >= first && $2 < first + count { length_of[$2] = $4 }
        END { for (chain = first; chain < first + count; chain++) print (chain in length_of) ? length_of[chain] : 0 }' "$1"
}
if [[ $level == frd_shard ]]; then
    lengths ${reports[0]} 0 4 > "$out/lengths.txt"
else
    for s in 0 1 2 3 4 5 6 7; do lengths ${reports[1]} 0 4; done > "$out/lengths.txt"
    lengths ${reports[0]} 32 5 >> "$out/lengths.txt"
fi
grep -qx 0 "$out/lengths.txt" && fail "a chain is missing from ${reports[*]}"
awk '{ printf "%x\n", $1 }' "$out/lengths.txt" > "$out/lengths.hex"

# Build and shift
tests/scan/cell_models.sh "$out/cells.v"
start=$(date +%s)
# Verilator's hierarchical build runs make of its own, which must not inherit the environment of a
# make that runs this script: under `make checks` the top's build once failed to link the shard's
# block and once recursed into make without end until the machine ran out of memory (run
# closure-3), also with MAKEFLAGS, MAKELEVEL and MFLAGS taken out; run directly, the same build
# passed in 242 s. It gets only the path and the home folder.
env -i PATH="$PATH" HOME="$HOME" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_shift_tb "${options[@]}" -j "${FRD_THREADS:-6}" -Mdir "$out/obj" -o scan_shift_tb \
    "$out/cells.v" "${netlists[@]}" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "the netlist does not build, see $out/build.log"; }
"$out/obj/scan_shift_tb" +lengths="$out/lengths.hex" > "$out/shift.log" 2>&1 || true
grep -E '^chain' "$out/shift.log" || true
echo "scan: $level, ${netlists[*]}, $(($(date +%s) - start)) s"
verdict=$(grep -xE 'SCAN (PASS|FAIL)' "$out/shift.log" | tail -n 1) || fail "the simulation stopped before its verdict, see $out/shift.log"
echo "$verdict"
[[ $verdict == "SCAN PASS" ]]
