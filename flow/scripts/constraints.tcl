# Constraint reading

# Read a mode's SDC and stop on any name that matches nothing
proc read_constraints {mode} {
    tee -variable messages [list read_sdc constraints/comp_slice_$mode.sdc]
    set misses [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
    if {[llength $misses]} {
        puts "ERROR: comp_slice_$mode.sdc has [llength $misses] warnings"
        exit 1
    }
}
