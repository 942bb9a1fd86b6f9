#!/bin/sh
# SDC flattening in OpenROAD

# Run the session into its log
log=$1
shift
if ! "$@" > "$log" 2>&1; then
    grep -v '^\[INFO ODB' "$log" | tail -20
    echo "flatten: OpenROAD stopped, see $log"
    exit 1
fi

# Pass only on a log free of warnings and errors that names the file written
if grep -E '^(\[WARNING|\[ERROR|Warning|Error)' "$log"; then
    echo "flatten: OpenROAD warned while reading, see $log"
    exit 1
fi
grep -q '^flatten: wrote' "$log" || { echo "flatten: no file written, see $log"; exit 1; }
grep '^flatten: ' "$log"
