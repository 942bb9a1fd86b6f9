# Hand-off SDC flattening

foreach name {HANDOFF_DB HANDOFF_LIBERTY HANDOFF_SPEF HANDOFF_SDC HANDOFF_SET HANDOFF_TITLE HANDOFF_FLAT HANDOFF_SCRATCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flatten: $name is not set"
    }
}
source [file join [file dirname [info script]] port_delays.tcl]
sta::set_thread_count 1

# Check every input before reading any
set corners [dict keys $::env(HANDOFF_LIBERTY)]
if {[lsort $corners] ne [lsort [dict keys $::env(HANDOFF_SPEF)]]} {
    error "flatten: Liberty corners $corners differ from SPEF corners [dict keys $::env(HANDOFF_SPEF)]"
}
foreach file [concat $::env(HANDOFF_DB) $::env(HANDOFF_SDC) {*}[dict values $::env(HANDOFF_LIBERTY)] [dict values $::env(HANDOFF_SPEF)]] {
    if {![file readable $file] || [file size $file] == 0} {
        error "flatten: $file is missing or empty"
    }
}
puts "flatten: $::env(HANDOFF_SDC), budget set $::env(HANDOFF_SET), corners $corners"

# Read the layout and each corner's libraries and parasitics. Read every
# corner in one session, so that at_mean_arrival picks one register nearest
# the mean at all of them; sign-off reads one corner a session and may pick
# another register at each.
define_corners {*}$corners
dict for {corner files} $::env(HANDOFF_LIBERTY) {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $::env(HANDOFF_DB)
dict for {corner file} $::env(HANDOFF_SPEF) {
    read_spef -corner $corner $file
}

# Read the project SDC as sign-off does, with the helper and a built tree, so
# that at_mean_arrival gives each budget its reference pin. The SDC runs at
# the top level and sets globals of its own (share, outside, group), which
# this script leaves unused.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$::env(HANDOFF_SET) ne "none"} {
    set ::budget_set $::env(HANDOFF_SET)
}
read_sdc $::env(HANDOFF_SDC)
set project $::env(HANDOFF_SCRATCH)/[file rootname [file tail $::env(HANDOFF_FLAT)]].project.sdc
write_sdc -no_timestamp -digits 6 $project

# Take the units write_sdc used, which are the first Liberty file's
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp -line {^\s*time 1(\S+)$} $units -> time_unit] || ![regexp -line {^\s*capacitance 1(\S+)$} $units -> capacitance_unit]} {
    error "flatten: cannot read the time and capacitance units from: $units"
}

# Name each clock's reference pins and its mean arrival at every corner
set rows [port_delays $project]
set notes {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set references [lsort -unique [lmap row $rows { if {[lindex $row 5] ne $name} continue; lindex $row 6 }]]
    if {![llength $references]} {
        continue
    }
    if {"-" in $references} {
        error "flatten: some port delays of $name have no reference pin, so the clock tree was not seen"
    }
    set means [lmap corner $corners { format "%s %.3f" $corner [mean_clock_arrival $name $corner] }]
    lappend notes "# $name: port delays count from the clock at [join $references {, }], the register nearest the mean"
    lappend notes "# clock arrival at every corner. The mean is [join $means {, }] $time_unit after the edge at the clock port."
    puts "flatten: $name from [join $references {, }], mean arrival [join $means {, }] $time_unit"
}

# Write the flat file: a title, the notes, the units, then the constraints
# as read. set_units makes OpenSTA warn in a session whose units differ,
# where it would otherwise take the values in the session's units.
file mkdir [file dirname $::env(HANDOFF_FLAT)]
set stream [open $::env(HANDOFF_FLAT) w]
puts $stream "# $::env(HANDOFF_TITLE)"
puts $stream "# Written by OpenSTA from $::env(HANDOFF_SDC) as read on the routed layout, with clocks propagated."
puts $stream [join $notes \n]
puts $stream "set_units -time $time_unit -capacitance $capacitance_unit"
set source [open $project]
puts -nonewline $stream [read $source]
close $source
close $stream
puts "flatten: wrote $::env(HANDOFF_FLAT)"
