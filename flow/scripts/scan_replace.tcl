# Scan flop replacement
source flow/scripts/common.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_libraries
read_verilog $out/synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILES)

# Count flops by their pins, plain ones by D and scan ones by SCD
proc count_flops {pin} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm $pin] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# Swap each flop for its scan twin; on this kit scan_replace fails once the grid is built
set flops [count_flops D]
scan_replace
set scan_flops [count_flops SCD]
puts "scan flops $scan_flops of $flops flops"
if {$scan_flops != $flops} {
    error "[expr {$flops - $scan_flops}] flops have no scan twin"
}

save_stage scan_replace
