# Setup path trace of the partition
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
set stage $::env(TRACE_STAGE)
set dir $::env(TRACE_DIR)
file mkdir $dir
puts "trace: opening $stage of $out"
open_stage $stage

# Time with the stage's wires
if {$stage eq "global_route"} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow [corner_spef $out/$stage.spef slow]
}
report_worst_slack -max -digits 3
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set scene [sta::find_scene slow]
set fields {-fields {input_pin net fanout capacitance slew} -digits 3 -format full_clock_expanded -scenes slow -path_delay max}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Report the worst paths of the stage
puts "trace: worst 20 endpoints"
sta::redirect_file_begin $dir/worst_endpoints.rpt
report_checks {*}$fields -group_path_count 20 -endpoint_path_count 1 -sort_by_slack
sta::redirect_file_end

# Collect the forward select paths by endpoint
puts "trace: forward_s3 paths"
set start [get_cells u_history.forward_s3_reg]
set file [open $dir/forward_endpoints.tsv w]
set placed [open $dir/instances.tsv w]
set forward_pins {}
set count 0
foreach end [find_timing_paths -from $start -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$end pin]
    puts $file [format "%s\t%.3f" [get_full_name $pin] [expr {[$end slack] * 1e9}]]
    if {$count < 12} {
        lappend forward_pins $pin
        foreach path_pin [[$end path] pins] {
            lappend path_insts [get_full_name [$path_pin instance]]
        }
    }
    incr count
}
close $file
puts "trace: $count endpoints from forward_s3"
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    foreach path_pin [[$end path] pins] {
        lappend path_insts [get_full_name [$path_pin instance]]
    }
}

# Place every instance of those paths
foreach name [lsort -unique $path_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    puts $placed "$name\t[[$inst getMaster] getName]\t[join [center $inst] \t]"
}
close $placed

# Report each forward path in full
set count 0
foreach pin $forward_pins {
    sta::redirect_file_begin $dir/forward_path_$count.rpt
    report_checks {*}$fields -from $start -to $pin
    sta::redirect_file_end
    incr count
}

# Walk the select's buffer tree
puts "trace: forward_s3 buffer tree"
set file [open $dir/forward_tree.tsv w]
set queue [list [list [[[$block findInst u_history.forward_s3_reg] findITerm Q] getNet] 0 u_history.forward_s3_reg]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth parent
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind leaf
        if {[is_buffer $inst]} {
            set kind buffer
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$depth + 1}] [$inst getName]]
                }
            }
        }
        set sources {}
        if {$kind eq "leaf"} {
            foreach other [$inst getITerms] {
                if {![$other isInputSignal] || [$other getNet] eq "NULL" || [$other getNet] eq $net} continue
                set back [list [list [$other getNet] 0]]
                while {[llength $back]} {
                    set back [lassign $back step]
                    lassign $step back_net level
                    set source [driver $back_net]
                    if {$source eq "NULL"} continue
                    set source_inst [$source getInst]
                    set name [$source_inst getName]
                    if {[regexp {_reg$} $name] || [[$source_inst getMaster] isBlock]} {
                        lappend sources $name
                    } elseif {$level < 3} {
                        foreach input [$source_inst getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                                lappend back [list [$input getNet] [expr {$level + 1}]]
                            }
                        }
                    }
                }
            }
        }
        puts $file "$depth\t$kind\t[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t$parent\t[$net getName]\t[llength [$net getITerms]]\t[join [center $inst] \t]\t[join [lsort -unique $sources] ,]"
    }
}
close $file

# List nets with wire and pin load
puts "trace: net loads"
set file [open $dir/nets.tsv w]
foreach net [get_nets *] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    set box "- - - -"
    set pins 0
    if {$db_net ne "NULL"} {
        set xs {}
        set ys {}
        foreach iterm [$db_net getITerms] {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set pins [llength $xs]
        if {$pins} {
            set xs [lsort -real $xs]
            set ys [lsort -real $ys]
            set box [format "%.2f %.2f %.2f %.2f" [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
        }
    }
    if {[catch {format "%.2f\t%.2f" [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}]} load]} {
        set load "-\t-"
    }
    puts $file "$name\t$load\t$pins\t[join $box \t]"
}
close $file

# List diodes, macros and registers with their nets
puts "trace: diodes, macros and registers"
set file [open $dir/cells.tsv w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file [format "macro\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name $master [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    } elseif {[string match *antenna* $master] || [string match *diode* $name]} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        puts $file "diode\t$name\t$master\t[join [center $inst] \t]\t[join $nets ,]"
    } elseif {[regexp {^u_fir\.(real|imag)_low_s4} $name] || $name eq "u_history.forward_s3_reg"} {
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend connections "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        puts $file "register\t$name\t$master\t[join [center $inst] \t]\t[join $connections " "]"
    }
}
close $file

# Note scan neighbours and loads of every net on the registers
set file [open $dir/register_nets.tsv w]
foreach inst [$block getInsts] {
    if {![regexp {^u_fir\.(real|imag)_low_s4} [$inst getName]] && [$inst getName] ne "u_history.forward_s3_reg"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other_inst [$other getInst]
            puts $file "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t[$other_inst getName]\t[[$other getMTerm] getName]\t[[$other_inst getMaster] getName]\t[join [center $other_inst] \t]"
        }
    }
}
close $file
puts "trace: done"
