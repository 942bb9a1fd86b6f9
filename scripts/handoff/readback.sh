#!/bin/sh
# SDC readback in OpenSTA
# Passes only on a clean exit, a log free of warnings and errors, and a
# verdict from read_sdc.tcl
folder=$1
log=$2
shift 2
if ! (cd "$folder" && "$@") > "$log" 2>&1; then
    tail -20 "$log"
    echo "readback: OpenSTA stopped, see $log"
    exit 1
fi
if grep -E '^(Warning|Error)' "$log"; then
    echo "readback: OpenSTA warned while reading, see $log"
    exit 1
fi
grep -q '^read_sdc: pass' "$log" || { echo "readback: no verdict in $log"; exit 1; }
grep '^read_sdc: ' "$log"
