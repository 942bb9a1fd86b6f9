# Global placement
source flow/scripts/common.tcl
source flow/scripts/port_diodes.tcl
open_stage pdn
check_constrained 0
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Channels between facing macros carry only the macros' own pins: every net
# into them has to leave along the channel, since no vertical layer crosses
# a macro. Find each channel, wider than the two halos, between macros that
# overlap in x.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels {}
if {![info exists ::env(CHANNEL_PIN_ROWS)]} {
    set macros {}
}
foreach upper $macros {
    foreach lower $macros {
        set u [$upper getBBox]
        set l [$lower getBBox]
        if {[$l yMax] >= [$u yMin] || [$l xMax] <= [$u xMin] || [$u xMax] <= [$l xMin]} continue
        if {[$u yMin] - [$l yMax] <= 2 * $halo + $row_height} continue
        set between 0
        foreach other $macros {
            set o [$other getBBox]
            if {[$o yMin] >= [$l yMax] && [$o yMax] <= [$u yMin] && [$o xMax] > [$u xMin] && [$o xMin] < [$u xMax]} {
                set between 1
            }
        }
        if {$between} continue
        # Rows of the channel, outside the halos
        set y_low [expr {[$core yMin] + int(ceil(double([$l yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
        set y_high [expr {[$core yMin] + int(floor(double([$u yMin] - $halo - [$core yMin]) / $row_height)) * $row_height}]
        lappend channels [list [expr {max([$u xMin], [$l xMin])}] $y_low [expr {min([$u xMax], [$l xMax])}] $y_high $upper $lower]
    }
}

# Tie cells that hold a macro pin in a channel go beside their pin, in the
# rows nearest to its macro, and stay there through global placement
set ties {}
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
    lappend ties [lindex $tie 0]
}
set beside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $ties} continue
    set net NULL
    foreach it [$inst getITerms] {
        if {[[$it getMTerm] getSigType] eq "SIGNAL"} {
            set net [$it getNet]
        }
    }
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
        set macro [$it getInst]
        if {![[$macro getMaster] isBlock]} continue
        lassign [$it getAvgXY] ok px py
        if {!$ok} continue
        foreach channel $channels {
            lassign $channel x1 y1 x2 y2 upper lower
            if {$px < $x1 || $px > $x2} continue
            if {$macro eq $upper && $py <= [[$upper getBBox] yMin] + $halo} {
                set y [expr {$y2 - $row_height}]
            } elseif {$macro eq $lower && $py >= [[$lower getBBox] yMax] - $halo} {
                set y $y1
            } else {
                continue
            }
            set x [expr {$px - [$master getWidth] / 2}]
            set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend placed_ties $inst
            incr beside
            break
        }
        break
    }
}
puts "tie cells beside macro pins: $beside"

# Block the channels for the rest of the logic while it is placed
set blockages {}
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    puts [format "channel blocked: x %.2f-%.2f y %.2f-%.2f um" \
        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}

# Reserve the input ports' diodes by their pins
reserve_port_diodes $block

# Place by wire length; timing-driven placement stays off on this kit with scan
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

# Free the ties for legalization, and keep the channel blocked but for the
# rows beside each macro, where the ties and the repairs of the macros'
# nets may stand
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
if {[info exists placed_ties]} {
    foreach inst $placed_ties {
        $inst setPlacementStatus PLACED
    }
}
set rows [expr {[info exists ::env(CHANNEL_PIN_ROWS)] ? $::env(CHANNEL_PIN_ROWS) : 0}]
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set y_low [expr {$y1 + $rows * $row_height}]
    set y_high [expr {$y2 - $rows * $row_height}]
    if {$y_high > $y_low} {
        odb::dbBlockage_create $block $x1 $y_low $x2 $y_high
        puts [format "channel kept clear: x %.2f-%.2f y %.2f-%.2f um" \
            [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
    }
}

estimate_parasitics -placement
report_design_area

save_stage global_place
