# Partition clock offsets

proc stop {message} {
    puts "offsets: ERROR $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Run a command and return what it printed, stopping on an error or on a
# constraint that names nothing
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $text
        stop "[lindex $args 0]: $message"
    }
    if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $text line]} {
        stop "[lindex $args 0]: $line"
    }
    return $text
}

# Read the view's clock latency, rising edge, from its Liberty file
proc view_latency {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set found {}
    foreach side {min max} {
        set start [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*\S\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
            stop "$lib_file has no ${side}_clock_tree_path"
        }
        lappend found $value
    }
    return $found
}

# Early and late arrival of the clock at a pin, for one edge there
proc early_late {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set found {}
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            if {[lindex $key 0] ne "clk"} continue
            lappend found $time
        }
        if {![llength $found]} {
            stop "no $side arrival of clk at [get_full_name $pin]"
        }
        lappend times [ns [tcl::mathfunc::$side {*}$found]]
    }
    return $times
}

# Walk a clock pin's branch back to the port, with the arrival at each
# stage's input and output and the wire between stages
proc branch {pin} {
    set stages {}
    set edge rise
    while {1} {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
        if {![dict exists $arrival clk]} break
        set load_time [ns [lindex [dict values [dict get $arrival clk]] 0]]
        set driver ""
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            lappend stages [format "%s %.3f" [get_full_name $pin] $load_time]
            break
        }
        set driver_time [ns [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$driver vertices] 0] $edge] clk]] 0]]
        set inst [$driver instance]
        lappend stages [format "%s %.3f (wire %.3f)" [get_full_name $pin] $load_time [expr {$load_time - $driver_time}]]
        set input ""
        foreach other [get_pins -quiet -of_objects $inst] {
            if {[get_property $other direction] eq "input" && [sta::is_clock $other]} {
                set input $other
            }
        }
        if {$input eq ""} break
        if {[string match "*_inv_*" [get_name [$inst cell]]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        lappend stages [format "%s %.3f (%s %.3f)" [get_full_name $driver] $driver_time [get_name [$inst cell]] \
            [expr {$driver_time - [ns [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] $edge] clk]] 0]]}]]
        set pin $input
    }
    return $stages
}

# List the antenna diodes on clock nets
proc clock_diodes {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/A]
        if {![llength $pin] || ![sta::is_clock $pin]} continue
        dict lappend found [$net getName] [$inst getName]
    }
    return $found
}

set build [file normalize [setting OFFSETS_BUILD]]
set corner [setting OFFSETS_CORNER]
set level [setting OFFSETS_LEVEL]
set stage [setting OFFSETS_STAGE final]
set parasitics [setting OFFSETS_PARASITICS spef]
set figures [setting OFFSETS_FIGURES]
set repository [setting OFFSETS_REPOSITORY /work/main]
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
sta::set_thread_count [setting OFFSETS_THREADS 4]
puts "offsets: $level $stage at $corner ($parasitics) from $build"

if {$level ni {kgde_eq kgde_top}} {
    stop "OFFSETS_LEVEL is $level, not kgde_eq or kgde_top"
}
if {$corner ni {slow fast typ}} {
    stop "OFFSETS_CORNER is $corner, not slow, fast or typ"
}
if {$parasitics ni {spef placement}} {
    stop "OFFSETS_PARASITICS is $parasitics, not spef or placement"
}

# Gather the corner's Liberty views, as common.mk lists them
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set view $build/kgde_eq/final/kgde_eq_$corner.lib
set liberty [list $kit/lib/sg13g2_stdcell_$cell_corner.lib $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]
if {$level eq "kgde_top"} {
    lappend liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib $view
}
set database $build/$level/$stage.odb
set spef $build/$level/${stage}_$corner.spef
set inputs [concat $liberty [list $database $view]]
if {$parasitics eq "spef"} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        stop "missing or empty input $file"
    }
}

# Load one corner only
define_corners $corner
foreach lib $liberty {
    captured read_liberty -corner $corner $lib
}
captured read_db $database

# Annotate the wires
if {$parasitics eq "spef"} {
    captured read_spef -corner $corner $spef
} else {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file [open $kit/setRC.tcl]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
            set line "$head[expr {$value * $scale}]$tail"
        }
        eval $line -corner $corner
    }
    close $file
    estimate_parasitics -placement
}

# Leave the partition's clock port undriven, as its abstract does
if {$level eq "kgde_eq"} {
    rename set_driving_cell set_driving_cell_ports
    proc set_driving_cell {args} {
        set ports {}
        foreach port [sta::get_ports_error ports [lindex $args end]] {
            if {[get_full_name $port] ne "clk"} {
                lappend ports $port
            }
        }
        set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
    }
}

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
cd $repository
captured read_sdc sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] name pins means
if {![dict exists $means $corner]} {
    stop "clk reaches no register"
}
puts "offsets: constraints read, $name reaches [dict size $pins] registers"

# Diodes on the level's clock nets
set diodes [clock_diodes]
set diode_count 0
dict for {net cells} $diodes {
    incr diode_count [llength $cells]
    puts "clock diode $level $net [llength $cells]: [join $cells { }]"
}
puts "clock diodes $level $diode_count on [dict size $diodes] nets"

# Measure the insertion from the clock port to each of the partition's flops
if {$level eq "kgde_eq"} {
    set middles {}
    set earlies {}
    set lates {}
    dict for {pin corners} $pins {
        lappend middles [ns [dict get $corners $corner]]
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        lassign [early_late $pin $edge] early late
        lappend earlies $early
        lappend lates $late
    }
    set macros {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[dict exists $pins $pin]} continue
        if {[string match "RM_*" [get_name [[$pin instance] cell]]]} {
            lassign [early_late $pin rise] early late
            lappend macros [expr {($early + $late) / 2.0}]
        }
    }
    lassign [view_latency $view] view_min view_max
    set file [open $figures w]
    puts $file [list flops [llength $middles] \
        insertion_min [tcl::mathfunc::min {*}$middles] insertion_mean [mean $middles] insertion_max [tcl::mathfunc::max {*}$middles] \
        early_min [tcl::mathfunc::min {*}$earlies] late_max [tcl::mathfunc::max {*}$lates] \
        sram_min [tcl::mathfunc::min {*}$macros] sram_max [tcl::mathfunc::max {*}$macros] \
        view_min $view_min view_max $view_max diodes $diode_count]
    close $file
    puts [format "partition %s %s: %d flops, insertion %.3f / %.3f / %.3f ns (min / mean / max of mid arrival), early min %.3f, late max %.3f, view %.3f to %.3f ns, SRAM clock pins %.3f to %.3f ns" \
        [file tail $build] $corner [llength $middles] [tcl::mathfunc::min {*}$middles] [mean $middles] [tcl::mathfunc::max {*}$middles] \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $view_min $view_max \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    puts "offsets: wrote $figures"
    exit 0
}

# Take the partition's figures from its own session
if {![file readable $figures]} {
    stop "no partition figures in $figures: run the kgde_eq session first"
}
set file [open $figures]
set partition [read $file]
close $file
foreach key {flops insertion_min insertion_mean insertion_max early_min late_max view_min view_max} {
    if {![dict exists $partition $key]} {
        stop "$figures has no $key"
    }
}
lassign [view_latency $view] view_min view_max
if {abs($view_min - [dict get $partition view_min]) > 1e-6 || abs($view_max - [dict get $partition view_max]) > 1e-6} {
    stop "$figures was written against another view than $view"
}

# Compare each partition's registers with the top's own
set top_mean [ns [dict get $means $corner]]
set rows {}
set instances [lsort [lmap inst [get_cells -filter "ref_name == kgde_eq" *] { get_full_name $inst }]]
foreach instance $instances {
    set pin [get_pins $instance/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk $corner]} {
        stop "clk does not reach $instance/clk"
    }
    set pin_time [ns [dict get $arrival clk $corner]]
    set slew [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver "[get_full_name $other] ([get_name [[$other instance] cell]])"
        }
    }
    set offset [expr {$pin_time + [dict get $partition insertion_mean] - $top_mean}]
    set low [expr {$pin_time + [dict get $partition insertion_min] - $top_mean}]
    set high [expr {$pin_time + [dict get $partition insertion_max] - $top_mean}]
    set view_offset [expr {$pin_time + ($view_min + $view_max) / 2.0 - $top_mean}]
    lappend rows [list [file tail $build] $stage $parasitics $corner $instance $pin_time \
        [dict get $partition insertion_min] [dict get $partition insertion_mean] [dict get $partition insertion_max] \
        $top_mean $offset $low $high $view_min $view_max]
    puts [format "clock pin %s %s: net %s, driver %s, slew %.3f ns, view offset %+.3f ns" $instance $corner \
        [get_full_name $net] $driver $slew $view_offset]
    puts "branch $instance $corner: [join [branch $pin] { < }]"
}
if {[llength $rows] != 4} {
    stop "found [llength $rows] partitions, not 4"
}

# Print the table
puts ""
puts [format "%-20s %-6s %-9s %-5s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" build stage wires corner part pin ins_min ins_avg ins_max top_avg off_avg off_min off_max view_lo view_hi]
foreach row $rows {
    puts [format "%-20s %-6s %-9s %-5s %-6s %7.3f %7.3f %7.3f %7.3f %7.3f %+7.3f %+7.3f %+7.3f %7.3f %7.3f" {*}$row]
}
puts [format "top registers %d, mean %.3f ns; partition flops %d, measured early min %.3f, late max %.3f against the view's %.3f to %.3f ns" \
    [dict size $pins] $top_mean [dict get $partition flops] [dict get $partition early_min] [dict get $partition late_max] $view_min $view_max]

# Append the rows for the comparison
if {[info exists ::env(OFFSETS_CSV)] && $::env(OFFSETS_CSV) ne ""} {
    set file [open $::env(OFFSETS_CSV) a]
    foreach row $rows {
        lassign $row build_name stage_name wires corner_name instance pin_time ins_min ins_mean ins_max mean_time off_mean off_min off_max low high
        puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" $build_name $stage_name $wires $corner_name \
            $instance $pin_time $ins_min $ins_mean $ins_max $mean_time $off_mean $off_min $off_max $low $high]
    }
    close $file
    puts "offsets: appended [llength $rows] rows to $::env(OFFSETS_CSV)"
}
