# Stage session setup

set_thread_count $::env(THREADS)
set out $::env(OUT)

# Load kit libraries at each corner
proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIBERTY_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Read the constraints and fail on any name that matches nothing
proc read_constraints {files} {
    foreach file $files {
        sta::redirect_string_begin
        set failed [catch {read_sdc $file} message]
        set text [sta::redirect_string_end]
        puts -nonewline $text
        if {$failed} {
            error "$file: $message"
        }
        if {[regexp {not found|matches nothing|no .* matched} $text]} {
            error "$file names objects that do not exist"
        }
    }
    set_corner_rc
}

# Set the platform's wire RC at each corner, capacitance scaled by corner
proc set_corner_rc {} {
    set file [open $::env(RC_SETTINGS)]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner $::env(CORNERS) {
        set scale [dict get $::env(RC_CAP_SCALE) $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
                set line "$head[expr {$value * $scale}]$tail"
            }
            eval $line -corner $corner
        }
    }
}

# Open the database of an earlier stage with its libraries and constraints
proc open_stage {stage} {
    read_libraries
    read_db $::out/$stage.odb
    read_constraints $::env(SDC_FILES)
}

# Save the stage's database
proc save_stage {stage} {
    write_db $::out/$stage.odb
}

# Fail on endpoints that no constraint reaches; scan pins are left open until stitching
proc check_constrained {{stitched 1}} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    set problems {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are *" $line]} continue
        if {!$stitched && [regexp {/(SCD|SCE)$} $line]} continue
        lappend problems $line
    }
    if {[llength $problems]} {
        puts [join [lrange $problems 0 49] "\n"]
        error "timing setup is incomplete: [llength $problems] items"
    }
}

# Fail on a macro that is unplanned, outside the core, off the grid or overlapping
proc check_macros {planned} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[lsearch -exact $planned $inst] < 0} {
            error "$name is not in the plan"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                error "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "[llength $boxes] macros legal"
}

# Fail on a supply pin off its net or a grid in pieces; before placement
# only the grid and the macros are judged
proc check_supplies {placed} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}
