# Partition port slack by group
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
set spef $::env(REBUDGET_SPEF)
if {![file exists $spef] || ![file exists $out/final.odb]} {
    error "missing $out/final.odb or $spef"
}

# Time the routed partition alone
open_stage final
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Report the worst setup slack through each group's ports
set groups {
    rx {rx_*}
    tx {tx_*}
    tap {tap_*}
    pref {pref_*}
    est {est_*}
    cfg {cfg_* sts_*}
    reset {rst_n}
    scan {scan_in* scan_out*}
}
dict for {group patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports -quiet $pattern]
    }
    if {![llength $ports]} {
        error "no ports $patterns"
    }
    set worst ""
    foreach path [find_timing_paths -through $ports -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no setup path through $group"
    }
    puts [format "partition port %s setup %.3f" $group $worst]
}
