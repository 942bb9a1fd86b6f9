#!/bin/sh
# Partition clock offsets, one build and one corner
set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 BUILD CORNER [TOP_STAGE [spef|placement]]" >&2
    exit 2
fi
build=$(cd "$1" && pwd)
corner=$2
stage=${3:-final}
wires=${4:-spef}
here=$(cd "$(dirname "$0")" && pwd)
work=${OFFSETS_WORK:-build/clock_offsets/work}
name=$(basename "$build")
figures=$work/${name}_${corner}_eq.txt
mkdir -p "$work"

# Run one session into its log; show the log's tail on failure
session() {
    log=$1
    shift
    echo "[offsets] $(basename "$log" .log)"
    if ! env "$@" openroad -no_init -no_splash -exit -threads 4 "$here/offsets.tcl" > "$log" 2>&1 \
        || ! grep -q '^offsets: \(wrote\|appended\)\|^top registers' "$log"; then
        grep -v '^\[WARNING\|^Warning' "$log" | tail -15
        echo "[offsets] failed, see $log"
        exit 1
    fi
}

# Measure the partition's insertion once per build and corner
if [ ! -s "$figures" ] || [ "$figures" -ot "$build/kgde_eq/final.odb" ]; then
    session "$work/${name}_${corner}_eq.log" OFFSETS_BUILD="$build" OFFSETS_CORNER="$corner" \
        OFFSETS_LEVEL=kgde_eq OFFSETS_STAGE=final OFFSETS_PARASITICS=spef OFFSETS_FIGURES="$figures"
    grep '^partition\|^clock diode' "$work/${name}_${corner}_eq.log"
fi

# Time the top against it
log=$work/${name}_${corner}_top_${stage}_${wires}.log
session "$log" OFFSETS_BUILD="$build" OFFSETS_CORNER="$corner" OFFSETS_LEVEL=kgde_top \
    OFFSETS_STAGE="$stage" OFFSETS_PARASITICS="$wires" OFFSETS_FIGURES="$figures" OFFSETS_CSV="${OFFSETS_CSV:-}"
sed -n '/^clock diode/,$p' "$log" | grep -v '^\[WARNING\|^Warning'
