# Logic synthesis
yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set liberty $::env(SYNTH_LIBERTY)
set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }

# Read cells, macros and RTL
foreach lib [concat $liberty $::env(MACRO_LIBERTY)] {
    read_liberty -lib $lib
}
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes --blackboxed-module $module }
read_slang --top $top {*}$blackboxes -I $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Hold registers that the RTL marks keep apart from their equals: the
# forwarding select copies of the history store
setattr -set keep 1 a:keep %ci1:+\[Q\] t:\$*dff* %i

# List the synchronizers' first stages for scan stitching; the frontend
# flattens, so they are found by kgde_sync's register name
tee -q -o $out/synchronizers.txt select -list w:*.stage1 w:stage1

# Generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:check
opt -purge

# Note the register each flop drives. Mapping inverts the flops with a
# reset value of 1, which then lose their names.
set registers [dict create]
tee -q -o $out/registers.txt dump t:\$_*DFF*
set file [open $out/registers.txt]
foreach line [split [read $file] \n] {
    regexp {^\s*cell \S+ (\S+)$} $line -> cell
    if {[regexp {^\s*connect \\Q \\(\S+)(?: \[(\d+)\])?$} $line -> wire bit]} {
        if {$bit ne ""} { append wire "\[$bit\]" }
        dict set registers $cell ${wire}_reg
    }
}
close $file

# Map flops and logic at the slow corner
dfflibmap -liberty $liberty {*}$dont_use
opt

# Name flops after the registers they hold
splitnets
yosys rename -wire -suffix _reg t:sg13g2_*df*

setundef -zero

# Map for delay; ABC's default script gives slow logic on this kit
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
set period_ps [expr {int($::env(CLOCK_PERIOD) * 1000)}]
abc -liberty $liberty {*}$dont_use -constr $out/abc.constr -D $period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge

# Tie constants, one cell to be split by placement
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)

# Drop the black boxes' parameters, which OpenROAD's netlist reader rejects;
# the hardened block is built with the same defaults
foreach module $::env(SYNTH_BLACKBOXES) {
    tee -q -o $out/blackbox.txt dump t:$module
    set file [open $out/blackbox.txt]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $file]] {
        lappend names $name
    }
    close $file
    set unset {}
    foreach name [lsort -unique $names] {
        lappend unset -unset $name
    }
    if {[llength $unset]} {
        setparam {*}$unset t:$module
    }
}

# Name the inverted flops after their registers, last, so that nothing
# else in the netlist changes
tee -q -o $out/unnamed.txt select -list t:sg13g2_*df* n:\$* %i
set file [open $out/unnamed.txt]
yosys cd $top
foreach line [split [read $file] \n] {
    set cell [string range $line [string first / $line]+1 end]
    if {[dict exists $registers $cell]} {
        yosys rename $cell [dict get $registers $cell]
    }
}
yosys cd ..
close $file

# Report and write
check -assert -mapped
tee -q -o $out/synth_stat.txt stat -liberty $liberty
tee -q -o $out/synth_stat.json stat -json -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
