# Input pin connections of an ECO round
set_thread_count 1
set stage $::env(TRACE_STAGE)
puts "trace: reading $stage of $::env(OUT)"
read_db $::env(OUT)/$stage.odb

# List each gate's input nets
set file [open $::env(TRACE_DIR)/pins_$stage.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {fill|decap|tap|antenna} $master]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            puts $file "[$inst getName]\t$master\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
        }
    }
}
close $file
puts "trace: wrote pins_$stage.tsv"
