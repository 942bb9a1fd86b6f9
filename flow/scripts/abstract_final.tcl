# Routed block abstract
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set corner $::env(CORNERS)
set views $out/final

# Leave the clock port undriven: write_timing_model would count its driving
# cell into every arc, and the top drives the pin with its own tree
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

# Open the routed block at this corner alone
set ::clock_tree_built 1
open_stage final
read_spef -corner $corner [corner_spef $out/final.spef $corner]

# Model from the pins: the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

# Note the registers' mean clock insertion at the head of the view: the
# view's latency runs from the earliest register to the latest SRAM clock
# pin, and the top's tree aims at the mean
lassign [::clock_arrival::measure clk] name pins means
set insertion [format "/* register clock insertion: mean %.4f ns, %d clock pins */" [expr {[dict get $means $corner] * 1e9}] [llength $pins]]
set file [open $views/$::env(DESIGN)_$corner.lib]
set text [read $file]
close $file
set file [open $views/$::env(DESIGN)_$corner.lib w]
puts $file $insertion
puts -nonewline $file $text
close $file
puts $insertion

write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
