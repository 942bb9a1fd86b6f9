# Static IR drop of one level

set_thread_count $::env(THREADS)
set role $::env(IR_ROLE)
set folder $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
file mkdir $folder
puts "ir $role: $::env(IR_DB)"

# Read the slow corner's views and the routed database
define_corners slow
foreach lib $::env(IR_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Read the functional constraints with the tree built
set ::clock_tree_built 1
foreach sdc $::env(IR_SDC) {
    read_sdc $sdc
}
source $::env(RC_SETTINGS)

# Annotate the wires, estimated only when asked for by name
if {$::env(IR_SPEF) eq "placement"} {
    puts "note: wires estimated from placement, not extracted"
    estimate_parasitics -placement
} else {
    read_spef $::env(IR_SPEF)
}

# Annotate the workload's activity at a scope of its trace and measure power
set activity $::env(IR_ACTIVITY)
if {![file readable $activity] || [file size $activity] == 0} {
    error "missing or empty activity file $activity"
}
proc annotate {scope} {
    read_saif -scope $scope $::activity
    with_output_to_variable report report_activity_annotation
    if {![regexp -line {^\s*saif\s+(\d+)\s*$} $report -> annotated]} {
        set annotated 0
    }
    if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $report -> unannotated]} {
        error "report_activity_annotation: no unannotated count in '$report'"
    }
    set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
    puts [format "%s: %d pins annotated, %d not, %.1f%%" $scope $annotated $unannotated [expr {100 * $share}]]
    if {$share < $::env(IR_ANNOTATED_MIN)} {
        error [format "the activity at %s annotates %.1f%% of the pins, under %.1f%%: wrong scope or netlist?" \
            $scope [expr {100 * $share}] [expr {100 * $::env(IR_ANNOTATED_MIN)}]]
    }
    report_power -digits 4
    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts [format "power %.4f W at slow, activity of %s" $total $scope]
    return $total
}

set blocks {}
if {$role eq "top"} {
    set scope $::env(IR_SCOPES)
    set total [annotate $scope]
    set file [open $folder/power.txt w]
    puts $file "total_w $total"
    puts $file "activity $activity at $scope"
    puts $file "supply_v $supply"
    puts $file "wires $::env(IR_SPEF)"
    close $file

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(IR_BLOCK_MASTER)} {
            lappend blocks $inst
        }
    }
    if {![llength $blocks]} {
        error "no instance of $::env(IR_BLOCK_MASTER) in $::env(IR_DB)"
    }

    # Make a probe master for each rail. The solver gives one voltage for a
    # whole block, so small probe cells on the vias onto its pins stand in for it.
    set lef_name $folder/probes.lef
    set lef [open $lef_name w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach {net use} {VDD POWER VSS GROUND} {
        puts $lef "MACRO kgde_probe_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;"
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $::env(IR_BLOCK_PIN_LAYER) ;"
        puts $lef "        RECT 0 0 0.2 0.2 ;\n    END\n  END $net\nEND kgde_probe_$net"
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef -library $lef_name

    # Place a probe on every via that lands on a block's supply pin
    set placements [open $folder/blocks.txt w]
    foreach inst $blocks {
        set name [$inst getName]
        set box [$inst getBBox]
        puts $placements "block $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        foreach net {VDD VSS} {
            set master [[ord::get_db] findMaster kgde_probe_$net]
            set probes($name,$net) {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne $::env(IR_BLOCK_PIN_LAYER)} continue
                    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
                    set probe [odb::dbInst_create $block $master "kgde_probe_${name}_${net}_[llength $probes($name,$net)]"]
                    $probe setLocation [expr {$x - $dbu / 10}] [expr {$y - $dbu / 10}]
                    $probe setPlacementStatus FIRM
                    [$probe findITerm $net] connect [$block findNet $net]
                    lappend probes($name,$net) $probe
                }
            }
            puts $placements "probes $name $net [llength $probes($name,$net)]"
            puts "$name $net: [llength $probes($name,$net)] vias onto its pins"
            if {![llength $probes($name,$net)]} {
                error "no via from the top's grid reaches $name's $net pins"
            }
        }
    }
    close $placements

    # Spread each block's power evenly over its probes
    foreach inst $blocks {
        set name [$inst getName]
        set_pdnsim_inst_power -inst $name -power 0.0 -corner slow
        foreach net {VDD VSS} {
            set share [expr {$::env(IR_BLOCK_POWER) / [llength $probes($name,$net)]}]
            foreach probe $probes($name,$net) {
                set_pdnsim_inst_power -inst [$probe getName] -power $share -corner slow
            }
        }
    }
    puts "each block draws $::env(IR_BLOCK_POWER) W"
}

# Cut the supply pins back to the die edge (IR_SOURCES = edge). The solver
# feeds a net over all of its pins, and the top's pins are whole TopMetal2
# straps, but TopMetal2 is the kit's top layer, so the chip can join them
# only at the edge.
set die [$block getDieArea]
set edge [expr {round($::env(IR_EDGE) * $dbu)}]
foreach net {VDD VSS} {
    set kept 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbBox_destroy $box
            }
            foreach entry $boxes {
                lassign $entry layer x1 y1 x2 y2
                if {$::env(IR_SOURCES) eq "edge"} {
                    set pieces {}
                    if {$x1 <= [$die xMin]} { lappend pieces [list $x1 $y1 [expr {min($x2, $x1 + $edge)}] $y2] }
                    if {$x2 >= [$die xMax]} { lappend pieces [list [expr {max($x1, $x2 - $edge)}] $y1 $x2 $y2] }
                    if {$y1 <= [$die yMin]} { lappend pieces [list $x1 $y1 $x2 [expr {min($y2, $y1 + $edge)}]] }
                    if {$y2 >= [$die yMax]} { lappend pieces [list $x1 [expr {max($y1, $y2 - $edge)}] $x2 $y2] }
                } else {
                    set pieces [list [list $x1 $y1 $x2 $y2]]
                }
                foreach piece $pieces {
                    if {$::env(IR_SPOIL) eq "source" && $kept > 0} break
                    if {$::env(IR_SPOIL) eq "west" && [lindex $piece 0] + [lindex $piece 2] > [$die xMin] + [$die xMax]} continue
                    odb::dbBox_create $bpin $layer {*}$piece
                    incr kept
                }
            }
        }
    }
    puts "$net fed at $kept pin shapes ($::env(IR_SOURCES))"
    if {!$kept} {
        error "$net has no supply pin to feed it"
    }
}

# Note the spoiled input
if {$::env(IR_SPOIL) eq "source"} {
    puts "spoiling: each rail fed at its first pin shape only"
} elseif {$::env(IR_SPOIL) eq "west"} {
    puts "spoiling: each rail fed at the pins in the west half only"
}
set spoiled {}
if {$::env(IR_SPOIL) eq "current"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            set spoiled [$inst getName]
            break
        }
    }
}

# Solve each rail into a folder and return the worst drop of each
proc solve {where expected} {
    file mkdir $where
    psm::clear_solvers
    if {$::spoiled ne ""} {
        puts "spoiling: $::spoiled draws 1 W"
        set_pdnsim_inst_power -inst $::spoiled -power 1.0 -corner slow
    }
    set_pdnsim_net_voltage -net VDD -voltage $::supply -corner slow
    set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
    set result {}
    foreach net {VDD VSS} {
        utl::teeStringBegin
        analyze_power_grid -net $net -corner slow -voltage_file $where/$net.voltage.csv -error_file $where/$net.errors.txt
        set text [utl::teeStringEnd]

        # Check that the solver drew the power just measured, not an earlier scope's
        if {![regexp {Total power\s*:\s*(\S+) W} $text -> drawn]} {
            error "no total power in the solver's report for $net"
        }
        if {$::spoiled eq "" && abs($drawn - $expected) > 0.01 * $expected} {
            error "the solver drew $drawn W on $net, not the $expected W expected"
        }

        # Take the worst drop from the voltages that the composition reads
        set worst 0.0
        set stream [open $where/$net.voltage.csv]
        gets $stream
        while {[gets $stream line] >= 0} {
            set voltage [lindex [split $line ,] end]
            set worst [expr {max($worst, $net eq "VDD" ? $::supply - $voltage : $voltage)}]
        }
        close $stream
        dict set result $net $worst
    }
    return $result
}

if {$role eq "top"} {
    solve $folder [expr {$total + [llength $blocks] * $::env(IR_BLOCK_POWER)}]
} else {
    # Solve the partition at each placement's activity and keep the worst of each rail
    set most 0.0
    foreach scope $::env(IR_SCOPES) {
        set instance [lindex [split $scope /] end]
        set total [annotate $scope]
        set drops [solve $folder/$instance $total]
        set file [open $folder/$instance/power.txt w]
        puts $file "total_w $total"
        puts $file "activity $activity at $scope"
        puts $file "supply_v $supply"
        puts $file "wires $::env(IR_SPEF)"
        close $file
        puts [format "%s: %.1f mW, VDD %.2f mV, VSS %.2f mV" $instance [expr {$total * 1e3}] \
            [expr {[dict get $drops VDD] * 1e3}] [expr {[dict get $drops VSS] * 1e3}]]
        foreach net {VDD VSS} {
            if {![info exists worst($net)] || [dict get $drops $net] > [lindex $worst($net) 1]} {
                set worst($net) [list $instance [dict get $drops $net]]
            }
        }
        if {$total > $most} {
            set most $total
            set busiest $instance
        }
    }
    if {![info exists busiest]} {
        error "no scope of the activity file to analyse"
    }

    # Hand the composition the worst rail of any placement and the busiest's power
    foreach net {VDD VSS} {
        file copy -force $folder/[lindex $worst($net) 0]/$net.voltage.csv $folder/$net.voltage.csv
        puts "$net: worst at [lindex $worst($net) 0]"
    }
    set file [open $folder/power.txt w]
    puts $file "total_w $most"
    puts $file "activity of the workload at $busiest (busiest), worst VDD at [lindex $worst(VDD) 0], worst VSS at [lindex $worst(VSS) 0]"
    puts $file "supply_v $supply"
    puts $file "wires $::env(IR_SPEF)"
    close $file
}
puts "ir $role done"
