#!/bin/bash
# Correlator count sizing
# Synthesizes both levels with CORRELATORS = 1, 2 and 3 from copies of the RTL
# and prints the cell counts that runs/correlators.rst records.
set -euo pipefail

base=build/correlators
settings="${*:-1 2 3}"

for count in $settings; do
    copy=$base/C$count
    rm -rf "$copy"
    mkdir -p "$copy"

    # Copy the RTL and set the count in the shared header
    cp -r rtl "$copy/rtl"
    sed -i "s/define KGDE_CORRELATORS [0-9]/define KGDE_CORRELATORS $count/" "$copy/rtl/kgde_params.vh"

    for level in kgde_eq kgde_top; do
        echo "CORRELATORS=$count $level: synthesizing"
        out=$copy/$level
        mkdir -p "$out"

        # Take the level's synthesis settings from the flow, with the copied RTL
        settings_file=$out/settings.sh
        make -s --no-print-directory LEVEL=$level --eval 'dump-settings: ; @env' dump-settings \
            | grep -E '^(DESIGN|SYNTH_LIBERTY|DONT_USE|MACRO_LIBERTY|SYNTH_BLACKBOXES|RTL_FILES|ABC_DRIVER|ABC_LOAD|CLOCK_PERIOD|TIE_HIGH|TIE_LOW|PASS_BUFFER)=' \
            | sed -e "s#rtl/#$copy/rtl/#g" -e "s/^\([A-Z_]*\)=\(.*\)$/export \1='\2'/" > "$settings_file"
        (
            source "$settings_file"
            export OUT=$out RTL_INCLUDE=$copy/rtl
            # Let the top elaborate the partition's wrappers it does not synthesize
            export MACRO_LIBERTY="$MACRO_LIBERTY $(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)"
            yosys -q -c flow/synth.tcl > "$out/synth.log" 2>&1
        ) || {
            tail -20 "$out/synth.log"
            echo "CORRELATORS=$count $level: synthesis failed"
            exit 1
        }
        python3 scripts/cell_classes.py "$out/synth_stat.json" > "$out/synth_classes.txt"
    done
done

# Summarize
printf "%-12s %-9s %8s %8s %8s %8s\n" correlators level cells buffers logic flops
for count in $settings; do
    for level in kgde_eq kgde_top; do
        classes=$base/C$count/$level/synth_classes.txt
        cells=$(awk '/^cells/ {print $2}' "$classes")
        buffers=$(awk '/^buffers/ {print $2}' "$classes")
        flops=$(awk '/^flops/ {print $2}' "$classes")
        printf "%-12s %-9s %8s %8s %8s %8s\n" "$count" "$level" "$cells" "$buffers" "$((cells - buffers))" "$flops"
    done
done
