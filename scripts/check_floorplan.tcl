# Floorplan, placement and scan check
# Holds a placed or routed database and the level's flow settings to the
# plan in the specification. CHECK_DB names the database; CHECK_BREAK spoils
# one item of it in memory first, to show that the check for that item fails.

source flow/scripts/common.tcl
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set level $::env(DESIGN)
set failures 0
set passes 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc corners {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc in_um {values} {
    return [lmap value $values {format %.2f [um $value]}]
}

proc verdict {item ok detail} {
    if {$ok} {
        incr ::passes
        puts "pass  $item: $detail"
    } else {
        incr ::failures
        puts "FAIL  $item: $detail"
    }
}

# Stage of the database, from its file name
# Stages after detail_place add the clock tree, hold cells, repairs and
# diodes. On their databases the utilization is reported, not judged, and
# the die and core must be exactly those of the floorplan stage instead.
set stage [file rootname [file tail $::env(CHECK_DB)]]
set stage_family [regsub {^eco_[0-9]+$} $stage eco]
set placement_stages {scan_replace floorplan macro_place pin_place pdn global_place scan_stitch repair_design repair_timing detail_place}
set later_stages {cts post_cts global_route detail_route eco fill final}
set routed_stages {detail_route eco fill final}
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne $stage} {
    puts "FAIL  stage: CHECK_STAGE is $::env(CHECK_STAGE), the database is $stage"
    exit 1
}
if {$stage_family ni $placement_stages && $stage_family ni $later_stages} {
    puts "FAIL  stage: no flow stage writes $stage.odb"
    exit 1
}
if {($stage_family in $routed_stages) != ($routed_nets > 0)} {
    puts "FAIL  stage: $stage database with $routed_nets routed nets"
    exit 1
}
set placed [expr {$stage_family in $placement_stages}]
puts "database of stage $stage, [expr {$placed ? {placed} : {after placement}}], $routed_nets nets routed"

# Plan from the specification
set plan(kgde_eq,aspect) 1.6
set plan(kgde_eq,utilization) 0.52
set plan(kgde_eq,channel) 70.0
set plan(kgde_eq,chains) [exec sed -n {s/.*KGDE_EQ_SCAN_CHAINS *\([0-9]*\).*/\1/p} rtl/kgde_params.vh]
set plan(kgde_eq,macros) {u_history.u_h0 R0 u_history.u_h1 MX u_taps.u_t0 R0 u_taps.u_t1 MX}
set plan(kgde_top,aspect_limit) 1.25
set plan(kgde_top,channel) 40.0
set plan(kgde_top,chains) [exec sed -n {s/.*KGDE_TOP_SCAN_CHAINS *\([0-9]*\).*/\1/p} rtl/kgde_params.vh]
set plan(kgde_top,macros) {u_eq0 R0 u_eq1 R0 u_eq2 MX u_eq3 MX}
set plan(kgde_top,corners) {u_eq0 NW u_eq1 NE u_eq2 SW u_eq3 SE}
set plan(kgde_top,utilization) 0.52
set plan(kgde_top,stores) {0 R0 1 R0 2 MX 3 MX}
set plan(kgde_top,pins) {west {clk rst_n rx*} east {tx* pilot* fit_*} north {ring_* scan_*}}
set plan(kgde_top,domains) {24 clk 25 clk 26 clk 27 clk 28 clk 29 clk 30 ring_clk}
set plan(max_chain) 400
set plan(top_layer) [exec sed -n {s/^top_layer *= *"\(.*\)"/\1/p} signoff/$level.limits.toml]
set plan(supply_layer) [exec sed -n {s/^top_supply_layer *= *"\(.*\)"/\1/p} signoff/$level.limits.toml]

# Find a macro by the path of the instance above it
proc macro_at {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && ($name eq $path || [string first "$path." $name] == 0)} {
            return $inst
        }
    }
    return NULL
}

# Spoil one item on request
if {[info exists ::env(CHECK_BREAK)]} {
    puts "spoiling: $::env(CHECK_BREAK)"
    switch $::env(CHECK_BREAK) {
        pin {
            set bterm [lindex [$block getBTerms] 0]
            set pin [lindex [$bterm getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            set die [$block getDieArea]
            set middle [expr {([$die yMin] + [$die yMax]) / 2}]
            odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] $middle [$die xMax] [expr {$middle + 100}]
        }
        orientation {
            set inst [macro_at [lindex $plan($level,macros) 0]]
            $inst setPlacementStatus PLACED
            $inst setOrient R180
        }
        keepout {
            set inst [macro_at [lindex $plan($level,macros) 0]]
            set box [$inst getBBox]
            foreach cell [$block getInsts] {
                if {![[$cell getMaster] isBlock]} {
                    $cell setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}]
                    break
                }
            }
        }
        chain {
            foreach cell [$block getInsts] {
                set scd [$cell findITerm SCD]
                if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
                    $scd disconnect
                    break
                }
            }
        }
        partition {
            set inst [macro_at u_eq0]
            set first [$inst findITerm "scan_in\[0\]"]
            set second [$inst findITerm "scan_in\[1\]"]
            set first_net [$first getNet]
            set second_net [$second getNet]
            $first disconnect
            $second disconnect
            $first connect $second_net
            $second connect $first_net
        }
        layer {
            set env(SIGNAL_LAYERS) Metal1-TopMetal2
        }
        store {
            set inst [macro_at "u_estimates.g_store\[0\].u_store"]
            $inst setPlacementStatus PLACED
            $inst setOrient MX
        }
        channel {
            foreach path {u_eq0 u_eq2} {
                set inst [macro_at $path]
                $inst setPlacementStatus PLACED
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x - [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
            }
        }
        aspect {
            set die [$block getDieArea]
            $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - [$die dy] / 8}]]
        }
        utilization {
            set env(UTILIZATION) 0.40
        }
        crowding {
            if {!$placed} {
                error "crowding spoils a placed database only"
            }
            set core [$block getCoreArea]
            set master [[ord::get_db] findMaster $::env(HOLD_DELAY_CELL)]
            set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            set count [expr {int(0.08 * [um [$core dx]] * [um [$core dy]] / $cell_area) + 1}]
            puts "adding $count cells of [$master getName], 8 points of the core"
            for {set index 0} {$index < $count} {incr index} {
                odb::dbInst_create $block $master crowding_$index
            }
        }
        outline {
            if {$placed} {
                error "outline spoils a database after placement only"
            }
            set core [$block getCoreArea]
            set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
            $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $site_width}] [$core yMax]]
        }
        default {
            error "nothing to spoil by $::env(CHECK_BREAK)"
        }
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline and utilization
# Filler cells are left out of the areas: the routed database fills every
# free site with them, which would read as a full core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set ratio [expr {$die_width / $die_height}]
if {$level eq "kgde_eq"} {
    verdict aspect [expr {abs($ratio - $plan(kgde_eq,aspect)) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]
    verdict "utilization setting" [expr {$::env(UTILIZATION) == $plan(kgde_eq,utilization)}] "$::env(UTILIZATION)"
    if {$placed} {
        verdict utilization [expr {$utilization >= $plan(kgde_eq,utilization) - 0.005 && $utilization <= $plan(kgde_eq,utilization) + 0.06}] \
            [format "%.1f%% of the core, cells and macros, with placement's repairs" [expr {100 * $utilization}]]
    }
} else {
    verdict aspect [expr {$ratio <= $plan(kgde_top,aspect_limit) && 1.0 / $ratio <= $plan(kgde_top,aspect_limit)}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]
    verdict "utilization setting" [expr {$::env(UTILIZATION) == $plan(kgde_top,utilization)}] "$::env(UTILIZATION)"
}

# Hold the outline to the floorplan's after placement
if {!$placed} {
    set frozen_file [file join [file dirname $::env(CHECK_DB)] floorplan.odb]
    if {[file exists $frozen_file]} {
        set frozen [odb::dbDatabase_create]
        odb::read_db $frozen $frozen_file
        set frozen_block [[$frozen getChip] getBlock]
        set frozen_die [corners [$frozen_block getDieArea]]
        set frozen_core [corners [$frozen_block getCoreArea]]
        odb::dbDatabase_destroy $frozen
        set same [expr {[corners $die] eq $frozen_die && [corners $core] eq $frozen_core}]
        set detail "die [in_um [corners $die]], core [in_um [corners $core]] um"
        if {$same} {
            append detail ", as in $frozen_file"
        } else {
            append detail ", not the floorplan's die [in_um $frozen_die], core [in_um $frozen_core] um"
        }
        verdict outline $same $detail
    } else {
        verdict outline 0 "no floorplan database $frozen_file to compare with"
    }

    # Split the area by what added it
    set parts {clock 0.0 hold 0.0 repair 0.0 diodes 0.0 rest 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        set name [$inst getName]
        set cell [$master getName]
        if {$type eq "CORE_ANTENNACELL"} {
            set part diodes
        } elseif {[string match sg13g2_dlygate* $cell] || [regexp {^hold(_delay_)?[0-9]+$} $name]} {
            set part hold
        } elseif {[regexp {^(clkbuf_|delaybuf_|clock_pin_buffer_|clock_trim_|clkload[0-9])} $name]} {
            set part clock
        } elseif {[string match sg13g2_buf_* $cell]} {
            set part repair
        } else {
            set part rest
        }
        dict set parts $part [expr {[dict get $parts $part] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set shares {}
    foreach {part label} {clock "clock tree" hold "hold delay cells" repair "repair buffers" diodes "antenna diodes" rest "the rest"} {
        set area [dict get $parts $part]
        lappend shares [format "%s %.0f um2 (%.1f)" $label $area [expr {100 * $area / $core_area}]]
    }
    verdict utilization 1 [format "%.1f%% of the core, not judged after placement, in points: %s" [expr {100 * $utilization}] [join $shares ", "]]
}

# Macro orientations and arrangement
foreach {path orientation} $plan($level,macros) {
    set inst [macro_at $path]
    verdict "orientation $path" [expr {$inst ne "NULL" && [$inst getOrient] eq $orientation}] \
        [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]
}
if {$level eq "kgde_eq"} {
    set boxes {}
    foreach {path orientation} $plan(kgde_eq,macros) {
        lappend boxes [[macro_at $path] getBBox]
    }
    lassign $boxes h0 h1 t0 t1
    set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centred 1
    foreach box $boxes {
        if {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) > 0.5 * $dbu} {
            set centred 0
        }
    }
    verdict "column centred" $centred "east-west"
    verdict "column north" [expr {[$h0 yMax] == [$core yMax]}] "H0 against the core's north edge"
    set channels [list [um [expr {[$h0 yMin] - [$h1 yMax]}]] [um [expr {[$t0 yMin] - [$t1 yMax]}]]]
    verdict channels [expr {[lindex $channels 0] == $plan(kgde_eq,channel) && [lindex $channels 1] == $plan(kgde_eq,channel)}] "$channels um"
    verdict "column order" [expr {[$h0 yMin] > [$h1 yMin] && [$h1 yMin] > [$t0 yMin] && [$t0 yMin] > [$t1 yMin]}] "H0, H1, T0, T1 from the north"
} else {
    # Blocks in the core's corners, two columns apart by the channel
    set corners_ok 1
    foreach {path corner} $plan(kgde_top,corners) {
        set box [[macro_at $path] getBBox]
        set x_edge [expr {[string match *W $corner] ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        set y_edge [expr {[string match N* $corner] ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        if {!$x_edge || !$y_edge} {
            set corners_ok 0
        }
        set block_box($corner) $box
    }

    # Channel at most the limit, and the widest that the site grid allows below it
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set limit [expr {round($plan(kgde_top,channel) * $dbu)}]
    set channels {}
    set channel_ok 1
    foreach {west east} {NW NE SW SE} {
        set channel [expr {[$block_box($east) xMin] - [$block_box($west) xMax]}]
        lappend channels [format %.2f [um $channel]]
        if {$channel > $limit || $channel <= $limit - $site_width || $channel % $site_width} {
            set channel_ok 0
        }
    }
    verdict "block channel" $channel_ok "$channels um, at most $plan(kgde_top,channel) um on the [um $site_width] um site grid"
    verdict "block corners" $corners_ok "u_eq0 to u_eq3 at the north-west, north-east, south-west and south-east corners"

    # Spine: the top's own cells and stores at the utilization, taller
    # only where the die would be flatter than the aspect limit
    puts "checking the spine"
    set spine_bottom [expr {max([$block_box(SW) yMax], [$block_box(SE) yMax])}]
    set spine_top [expr {min([$block_box(NW) yMin], [$block_box(NE) yMin])}]
    set spine_area [expr {[um [$core dx]] * [um [expr {$spine_top - $spine_bottom}]]}]
    set own_area 0.0
    set partition [[macro_at u_eq0] getMaster]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$master ne $partition && [$master getType] ne "CORE_SPACER"} {
            set own_area [expr {$own_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set spine_height [um [expr {$spine_top - $spine_bottom}]]
    set sized [expr {$own_area / $plan(kgde_top,utilization) / [um [$core dx]]}]
    set flattest [expr {$die_width / $plan(kgde_top,aspect_limit) - ($die_height - $spine_height)}]
    set needed [expr {max($sized, $flattest)}]
    set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    verdict "spine height" [expr {$spine_height >= $flattest - 1.0 && $own_area / $spine_area <= $plan(kgde_top,utilization) + 0.06 \
        && $spine_height <= $needed + 2.0 * $row}] \
        [format "%.1f um, %.1f um at the utilization, %.1f um for the aspect limit, %.1f%% used" $spine_height $sized $flattest [expr {100.0 * $own_area / $spine_area}]]

    # Stores on the spine's long sides, pins toward its centre line, each
    # between its block's interface pins and the core's centre
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {($spine_bottom + $spine_top) / 2.0}]
    set gap [expr {($::env(STORE_GAP) + $::env(MACRO_HALO)) * $dbu}]
    foreach {port orientation} $plan(kgde_top,stores) {
        set path "u_estimates.g_store\[$port\].u_store"
        set store [macro_at $path]
        set owner [macro_at u_eq$port]
        set owner_box [$owner getBBox]
        if {$store eq "NULL"} {
            verdict "store $port" 0 missing
            continue
        }
        set box [$store getBBox]
        set north [expr {[$owner_box yMin] >= $spine_top}]
        set edge [expr {$north ? [$owner_box yMin] : [$owner_box yMax]}]
        set pins {}
        foreach iterm [$owner getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box yMin] == $edge || [$pin_box yMax] == $edge} {
                lappend pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            }
        }
        set pins_x [expr {[llength $pins] ? ([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0 : 0.0}]
        set low [expr {min($pins_x, $centre_x)}]
        set high [expr {max($pins_x, $centre_x)}]
        set inside [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
        set against [expr {$north ? $edge - [$box yMax] <= $gap : [$box yMin] - $edge <= $gap}]
        set facing [expr {$north ? [$box yMax] > $centre_y && [$store getOrient] eq "R0" : [$box yMin] < $centre_y && [$store getOrient] eq "MX"}]
        set between [expr {[$box xMin] >= $low && [$box xMax] <= $high}]
        verdict "store $port" [expr {[llength $pins] && $inside && $against && $facing && $between && [$store getOrient] eq $orientation}] \
            [format "%s at %.1f %.1f um, %.1f um from u_eq%s, between x %.1f and %.1f um" [$store getOrient] [um [$box xMin]] [um [$box yMin]] \
                [um [expr {$north ? $edge - [$box yMax] : [$box yMin] - $edge}]] $port [um $low] [um $high]]
    }
}

# Keep-outs: no cell in a macro or its halo
puts "checking keep-outs"
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo && \
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

puts "checking pins"
# Pin sides: each port on its edge, near its planned place along it. The
# partition's plan is its settings; the top's is the specification's: the
# west and east ports within the spine, the north ones within a sixth of
# the die's width of its centre.
proc planned_side {name} {
    global level plan
    if {$level eq "kgde_top"} {
        foreach {edge patterns} $plan(kgde_top,pins) {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    return $edge
                }
            }
        }
        return ""
    }
    set side ""
    foreach edge {west east north south} {
        set variable PINS_[string toupper $edge]
        if {![info exists ::env($variable)]} continue
        foreach pattern $::env($variable) {
            if {($pattern eq "*" && $side eq "") || ($pattern ne "*" && [string match $pattern $name])} {
                set side $edge
            }
        }
    }
    return $side
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [planned_side $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $side {
        west {set ok [expr {[$box xMin] == [$die xMin]}]; set along [expr {$y / [$die dy]}]}
        east {set ok [expr {[$box xMax] == [$die xMax]}]; set along [expr {$y / [$die dy]}]}
        north {set ok [expr {[$box yMax] == [$die yMax]}]; set along [expr {$x / [$die dx]}]}
        south {set ok [expr {[$box yMin] == [$die yMin]}]; set along [expr {$x / [$die dx]}]}
        default {set ok 0; set along 0.0}
    }
    if {$level eq "kgde_top"} {
        if {$side in {west east}} {
            set ok [expr {$ok && $y > $spine_bottom && $y < $spine_top}]
        } else {
            set ok [expr {$ok && abs($along - 0.5) <= 1.0 / 6.0}]
        }
    } elseif {$side ne ""} {
        set ok [expr {$ok && abs($along - $::env(PINS_[string toupper $side]_AT)) <= 1.0 / 6.0}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "off their edge or place: [lrange $misplaced 0 9]" : "every port on its edge, at its planned place"}]

# Routing and supply layers against the limits
set tech [ord::get_db_tech]
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
verdict "signal layers" [expr {$signal_top eq $plan(top_layer)}] "$::env(SIGNAL_LAYERS), limit $plan(top_layer)"
set top_level [[$tech findLayer $plan(top_layer)] getRoutingLevel]
set supply_level [[$tech findLayer $plan(supply_layer)] getRoutingLevel]
set high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict "signal pin layers" [expr {![llength $high]}] "[llength $high] pins above $plan(top_layer)"
set supply_pins [lsort -unique $supply_pins]
verdict "supply pin layer" [expr {$supply_pins eq $plan(supply_layer)}] "$supply_pins"
set grid_layers {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
set above {}
foreach layer $grid_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
        lappend above $layer
    }
}
verdict "grid layers" [expr {![llength $above]}] "$grid_layers"

# Wide TopMetal2 lines keep 5 um from their neighbours over a long parallel run
set lines {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set close 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] ax1 ay1 ax2 ay2
    set a_width [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] bx1 by1 bx2 by2
        set b_width [expr {min($bx2 - $bx1, $by2 - $by1)}]
        if {max($a_width, $b_width) <= 5.0 * $dbu} continue
        set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set run [expr {max($run_x, $run_y)}]
        set spacing [expr {max(max($ax1, $bx1) - min($ax2, $bx2), max($ay1, $by1) - min($ay2, $by2))}]
        if {$run > 50.0 * $dbu && $spacing >= 0 && $spacing < 5.0 * $dbu} {
            incr close
        }
    }
}
verdict "wide TopMetal2 spacing" [expr {$close == 0}] "$close pairs of lines over 5 um wide closer than 5 um over 50 um, of $count lines"

# Scan chains: trace each from scan_in to scan_out
# Antenna diodes are skipped as loads: routing hangs them on port and block
# pin nets, and having no output they cannot carry a chain.
proc loads_through_buffers {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set cell [[$inst getMaster] getName]
        if {[string match *_buf_* $cell] || [string match *dlygate* $cell]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
        } else {
            lappend found $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                foreach name {CLK A} {
                    if {[set next [$driver findITerm $name]] ne "NULL"} break
                }
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

set first_stages {}
set listed [open $::env(OUT)/synchronizers.txt]
foreach line [split [read $listed] "\n"] {
    if {[string trim $line] eq ""} continue
    set name [lindex [split $line /] end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend first_stages [$pin getInst]
        }
    }
}
close $listed

set domains {}
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] port range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend domains $chain $port
    }
}
if {$level eq "kgde_eq"} {
    verdict "chain count" [expr {[dict size $domains] == $plan(kgde_eq,chains)}] "[dict size $domains] chains of the level's own"
} else {
    set own [expr {$plan(kgde_top,chains) - 4 * $plan(kgde_eq,chains)}]
    verdict "chain count" [expr {[dict size $domains] == $own && [lsort -stride 2 -integer $domains] eq $plan(kgde_top,domains)}] \
        "[dict size $domains] chains of the level's own: $domains"

    # Chains through the partitions: chain 6p + c is chain c of u_eq<p>
    set wrong {}
    for {set port 0} {$port < 4} {incr port} {
        set inst [macro_at u_eq$port]
        for {set chain 0} {$chain < $plan(kgde_eq,chains)} {incr chain} {
            set outer [expr {$port * $plan(kgde_eq,chains) + $chain}]
            set loads [loads_through_buffers [[$block findBTerm "scan_in\[$outer\]"] getNet]]
            set into [expr {[llength $loads] == 1 && ![string match *dbBTerm* [lindex $loads 0]] \
                && [[lindex $loads 0] getInst] eq $inst && [[[lindex $loads 0] getMTerm] getName] eq "scan_in\[$chain\]"}]
            set loads [loads_through_buffers [[$inst findITerm "scan_out\[$chain\]"] getNet]]
            set out_of [expr {[llength $loads] == 1 && [string match *dbBTerm* [lindex $loads 0]] \
                && [[lindex $loads 0] getName] eq "scan_out\[$outer\]"}]
            if {!$into || !$out_of} {
                lappend wrong $outer
            }
        }
    }
    verdict "partition chains" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "chains not through their partition: $wrong" : "chains 0 to [expr {4 * $plan(kgde_eq,chains) - 1}] each through its partition's chain"}]
}

set stitched 0
foreach {chain port} $domains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set ended ""
    set broken ""
    while {1} {
        set loads [loads_through_buffers $net]
        set scan_loads {}
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    set ended [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend scan_loads $load
            }
        }
        if {$ended ne ""} break
        if {[llength $scan_loads] != 1} {
            set broken "[llength $scan_loads] scan inputs after [llength $flops] flops"
            break
        }
        set inst [[lindex $scan_loads 0] getInst]
        if {[lsearch -exact $flops $inst] >= 0} {
            set broken "loop"
            break
        }
        lappend flops $inst
        lappend clocks [clock_port $inst]
        set net [[$inst findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    set last_flop [lindex $flops end]
    set ok [expr {$broken eq "" && $ended eq "scan_out\[$chain\]" && [llength $flops] <= $plan(max_chain) && $clocks eq $port \
        && [lsearch -exact $first_stages $last_flop] < 0}]
    verdict "chain $chain" $ok [expr {$broken ne "" ? $broken : "[llength $flops] flops on $clocks to $ended"}]
    incr stitched [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
verdict "flops on chains" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops"

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}
