# Flow guard self-test
# Spoils the placed database or its constraints in one way, named by GUARD,
# and runs the flow's own guard for it, which must stop the session.

source flow/scripts/common.tcl
read_libraries
read_db $out/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
puts "spoiling: $::env(GUARD)"

switch $::env(GUARD) {
    constraint {
        set spoiled $out/guard_constraint.sdc
        set file [open $spoiled w]
        puts $file "source [lindex $::env(SDC_FILES) 0]"
        puts $file "set_false_path -to \[get_ports no_such_port\]"
        close $file
        read_constraints $spoiled
    }
    unconstrained {
        read_constraints $::env(SDC_FILES)
        delete_clock [get_clocks clk]
        check_constrained
    }
    macro {
        set planned {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend planned $inst
            }
        }
        set inst [lindex $planned 0]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
        $inst setPlacementStatus FIRM
        check_macros $planned
    }
    supply {
        foreach inst [$block getInsts] {
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL"} {
                $pin disconnect
                break
            }
        }
        check_supplies 1
    }
    default {
        error "no guard $::env(GUARD)"
    }
}
puts "the $::env(GUARD) guard let the spoiled design through"
