# Port diodes
#
# Each input port but the clocks gets an antenna diode inside, so that the
# wire that the top brings to the pin meets a diode. The abstract passes the
# diode's area on to the top's check only where the diode joins the pin on
# the pin's layer or below (flow/scripts/abstract_antenna.py). Diodes that
# were placed after the repairs, at the free site nearest the pin, stood 25
# to 65 um away, since the rows by the pins were full by then, and the
# router joined all but one of 104 above the pin's layer: the inputs then
# kept their whole inside ratio, up to 187 of 200 (top route 5).
#
# So the diodes are reserved before global placement, in the rows nearest
# their pins, and fixed there (FIRM): a pin on a vertical layer gets its
# diode's pin on its own track, within a site and a half, so that one
# straight wire on the pin's layer joins them, if such a spot lies within
# PORT_DIODE_TRACK_ROWS rows of the pin's edge; a pin on a horizontal layer,
# and one whose track is taken that far (a macro's halo beside the pin),
# gets the free spot nearest it. They stay unconnected through the repairs, which would
# otherwise move a diode behind a port buffer, and global route joins each
# to its port's net once the repairs are done.

# The diode of a port, named without brackets, which the extracted
# parasitics would escape and timing then miss
proc port_diode_name {bterm} {
    return [string map {[ _ ] _} "port_diode_[$bterm getName]"]
}

# Input ports that get a diode: not supplies, and no clock, since a diode
# would load the tree
proc port_diode_ports {block} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
                break
            }
        }
        if {!$clock} {
            lappend ports $bterm
        }
    }
    return $ports
}

# The spot {x y orient cost} of least cost for a diode whose pin should
# stand at x, near y. With a track, the diode's pin must lie within a site
# and a half of x, and each site off counts as much as a row.
proc best_spot {rows used width pin_offset row_height x y track} {
    set best {}
    dict for {row_y segments} $rows {
        set dy [expr {max(0, $row_y - $y, $y - $row_y - $row_height)}]
        if {$best ne {} && $dy > [lindex $best 3]} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]]
        foreach segment $segments {
            lassign $segment row_min row_max row_site orient
            set start $row_min
            set gaps {}
            foreach span $spans {
                lassign $span from to
                if {$to <= $row_min || $from >= $row_max} continue
                if {$from > $start} {
                    lappend gaps [list $start $from]
                }
                set start [expr {max($start, $to)}]
            }
            lappend gaps [list $start $row_max]
            set ideal [expr {$x - $pin_offset}]
            set ideal [expr {$row_min + round(double($ideal - $row_min) / $row_site) * $row_site}]
            foreach gap $gaps {
                lassign $gap from to
                set low [expr {$row_min + (($from - $row_min + $row_site - 1) / $row_site) * $row_site}]
                set high [expr {$to - $width}]
                if {$high < $low} continue
                if {$track} {
                    set candidates [list $ideal [expr {$ideal - $row_site}] [expr {$ideal + $row_site}]]
                } else {
                    set spot [expr {min(max($ideal, $low), $high)}]
                    set candidates [list [expr {$row_min + (($spot - $row_min) / $row_site) * $row_site}]]
                }
                foreach spot $candidates {
                    if {$spot < $low || $spot > $high} continue
                    set dx [expr {abs($spot + $pin_offset - $x)}]
                    set cost [expr {$track ? $dy + 8 * $dx : $dy + $dx}]
                    if {$best eq {} || $cost < [lindex $best 3]} {
                        set best [list $spot $row_y $orient $cost]
                    }
                }
            }
        }
    }
    return $best
}

# Reserve the diodes: place each, unconnected and fixed, before global
# placement
proc reserve_port_diodes {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    set width [$master getWidth]
    set pin_box [[$master findMTerm A] getBBox]
    set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

    # Row segments by the row's place
    set rows {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_origin [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }

    # Spans taken in each row: placed cells, macros with their halo, and
    # hard blockages
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set used {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        set first [expr {$row_origin + (($y0 - $row_origin) / $row_height) * $row_height}]
        for {set y $first} {$y < $y1} {incr y $row_height} {
            if {$y + $row_height > $y0} {
                dict lappend used $y [list $x0 $x1]
            }
        }
    }

    # Place along each edge in order, so that neighbours share the rows
    set ports {}
    foreach bterm [port_diode_ports $block] {
        set box [$bterm getBBox]
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {[$layer getDirection] eq "VERTICAL"}]]
    }
    set ports [lsort -integer -index 2 [lsort -integer -index 1 $ports]]
    set reserved 0
    set off_track 0
    set track_reach [expr {round($::env(PORT_DIODE_TRACK_ROWS) * $row_height)}]
    set worst_dx 0
    set worst_dy 0
    foreach port $ports {
        lassign $port bterm x y track
        set name [port_diode_name $bterm]
        if {[$block findInst $name] ne "NULL"} {
            error "port diode $name is there already"
        }
        set spot [best_spot $rows $used $width $pin_offset $row_height $x $y $track]
        if {$track && ($spot eq {} || [lindex $spot 3] > $track_reach)} {
            set spot [best_spot $rows $used $width $pin_offset $row_height $x $y 0]
            set track 0
            incr off_track
        }
        if {$spot eq {}} {
            error "no free site for the diode of [$bterm getName]"
        }
        lassign $spot sx sy orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $sx $sy
        $inst setPlacementStatus FIRM
        dict lappend used $sy [list $sx [expr {$sx + $width}]]
        incr reserved
        set dx [expr {abs($sx + $pin_offset - $x)}]
        if {$track && $dx > $worst_dx} {
            set worst_dx $dx
        }
        set dy [expr {abs($sy - $y)}]
        if {$dy > $worst_dy} {
            set worst_dy $dy
        }
    }
    puts [format "port diodes reserved %d, %d off their pin's track, largest track offset %.2f um, largest distance from the pin's edge %.2f um" \
        $reserved $off_track [expr {double($worst_dx) / $dbu}] [expr {double($worst_dy) / $dbu}]]
    return $reserved
}

# Join each reserved diode to its port's net, once the repairs are done
proc connect_port_diodes {block} {
    set joined 0
    set names {}
    foreach bterm [$block getBTerms] {
        set inst [$block findInst [port_diode_name $bterm]]
        if {$inst eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm A]
        if {[$iterm getNet] ne "NULL"} {
            error "port diode [$inst getName] is joined to [[$iterm getNet] getName] already"
        }
        $iterm connect [$bterm getNet]
        lappend names [$inst getName]
        incr joined
    }
    foreach inst [$block getInsts] {
        if {[string match port_diode_* [$inst getName]] && [$inst getName] ni $names} {
            error "port diode [$inst getName] has no input port"
        }
    }
    return $joined
}
