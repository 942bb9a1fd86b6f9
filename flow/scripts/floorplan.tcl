# Floorplan
source flow/scripts/common.tcl
open_stage scan_replace
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Remove the buffers that ABC put in; placement repairs what needs one
remove_buffers

# Split tie cells to the kit's fanout limit
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
    lassign $tie cell pin
    repair_tie_fanout -separation 1 -max_fanout $::env(TIE_MAX_FANOUT) [get_lib_pins */$cell/$pin]
}

check_constrained 0

# Sum cell and macro areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Snap a length up or down to a pitch
proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# Margins keep the core on the site and row grid
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]

if {$::env(BLOCKS) eq ""} {
    # Size the core for the utilization and the die for the aspect ratio
    set ratio $::env(ASPECT_RATIO)
    set core_target [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
    set b [expr {2.0 * ($ratio * $margin_y - $margin_x)}]
    set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $ratio * $core_target)) / (2.0 * $ratio)}]
    set core_width [expr {$core_target / $core_height}]
} else {
    # Set the blocks in two columns around the spine; the spine holds the
    # top's own cells and stores at the utilization, and the die is no
    # flatter than the aspect limit
    set master [[ord::get_db] findMaster [lindex $::env(BLOCKS) 0]]
    set block_width [expr {double([$master getWidth]) / $dbu}]
    set block_height [expr {double([$master getHeight]) / $dbu}]
    set blocks_area [expr {4.0 * $block_width * $block_height}]
    # The channel is a limit: round it down to the site grid, so that the
    # blocks stay on the top's sites and tracks
    set channel [snap_down $::env(BLOCK_CHANNEL) $site_width]
    set core_width [expr {2.0 * $block_width + $channel}]
    set spine_area [expr {($cell_area + $macro_area - $blocks_area) / $::env(UTILIZATION)}]
    set spine_height [expr {max($spine_area / $core_width, $::env(SPINE_MIN_HEIGHT))}]
    set core_height [expr {2.0 * $block_height + $spine_height}]
    set least_height [expr {($core_width + 2.0 * $margin_x) / $::env(ASPECT_LIMIT) - 2.0 * $margin_y}]
    set core_height [expr {max($core_height, $least_height)}]
}
# Hold a frozen outline where the level gives one: its die is a goal, so a
# grown netlist raises the utilization instead of the die
if {[info exists ::env(DIE_SIZE)]} {
    lassign $::env(DIE_SIZE) frozen_width frozen_height
    set core_width [expr {$frozen_width - 2.0 * $margin_x}]
    set core_height [expr {$frozen_height - 2.0 * $margin_y}]
}
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {[info exists channel]} {
    puts [format "block channel %.2f um" $channel]
}

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid; the platform's own miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
foreach layer {TopMetal1 TopMetal2} {
    set routing [$tech findLayer $layer]
    set pitch [expr {double([$routing getPitch]) / $dbu}]
    set offset [expr {double([$routing getOffset]) / $dbu}]
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

save_stage floorplan
