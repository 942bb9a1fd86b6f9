#!/bin/sh
# Partition clock offsets of several builds
set -eu

here=$(cd "$(dirname "$0")" && pwd)
builds=${OFFSETS_BUILDS:?set OFFSETS_BUILDS to the build folders to compare}
corners=${OFFSETS_CORNERS:-slow fast}
csv=${OFFSETS_OUT:-build/clock_offsets/offsets.csv}
export OFFSETS_CSV=$csv.part

# The tree stage's log of each build reports the offsets once before the
# clock trim and once after it, eight lines each (four partitions at two
# corners); check them before measuring
for build in $builds; do
    log=$build/kgde_top/logs/cts.log
    found=$(grep -c '^block offset' "$log" || true)
    if [ "$found" -eq 0 ] || [ $((found % 8)) -ne 0 ]; then
        echo "[offsets] $log has $found block offset lines, not a multiple of 8"
        exit 1
    fi
done

# Start the table
rm -f "$OFFSETS_CSV"
echo "build,stage,wires,corner,partition,pin_arrival_ns,insertion_min_ns,insertion_mean_ns,insertion_max_ns,top_mean_ns,offset_mean_ns,offset_min_ns,offset_max_ns,view_min_ns,view_max_ns" > "$OFFSETS_CSV"

# Measure the routed top, then the same netlist and the tree on estimated wires
for build in $builds; do
    for corner in $corners; do
        "$here/offsets.sh" "$build" "$corner" final spef
        "$here/offsets.sh" "$build" "$corner" final placement
        "$here/offsets.sh" "$build" "$corner" cts placement
    done
done

# Add the tree-time figures that cts.log gives against the views, from
# the last report, the one that the stage ends with
for build in $builds; do
    log=$build/kgde_top/logs/cts.log
    grep '^block offset' "$log" | tail -8 | awk -v build="$(basename "$build")" -v corners="$corners" '
        /^block offset/ {
            if (index(" " corners " ", " " $4 " ") == 0) next
            pin = $6; low = $9; high = $11; gsub(/[()]/, "", $19); gsub(/[()]/, "", $21)
            offset = $14; middle = (low + high) / 2
            printf "%s,cts,log,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f\n", build, $4, $3, pin, low, middle, high,
                pin + middle - offset, offset, $19, $21, low, high
        }' >> "$OFFSETS_CSV"
done
mv "$OFFSETS_CSV" "$csv"
echo "[offsets] wrote $csv, $(($(wc -l < "$csv") - 1)) rows"
