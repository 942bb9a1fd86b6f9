# Partition clock offsets

# Read a block's internal clock latency, rising edge, from its Liberty view
proc block_latency {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set found {}
    foreach side {min max} {
        set start [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*\S\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
            error "$lib_file has no ${side}_clock_tree_path"
        }
        lappend found $value
    }
    return $found
}

# Report each partition's register arrival, its pin's arrival plus the
# partition's mean insertion, within the view's latency, and each macro clock pin's arrival against the mean of
# the top's own registers; return the worst partition offset in ns
proc report_block_offsets {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        error "clk is not propagated"
    }
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set block [$master getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "CLOCK" && ![string match {*CLK} [[$iterm getMTerm] getName]] \
                && [[$iterm getMTerm] getName] ne "clk"} continue
            if {[$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$iterm getName]]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $name]} continue
            dict for {corner time} [dict get $arrivals $name] {
                set mean [dict get $means $corner]
                set pin_off [expr {($time - $mean) * 1e9}]
                if {$block in $::env(BLOCKS)} {
                    set lib [lsearch -inline -glob $::env(LIBERTY_$corner) */$block\_$corner.lib]
                    lassign [block_latency $lib] early late
                    set low [expr {$pin_off + $early}]
                    set high [expr {$pin_off + $late}]
                    set middle [expr {$pin_off + [block_insertion $inst $corner]}]
                    puts [format "block offset %-8s %-5s pin %7.3f ns, latency %.3f to %.3f ns, registers %+.3f ns off the mean (%+.3f to %+.3f)" \
                        [$inst getName] $corner [expr {$time * 1e9}] $early $late $middle $low $high]
                    if {abs($middle) > abs($worst)} {
                        set worst $middle
                    }
                } else {
                    puts [format "macro clock %-50s %-5s %7.3f ns, %+.3f ns off the mean" [$iterm getName] $corner [expr {$time * 1e9}] $pin_off]
                }
            }
        }
    }
    puts [format "worst block offset %+.3f ns" $worst]
    return $worst
}

# Move each SRAM's clock pin up its branch of the tree, to the first net
# that the clock reaches by the mean arrival plus offset at the slow
# corner, and remove the buffers left without loads. The tree balances an
# SRAM like a register, but its 0.7 ns hold time at the write data pins
# wants the clock earlier than the registers that write it.
proc retap_macro_clocks {offset} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure clk] name pins means
    set target [expr {[dict get $means slow] + $offset * 1e-9}]
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $::env(BLOCKS)} continue
        set iterm [$inst findITerm A_CLK]
        set net [$iterm getNet]
        set chosen NULL
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$driver getName]] vertices] 0] rise 1]
            if {![dict exists $arrivals $name slow]} break
            if {[dict get $arrivals $name slow] <= $target} {
                set chosen $net
                break
            }
            set input NULL
            foreach pin [[$driver getInst] getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set input $pin
                }
            }
            if {$input eq "NULL" || ![string match *_buf_* [[[$driver getInst] getMaster] getName]]} break
            set net [$input getNet]
        }
        if {$chosen eq "NULL"} {
            error "no net on the clock branch of [$inst getName] reaches it by [format %.3f [expr {$target * 1e9}]] ns"
        }
        set old [$iterm getNet]
        if {$chosen eq $old} continue
        $iterm disconnect
        $iterm connect $chosen
        puts "[$inst getName]/A_CLK moved from [$old getName] to [$chosen getName]"

        # Remove the buffers that now drive nothing
        set net $old
        while {$net ne "NULL" && [$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            set input NULL
            foreach pin [$buffer getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set input $pin
                }
            }
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
            set net $next
        }
    }
    puts "retapped macro clocks, $removed buffers removed"
}

# A partition's mean register insertion at a corner, in ns, which
# abstract_final.tcl notes at the head of its view
proc block_insertion {inst corner} {
    set block [[$inst getMaster] getName]
    set lib [lsearch -inline -glob $::env(LIBERTY_$corner) */$block\_$corner.lib]
    set file [open $lib]
    set head [read $file 4096]
    close $file
    if {![regexp {register clock insertion: mean ([-0-9.]+) ns} $head -> mean]} {
        error "$lib notes no register clock insertion"
    }
    return $mean
}

# Mean of a partition's registers, as an offset in ns from the mean of the
# top's registers at a corner
proc block_offset {inst corner name means} {
    set pin [get_pins [$inst getName]/clk]
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {([dict get $arrivals $name $corner] - [dict get $means $corner]) * 1e9 + [block_insertion $inst $corner]}]
}

# Try each size of the listed cells and keep the pair whose partition
# offset at the slow corner is nearest the target without passing it by
# more than the tolerance, and whose slew at the partition's clock pin
# stays within CLOCK_PIN_SLEW at slow; with estimate set, time each try
# from the placement. A driver sized down to delay the pin left its slew
# over that limit, and the ECO's clock-pin step then put a buffer in front
# of the pin that the trim's resizing could not use (runs/release_9.rst).
# Returns the pair and the offset.
proc size_block_clock {inst target tolerance buffer buffer_cells driver driver_cells estimate best} {
    lassign [::clock_arrival::measure clk] name pins means
    set db [ord::get_db]
    set clock_pin [get_pins [$inst getName]/clk]
    foreach size $driver_cells {
        $driver swapMaster [$db findMaster $size]
        foreach cell $buffer_cells {
            if {$buffer ne "NULL"} {
                $buffer swapMaster [$db findMaster $cell]
            }
            if {$estimate} {
                estimate_parasitics -placement
            }
            set result [block_offset $inst slow $name $means]
            if {[get_property $clock_pin slew_max] > $::env(CLOCK_PIN_SLEW)} continue
            if {$buffer ne "NULL" && [get_property [get_pins [$buffer getName]/A] slew_max] > $::env(CLOCK_PIN_SLEW)} continue
            if {$result <= $target + $tolerance && ($best eq {} || abs($result - $target) < abs([lindex $best 2] - $target))} {
                set best [list $cell $size $result]
            }
        }
    }
    return $best
}

# Cells that may be sized: the driver of a net whose one load is the pin.
# That may be a trim buffer of an earlier step: the second step sized the
# first step's sg13g2_buf_16 down to a buf_4 at u_eq0 and a buf_8 at u_eq3
# in the tree stage of candidate run 9, with no second buffer, so that
# size_block_clock now holds the slews (runs/release_9.rst)
proc sizes_for {iterm cells} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$iterm getNet] getITermCount] == 2} {
        return [list $driver [lsort -unique [concat [[$driver getMaster] getName] $cells]]]
    }
    return [list $driver [list [[$driver getMaster] getName]]]
}

# Delay each partition's clock pin until the mean of its registers stands
# at the target offset at the slow corner. The tree builder balances a
# partition pin by the view's late latency, which its SRAMs set, so the
# registers stand early by more than half the view's spread, and by a
# different amount at each pin. A buffer at the pin adds 0.13 ns or more,
# so the buffer that drives the pin is sized too.
proc trim_block_clocks {target tolerance trim_cells driver_cells} {
    lassign [::clock_arrival::measure clk] name pins means
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
        set pin [$inst findITerm clk]
        set offset [block_offset $inst slow $name $means]
        puts [format "clock trim %-6s registers %+.3f ns off the mean at slow" [$inst getName] $offset]

        # Try the driver's sizes alone, then with a buffer at the pin; a
        # second buffer where one falls short
        for {set step 1} {$step <= 2 && $offset < $target - $tolerance} {incr step} {
            lassign [sizes_for $pin $driver_cells] driver sizes
            set original [[$driver getMaster] getName]
            set start [list none $original $offset]
            set best [expr {[get_property [get_pins [$inst getName]/clk] slew_max] > $::env(CLOCK_PIN_SLEW) ? {} : $start}]
            set best [size_block_clock $inst $target $tolerance NULL none $driver $sizes 1 $best]
            lassign [$pin getAvgXY] found pin_x pin_y
            set inserted [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins [$inst getName]/clk] \
                -buffer_name "clock_trim_[$inst getName]_$step" -net_name "clock_trim_[$inst getName]_${step}_net" \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]]
            set buffer [$block findInst [get_full_name $inserted]]
            set best [size_block_clock $inst $target $tolerance $buffer $trim_cells $driver $sizes 1 $best]
            if {$best eq {}} {
                set best $start
            }

            # Keep the best pair, or take the buffer out again
            lassign $best cell size offset
            $driver swapMaster [$db findMaster $size]
            if {$cell eq "none"} {
                set buffer_net [[$buffer findITerm X] getNet]
                set input_net [[$buffer findITerm A] getNet]
                $pin disconnect
                $pin connect $input_net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $buffer_net
                estimate_parasitics -placement
                set offset [block_offset $inst slow $name $means]
                puts [format "clock trim %-6s driver %s, no buffer, registers %+.3f ns off the mean at slow" [$inst getName] $size $offset]
                break
            }
            $buffer swapMaster [$db findMaster $cell]
            incr added
            estimate_parasitics -placement
            set offset [block_offset $inst slow $name $means]
            puts [format "clock trim %-6s driver %s, buffer %s, registers %+.3f ns off the mean at slow" [$inst getName] $size $cell $offset]
        }
    }
    puts "clock trim: $added buffers"
}

# Size the trim buffer and its driver again on the routed wires, with the
# nets' extracted parasitics; sizing keeps every net and its extraction
proc resize_block_clocks {target tolerance trim_cells driver_cells} {
    lassign [::clock_arrival::measure clk] name pins means
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
        set pin [$inst findITerm clk]
        set offset [block_offset $inst slow $name $means]
        set buffer [[[$pin getNet] getFirstOutput] getInst]
        if {[string match clock_trim_* [$buffer getName]]} {
            lassign [sizes_for [$buffer findITerm A] $driver_cells] driver sizes
            set cells $trim_cells
        } else {
            lassign [sizes_for $pin $driver_cells] driver sizes
            set buffer NULL
            set cells none
        }
        set now [list [expr {$buffer eq "NULL" ? "none" : [[$buffer getMaster] getName]}] [[$driver getMaster] getName] $offset]
        set best [size_block_clock $inst $target $tolerance $buffer $cells $driver $sizes 0 {}]
        if {$best eq {}} {
            set best $now
        }
        lassign $best cell size result
        $driver swapMaster [$db findMaster $size]
        if {$buffer ne "NULL"} {
            $buffer swapMaster [$db findMaster $cell]
        }
        set offset [block_offset $inst slow $name $means]
        puts [format "clock trim %-6s on the routed wires: %+.3f ns, driver %s, buffer %s: %+.3f ns off the mean at slow" \
            [$inst getName] [lindex $now 2] $size $cell $offset]
    }
}
